// Readout engine and host bank access

module lpe_readout
  import lpe_pkg::*;
#(
  parameter int SLOTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   head_valid,
  input  logic [15:0]            head_count,
  input  logic                   head_window_error,
  input  logic                   head_row_error,
  input  logic                   head_early_start,
  input  logic                   head_dark,
  input  logic                   head_lane_error,
  input  logic                   head_later,
  input  logic                   head_bank,
  input  logic                   head_reads,
  input  logic [10:0]            head_rows,
  output logic                   head_pop,

  input  logic [8:0]             win_first,
  input  logic                   win_mirror,
  input  logic [9:0]             win_width,
  input  logic                   bank_start,
  input  logic                   lane_frame,
  input  logic [3:0]             lane_busy,

  output logic [BANKS-1:0]       rd_valid,
  output logic [BANKS-1:0][8:0]  rd_addr,
  output logic [BANKS-1:0]       wr_valid,
  output logic [BANKS-1:0][8:0]  wr_addr,
  output logic [31:0]            wr_data,
  input  logic [BANKS-1:0][31:0] bank_data,

  output logic                   push,
  output logic [63:0]            push_data,
  output logic                   push_last,
  input  logic                   slot_free,

  input  logic                   ahb_in_reset,
  input  logic                   cmd_strobe,
  input  logic                   cmd_write,
  input  logic [11:0]            cmd_addr,
  input  logic [31:0]            cmd_wdata,
  input  logic                   halted,
  output logic                   resp_load,
  output logic                   resp_refused,
  output logic [31:0]            resp_rdata,
  input  logic                   resp_busy,
  output logic                   host_active,
  output logic                   busy,

  output logic                   trailer_push,
  output logic [4:0]             trailer_flags
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ,
    DRAIN,
    TRAILER,
    HOST
  } state_t;

  // Token stages after a column's ST1 read request
  localparam int RETURN_SELECT = 3;
  localparam int KEYS = 5;
  localparam int RECORDS = 6;
  localparam int FIRST_BEAT = 10;
  localparam int SECOND_BEAT = 11;

  state_t                state_q;
  logic       reads_q;
  logic       overrun_q;
  logic       kill_q;
  logic       lanes_idle_q;
  logic       gap_q;
  logic [8:0] column_q;
  logic [9:0] left_q;
  logic       mirror_q;
  logic [1:0] path_q;
  logic [4:0] credit_q;

  logic cmd_pending_q;
  logic host_live_q;
  logic host_write_q;
  logic resp_pending_q;

  logic [31:0] wr_data_q;

  logic [SECOND_BEAT:0]        token_valid_q;
  logic [SECOND_BEAT:0]        token_host_q;
  logic [SECOND_BEAT:0][1:0]   token_path_q;
  logic [RETURN_SELECT:0][2:0] token_bank_q;

  logic [2:0][31:0]      return_data;
  logic [2:0][3:0][1:0]  ranked;
  logic [2:0][2:0]       filled_count;
  logic [2:0][3:0][31:0] records;

  logic       column_go;
  logic [2:0] column_bank;
  logic       host_take;
  logic       host_go;
  logic       host_refuse;
  logic       host_done;
  logic       head_take;
  logic       requests;
  logic       tokens;
  logic       cut;
  logic       trailer_go;

  logic [1:0]      sort_path;
  logic [3:0][7:0] keys;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] order;
  logic [2:0]      filled;

  logic             beat_first;
  logic             beat_second;
  logic [1:0]       beat_path;
  logic [1:0]       low_rank;
  logic [1:0]       high_rank;
  logic [3:0][31:0] path_records;
  logic [3:0][1:0]  path_order;
  logic [2:0]       path_filled;
  logic [31:0]      low_record;
  logic [31:0]      high_record;
  logic [63:0]      trailer;

  // Decide this cycle's work
  assign column_bank = column_q[2:0];
  assign column_go = state_q == READ && !bank_start && !gap_q && credit_q >= 5'd3;
  // Refuse at once unless halted
  assign host_go = cmd_pending_q && halted && state_q == IDLE;
  assign host_refuse = cmd_pending_q && !halted;
  assign host_take = host_go || host_refuse;
  assign host_done = token_valid_q[KEYS] && token_host_q[KEYS];
  assign head_take = state_q == IDLE && !cmd_pending_q && head_valid;
  assign requests = (|rd_valid) || (|wr_valid);
  assign tokens = |token_valid_q;
  // A frame with bank requests stops the readout in its first cycle, well before the lanes' first request.
  assign cut = bank_start && (state_q == READ || (state_q == DRAIN && requests));
  assign trailer_go = state_q == TRAILER && credit_q != 5'd0;

  // Sequence the profile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      reads_q <= 1'b0;
      overrun_q <= 1'b0;
      kill_q <= 1'b0;
      lanes_idle_q <= 1'b0;
      gap_q <= 1'b0;
      column_q <= 9'd0;
      left_q <= 10'd0;
      mirror_q <= 1'b0;
      path_q <= 2'd0;
    end else begin
      lanes_idle_q <= !lane_frame && !(|lane_busy);
      gap_q <= column_go;
      case (state_q)
        IDLE: begin
          if (host_go) begin
            state_q <= HOST;
          end else if (head_take) begin
            reads_q <= head_reads;
            overrun_q <= head_later && head_reads;
            if (head_later || !head_bank) begin
              state_q <= TRAILER;
            end else begin
              state_q <= WAIT;
            end
          end
        end
        WAIT: begin
          if (bank_start) begin
            overrun_q <= reads_q;
            state_q <= TRAILER;
          end else if (lanes_idle_q) begin
            column_q <= win_first;
            left_q <= win_width;
            mirror_q <= win_mirror;
            path_q <= 2'd0;
            if (reads_q) begin
              state_q <= READ;
            end else begin
              state_q <= TRAILER;
            end
          end
        end
        READ: begin
          if (cut) begin
            overrun_q <= 1'b1;
            kill_q <= 1'b1;
            state_q <= DRAIN;
          end else if (column_go) begin
            column_q <= mirror_q ? column_q - 9'd1 : column_q + 9'd1;
            left_q <= left_q - 10'd1;
            path_q <= (path_q == 2'd2) ? 2'd0 : path_q + 2'd1;
            if (left_q == 10'd1) begin
              state_q <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (cut) begin
            overrun_q <= 1'b1;
            kill_q <= 1'b1;
          end else if (!tokens && !requests) begin
            state_q <= TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_go) begin
            kill_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        HOST: begin
          if (host_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Count result FIFO credits
  // Both beats of a column are reserved before its reads, and the last entry is kept for the trailer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 5'(SLOTS);
    end else begin
      credit_q <= credit_q - (column_go ? 5'd2 : 5'd0) - 5'(trailer_go) + 5'(slot_free)
                + 5'((beat_first || beat_second) && kill_q);
    end
  end

  // Read ST1 and four records per column
  // ST1 is cleared the cycle after its read, so the read is always latched first.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_valid_q;
    logic [8:0] read_addr_q;
    logic [2:0] read_left_q;
    logic       clear_pending_q;
    logic       wr_valid_q;
    logic [8:0] wr_addr_q;
    logic       column_here;
    logic       host_here;

    assign column_here = column_go && column_bank == 3'(b);
    assign host_here = host_go && cmd_addr[11:9] == 3'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid_q <= 1'b0;
        read_left_q <= 3'd0;
        clear_pending_q <= 1'b0;
        wr_valid_q <= 1'b0;
      end else begin
        if (cut) begin
          read_valid_q <= 1'b0;
        end else if (column_here) begin
          read_valid_q <= 1'b1;
          read_left_q <= 3'd4;
          clear_pending_q <= 1'b1;
        end else if (host_here && !cmd_write) begin
          read_valid_q <= 1'b1;
          read_left_q <= 3'd0;
          clear_pending_q <= 1'b0;
        end else if (read_valid_q) begin
          read_valid_q <= read_left_q != 3'd0;
          read_left_q <= read_left_q - 3'd1;
          clear_pending_q <= 1'b0;
        end
        wr_valid_q <= !cut && ((host_here && cmd_write) || (read_valid_q && clear_pending_q));
      end
    end

    always_ff @(posedge clk) begin
      if (column_here) begin
        read_addr_q <= {column_q[8:3], WORD_ST1};
      end else if (host_here) begin
        read_addr_q <= cmd_addr[8:0];
      end else if (read_valid_q) begin
        read_addr_q <= {read_addr_q[8:3], read_addr_q[2:0] + 3'd1};
      end
      if (host_go) begin
        wr_addr_q <= cmd_addr[8:0];
      end else begin
        wr_addr_q <= read_addr_q;
      end
    end

    assign rd_valid[b] = read_valid_q;
    assign rd_addr[b] = read_addr_q;
    assign wr_valid[b] = wr_valid_q;
    assign wr_addr[b] = wr_addr_q;
  end

  always_ff @(posedge clk) begin
    if (host_go) begin
      wr_data_q <= cmd_wdata;
    end else if (column_go) begin
      wr_data_q <= 32'd0;
    end
  end

  assign wr_data = wr_data_q;

  // Track requests through the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid_q <= '0;
    end else begin
      token_valid_q <= {token_valid_q[SECOND_BEAT-1:0], column_go || host_go};
    end
  end

  always_ff @(posedge clk) begin
    token_host_q <= {token_host_q[SECOND_BEAT-1:0], host_go};
    token_path_q <= {token_path_q[SECOND_BEAT-1:0], host_go ? 2'd0 : path_q};
    token_bank_q <= {token_bank_q[RETURN_SELECT-1:0], host_go ? cmd_addr[11:9] : column_bank};
  end

  // Rank the keys, lower slot first on a tie
  assign sort_path = token_path_q[KEYS];
  assign keys = return_data[sort_path];

  always_comb begin
    filled = 3'd0;
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && keys[j] >= keys[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
        if (j > i && keys[j] > keys[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
      filled = filled + 3'(keys[i] != 8'd0);
    end
    order = '0;
    for (int i = 0; i < 4; i++) begin
      order[rank[i]] = 2'(i);
    end
  end

  // Return path per column in flight
  for (genvar p = 0; p < 3; p++) begin : g_path
    logic [2:0]       return_bank_q;
    logic [31:0]      return_data_q;
    logic [3:0][1:0]  order_q;
    logic [2:0]       filled_q;
    logic [3:0][31:0] record_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_bank_q <= 3'd0;
      end else if (token_valid_q[RETURN_SELECT] && token_path_q[RETURN_SELECT] == 2'(p)) begin
        return_bank_q <= token_bank_q[RETURN_SELECT];
      end
    end

    always_ff @(posedge clk) begin
      return_data_q <= bank_data[return_bank_q];
      if (token_valid_q[KEYS] && !token_host_q[KEYS] && sort_path == 2'(p)) begin
        order_q <= order;
        filled_q <= filled;
      end
      for (int w = 0; w < 4; w++) begin
        if (token_valid_q[RECORDS+w] && token_path_q[RECORDS+w] == 2'(p)) begin
          record_q[w] <= return_data_q;
        end
      end
    end

    assign return_data[p] = return_data_q;
    assign ranked[p] = order_q;
    assign filled_count[p] = filled_q;
    assign records[p] = record_q;
  end

  // Send records in rank order
  assign beat_first = token_valid_q[FIRST_BEAT] && !token_host_q[FIRST_BEAT];
  assign beat_second = token_valid_q[SECOND_BEAT] && !token_host_q[SECOND_BEAT];
  assign beat_path = beat_first ? token_path_q[FIRST_BEAT] : token_path_q[SECOND_BEAT];
  assign low_rank = beat_first ? 2'd0 : 2'd2;
  assign high_rank = beat_first ? 2'd1 : 2'd3;
  assign path_records = records[beat_path];
  assign path_order = ranked[beat_path];
  assign path_filled = filled_count[beat_path];
  assign low_record = (path_filled > 3'(low_rank)) ? path_records[path_order[low_rank]] : 32'd0;
  assign high_record = (path_filled > 3'(high_rank)) ? path_records[path_order[high_rank]] : 32'd0;

  assign trailer = {21'd0, head_rows, 10'd0, head_lane_error, head_dark, head_early_start, head_row_error,
                    head_window_error, overrun_q, head_count};

  assign push = ((beat_first || beat_second) && !kill_q) || trailer_go;
  assign push_last = trailer_go;
  assign push_data = trailer_go ? trailer : {high_record, low_record};

  assign head_pop = trailer_go;
  assign trailer_push = trailer_go;
  assign trailer_flags = {head_lane_error, head_early_start, overrun_q, head_row_error, head_window_error};

  // Host commands
  // The AHB side's reset drops a command that has not started and the response of one that has, so that no
  // answer from before it reaches a later command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pending_q <= 1'b0;
      host_live_q <= 1'b0;
      host_write_q <= 1'b0;
      resp_pending_q <= 1'b0;
      resp_refused <= 1'b0;
    end else begin
      if (ahb_in_reset) begin
        cmd_pending_q <= 1'b0;
      end else if (cmd_strobe) begin
        cmd_pending_q <= 1'b1;
      end else if (host_take) begin
        cmd_pending_q <= 1'b0;
      end
      if (ahb_in_reset) begin
        host_live_q <= 1'b0;
      end else if (host_go) begin
        host_live_q <= 1'b1;
      end
      if (host_go) begin
        host_write_q <= cmd_write;
      end
      if (host_refuse) begin
        resp_refused <= 1'b1;
      end else if (host_done) begin
        resp_refused <= 1'b0;
      end
      if (ahb_in_reset) begin
        resp_pending_q <= 1'b0;
      end else if (host_refuse || (host_done && host_live_q)) begin
        resp_pending_q <= 1'b1;
      end else if (resp_load) begin
        resp_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_done && !host_write_q) begin
      resp_rdata <= return_data[0];
    end
  end

  assign resp_load = resp_pending_q && !resp_busy;
  assign host_active = cmd_strobe || cmd_pending_q || state_q == HOST;
  assign busy = state_q != IDLE && state_q != HOST;

  // Never overflow the result FIFO
  always_ff @(posedge clk) begin
    assert (credit_q <= 5'(SLOTS));
  end

endmodule
