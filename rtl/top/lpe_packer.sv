// Pixel packer

module lpe_packer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            pix_valid,
  input  logic [19:0]     pix_data,
  input  logic            pix_sof,
  input  logic            pix_eol,
  input  logic            pix_eof,

  output logic            in_valid,
  output logic            in_sof,
  output logic            in_eof,
  input  logic            start_frame,
  input  logic            abort_frame,
  input  logic            pair_in_frame,
  input  logic            close_frame,

  output logic            end_pending,
  output logic            frame_end,
  output logic            end_row_error,
  output logic [10:0]     end_rows,
  output logic            busy,

  input  logic            frame_bank,
  input  logic [8:0]      frame_pairs,
  input  logic [8:0]      win_first,
  input  logic            win_mirror,

  output logic            lane_frame,
  output logic            lane_valid,
  output logic            lane_port,
  output logic [9:0]      lane_row,
  output logic [3:0][9:0] lane_data,
  output logic [3:0][8:0] lane_col
);

  logic [19:0] in_data;
  logic        in_eol;

  logic        pair_valid_q;
  logic        pair_start_q;
  logic        pair_abort_q;
  logic        pair_close_q;
  logic [19:0] pair_data_q;
  logic        pair_eol_q;
  logic        pair_eof_q;

  logic        pair_frame_q;
  logic        row_first_q;
  logic [8:0]  pairs_left_q;
  logic [10:0] rows_q;
  logic        row_error_q;

  logic        half_valid_q;
  logic        half_first_q;
  logic [19:0] half_data_q;
  logic [8:0]  column_q;

  logic        row_first;
  logic [8:0]  pairs_left;
  logic [10:0] rows;
  logic        length_error;
  logic        pair_error;
  logic        row_error;
  logic        good;
  logic        frame_open;
  logic        even;
  logic        send;
  logic        beat;
  logic        half_valid;
  logic [8:0]  column;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
    in_sof <= pix_sof;
    in_eol <= pix_eol;
    in_eof <= pix_eof;
  end

  // Tag the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
      pair_start_q <= 1'b0;
      pair_abort_q <= 1'b0;
      pair_close_q <= 1'b0;
    end else begin
      pair_valid_q <= pair_in_frame;
      pair_start_q <= start_frame;
      pair_abort_q <= abort_frame;
      pair_close_q <= close_frame;
    end
  end

  always_ff @(posedge clk) begin
    pair_data_q <= in_data;
    pair_eol_q <= in_eol;
    pair_eof_q <= in_eof;
  end

  // Check the rows
  assign row_first = pair_start_q || row_first_q;
  assign pairs_left = row_first ? frame_pairs : pairs_left_q;
  assign rows = pair_start_q ? 11'd0 : rows_q;
  assign length_error = pair_eol_q ? (pairs_left != 9'd1) : (pairs_left <= 9'd1);
  assign pair_error = pair_valid_q && (length_error || (pair_eof_q && !pair_eol_q) || rows[10]);
  assign row_error = (!pair_start_q && row_error_q) || pair_error || pair_abort_q;
  assign good = pair_valid_q && !row_error;
  assign frame_open = (pair_frame_q || pair_start_q) && !pair_close_q;

  assign frame_end = pair_close_q;
  assign end_row_error = row_error;
  assign end_rows = rows + 11'(pair_valid_q && pair_eol_q && !rows[10]);
  assign end_pending = pair_close_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_frame_q <= 1'b0;
      row_first_q <= 1'b0;
      pairs_left_q <= 9'd0;
      rows_q <= 11'd0;
      row_error_q <= 1'b0;
    end else begin
      pair_frame_q <= frame_open;
      rows_q <= end_rows;
      row_error_q <= row_error;
      if (pair_valid_q) begin
        row_first_q <= pair_eol_q;
        pairs_left_q <= pairs_left - 9'd1;
      end
    end
  end

  // Form beats
  assign even = row_first || !half_valid_q;
  assign send = good && frame_bank;
  assign beat = send && !even;
  assign half_valid = send ? even : (half_valid_q && !row_error);
  assign column = half_first_q ? win_first : (win_mirror ? column_q - 9'd4 : column_q + 9'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid_q <= 1'b0;
      lane_valid <= 1'b0;
      lane_frame <= 1'b0;
    end else begin
      half_valid_q <= half_valid;
      lane_valid <= beat;
      // Hold lane_frame one cycle past the last beat, so the lane clock gates stay open while stat_busy rises.
      lane_frame <= (frame_open && frame_bank && !row_error) || half_valid || beat || lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send && even) begin
      half_data_q <= pair_data_q;
      half_first_q <= row_first;
    end
    if (beat) begin
      lane_port <= half_first_q ? 1'b0 : !lane_port;
      lane_row <= rows[9:0];
      column_q <= column;
      lane_data[0] <= half_data_q[9:0];
      lane_data[1] <= half_data_q[19:10];
      lane_data[2] <= pair_data_q[9:0];
      lane_data[3] <= pair_data_q[19:10];
      for (int k = 0; k < 4; k++) begin
        lane_col[k] <= win_mirror ? column - 9'(k) : column + 9'(k);
      end
    end
  end

  assign busy = pair_frame_q || pair_start_q || pair_close_q || lane_frame;

endmodule
