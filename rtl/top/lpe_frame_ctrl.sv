// Frame control

module lpe_frame_ctrl
  import lpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ahb_in_reset,

  input  logic              cfg_valid,
  input  logic              cfg_enable,
  input  logic              cfg_dark,
  input  logic              cfg_seed,
  input  logic [9:0]        cfg_start,
  input  logic [9:0]        cfg_width,
  input  logic              cfg_mirror,
  input  logic [9:0]        cfg_offset,
  input  logic [7:0]        cfg_gain,
  input  logic [2:0]        cfg_bg_shift,
  input  logic [2:0]        cfg_noise_shift,
  input  logic [6*TAPS-1:0] cfg_coef,

  input  logic              in_valid,
  input  logic              in_sof,
  input  logic              in_eof,
  output logic              start_frame,
  output logic              abort_frame,
  output logic              pair_in_frame,
  output logic              close_frame,

  input  logic              end_pending,
  input  logic              frame_end,
  input  logic              end_row_error,
  input  logic [10:0]       end_rows,
  input  logic              packer_busy,

  output logic              frame_bank,
  output logic [8:0]        frame_pairs,

  output logic              lane_dark,
  output logic              lane_seed,
  output logic [6*TAPS-1:0] lane_coef,
  output logic [7:0]        lane_gain,
  output logic [9:0]        lane_offset,
  output logic [2:0]        lane_bg_shift,
  output logic [2:0]        lane_noise_shift,
  output logic [8:0]        win_first,
  output logic              win_mirror,
  output logic [9:0]        win_width,
  output logic              bank_start,

  input  logic [3:0]        lane_busy,
  input  logic [3:0]        lane_error,

  output logic              head_valid,
  output logic [15:0]       head_count,
  output logic              head_window_error,
  output logic              head_row_error,
  output logic              head_early_start,
  output logic              head_dark,
  output logic              head_lane_error,
  output logic              head_later,
  output logic              head_bank,
  output logic              head_reads,
  output logic [10:0]       head_rows,
  input  logic              head_pop,

  input  logic              readout_busy,
  input  logic              host_active,
  output logic              halted,

  input  logic              trailer_push,
  input  logic [4:0]        trailer_flags,
  input  logic              trailer_sent,

  output logic              status_load,
  output logic [25:0]       status_data,
  input  logic              status_launch,
  input  logic [25:0]       status_held
);

  localparam int DEPTH = 4;

  logic        frame_open_q;
  logic [15:0] frame_count_q;
  logic        window_error_q;
  logic        early_q;
  logic        dark_q;
  logic [5:0]  gap_q;
  logic        seeded_q;
  logic        halted_q;

  logic        sof_pair;
  logic        may_start;
  logic        room;
  logic        dropped;
  logic [10:0] window_end;
  logic        window_ok;
  logic        early;
  logic        bank_ok;
  logic        bank_go;

  logic [DEPTH-1:0][15:0] entry_count_q;
  logic [DEPTH-1:0][10:0] entry_rows_q;
  logic [DEPTH-1:0]       entry_window_error_q;
  logic [DEPTH-1:0]       entry_row_error_q;
  logic [DEPTH-1:0]       entry_early_q;
  logic [DEPTH-1:0]       entry_dark_q;
  logic [DEPTH-1:0]       entry_lane_error_q;
  logic [DEPTH-1:0]       entry_later_q;
  logic [DEPTH-1:0]       entry_bank_q;
  logic [DEPTH-1:0]       entry_reads_q;
  logic [1:0]             write_ptr_q;
  logic [1:0]             read_ptr_q;
  logic [2:0]             entries_q;

  logic       stat_error_q;
  logic       lane_error_q;
  logic [1:0] lane_slot_q;
  logic       lane_slot_live_q;
  logic       end_lane_error;

  logic [6:0] events;
  logic [6:0] events_pending_q;
  logic       status_resend_q;
  logic       frame_active;
  logic       readout_active;

  // Apply the frame start rules
  assign sof_pair = in_valid && in_sof;
  assign may_start = cfg_valid && cfg_enable && !host_active;
  assign room = entries_q + 3'(end_pending) < 3'(DEPTH);
  assign abort_frame = sof_pair && frame_open_q;
  assign start_frame = sof_pair && !frame_open_q && may_start && room;
  assign dropped = sof_pair && !frame_open_q && may_start && !room;
  assign pair_in_frame = in_valid && (start_frame || (frame_open_q && !in_sof));
  assign close_frame = (pair_in_frame && in_eof) || abort_frame;

  // Check the window and gap
  assign window_end = 11'(cfg_start) + 11'(cfg_width);
  assign window_ok = cfg_width[2:0] == 3'd0 && cfg_width >= 10'd64 && cfg_width <= 10'd512 && window_end <= 11'd512;
  assign early = gap_q < 6'd32;
  assign bank_ok = window_ok && !early;
  assign bank_go = start_frame && bank_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      frame_count_q <= 16'd0;
      gap_q <= 6'd32;
      bank_start <= 1'b0;
    end else begin
      frame_open_q <= (frame_open_q || start_frame) && !close_frame;
      bank_start <= bank_go;
      if (start_frame) begin
        frame_count_q <= frame_count_q + 16'd1;
      end
      if (close_frame) begin
        gap_q <= 6'd1;
      end else if (early) begin
        gap_q <= gap_q + 6'd1;
      end
    end
  end

  // Load frame attributes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bank <= 1'b0;
      window_error_q <= 1'b0;
      early_q <= 1'b0;
      dark_q <= 1'b0;
      frame_pairs <= 9'd0;
    end else if (start_frame) begin
      frame_bank <= bank_ok;
      window_error_q <= !window_ok;
      early_q <= early;
      dark_q <= cfg_dark;
      frame_pairs <= cfg_width[9:1];
    end
  end

  // Load the lane shadows
  // They load only for frames with bank requests, so a refused frame never changes them under the previous frame's write-back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded_q <= 1'b0;
      lane_dark <= 1'b0;
      lane_seed <= 1'b0;
      win_first <= 9'd0;
      win_mirror <= 1'b0;
      win_width <= 10'd0;
    end else if (bank_go) begin
      seeded_q <= seeded_q || cfg_dark;
      lane_dark <= cfg_dark;
      lane_seed <= cfg_dark && (cfg_seed || !seeded_q);
      win_first <= cfg_mirror ? 9'(window_end - 11'd1) : cfg_start[8:0];
      win_mirror <= cfg_mirror;
      win_width <= cfg_width;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_go) begin
      lane_coef <= cfg_coef;
      lane_gain <= cfg_gain;
      lane_offset <= cfg_offset;
      lane_bg_shift <= cfg_bg_shift;
      lane_noise_shift <= cfg_noise_shift;
    end
  end

  // Keep lane errors
  // An error can arrive after its frame was queued, so it is added to that frame's entry.
  assign end_lane_error = lane_error_q || stat_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_error_q <= 1'b0;
      lane_error_q <= 1'b0;
      lane_slot_q <= 2'd0;
      lane_slot_live_q <= 1'b0;
    end else begin
      stat_error_q <= |lane_error;
      if (bank_go) begin
        lane_error_q <= 1'b0;
        lane_slot_live_q <= 1'b0;
      end else if (frame_end && frame_bank) begin
        lane_slot_q <= write_ptr_q;
        lane_slot_live_q <= 1'b1;
      end else if (stat_error_q && !lane_slot_live_q) begin
        lane_error_q <= 1'b1;
      end
    end
  end

  // Queue ended frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      entries_q <= 3'd0;
      entry_lane_error_q <= '0;
      entry_later_q <= '0;
    end else begin
      if (frame_end) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (head_pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      entries_q <= entries_q + 3'(frame_end) - 3'(head_pop);
      for (int i = 0; i < DEPTH; i++) begin
        if (frame_end && write_ptr_q == 2'(i)) begin
          entry_lane_error_q[i] <= frame_bank && end_lane_error;
          entry_later_q[i] <= 1'b0;
        end else begin
          if (stat_error_q && lane_slot_live_q && lane_slot_q == 2'(i)) begin
            entry_lane_error_q[i] <= 1'b1;
          end
          if (bank_go) begin
            entry_later_q[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (frame_end && write_ptr_q == 2'(i)) begin
        entry_count_q[i] <= frame_count_q;
        entry_rows_q[i] <= end_rows;
        entry_window_error_q[i] <= window_error_q;
        entry_row_error_q[i] <= end_row_error;
        entry_early_q[i] <= early_q;
        entry_dark_q[i] <= dark_q;
        entry_bank_q[i] <= frame_bank;
        entry_reads_q[i] <= frame_bank && !dark_q && !end_row_error;
      end
    end
  end

  assign head_valid = entries_q != 3'd0;
  assign head_count = entry_count_q[read_ptr_q];
  assign head_window_error = entry_window_error_q[read_ptr_q];
  assign head_row_error = entry_row_error_q[read_ptr_q];
  assign head_early_start = entry_early_q[read_ptr_q];
  assign head_dark = entry_dark_q[read_ptr_q];
  assign head_lane_error = entry_lane_error_q[read_ptr_q];
  assign head_later = entry_later_q[read_ptr_q];
  assign head_bank = entry_bank_q[read_ptr_q];
  assign head_reads = entry_reads_q[read_ptr_q];
  assign head_rows = entry_rows_q[read_ptr_q];

  // Halt when disabled and idle
  assign readout_active = head_valid || readout_busy;
  assign frame_active = frame_open_q || packer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted_q <= 1'b0;
    end else begin
      halted_q <= !cfg_enable && !frame_active && !(|lane_busy) && !readout_active;
    end
  end

  assign halted = halted_q;

  // Report status and events
  // A word goes over the status handshake whenever it carries an event, when its state differs from the
  // last one sent, and again after either reset, so that the handshake is free for the next change. Events
  // accumulate while a transfer is in flight, so none is lost.
  assign events = {dropped, trailer_push ? trailer_flags : 5'd0, trailer_sent};
  assign status_data = {events_pending_q | events, frame_count_q, readout_active, frame_active, halted_q};
  assign status_load = status_resend_q || status_data[25:19] != 7'd0 || status_data[18:0] != status_held[18:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_resend_q <= 1'b1;
    end else if (ahb_in_reset) begin
      status_resend_q <= 1'b1;
    end else if (status_launch) begin
      status_resend_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_pending_q <= 7'd0;
    end else if (status_launch || ahb_in_reset) begin
      events_pending_q <= 7'd0;
    end else begin
      events_pending_q <= events_pending_q | events;
    end
  end

endmodule
