// Lane to bank crossbar

module lpe_crossbar
  import lpe_pkg::*;
#(
  parameter int PORTS = 2 * LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [2:0]             map_first,
  input  logic                   map_mirror,

  input  logic [PORTS-1:0]       lane_rd_valid,
  input  logic [PORTS-1:0][8:0]  lane_rd_addr,
  input  logic [PORTS-1:0]       lane_wr_valid,
  input  logic [PORTS-1:0][8:0]  lane_wr_addr,
  input  logic [PORTS-1:0][31:0] lane_wr_data,
  output logic [PORTS-1:0][31:0] lane_rd_data,

  input  logic [BANKS-1:0]       readout_rd_valid,
  input  logic [BANKS-1:0][8:0]  readout_rd_addr,
  input  logic [BANKS-1:0]       readout_wr_valid,
  input  logic [BANKS-1:0][8:0]  readout_wr_addr,
  input  logic [31:0]            readout_wr_data,

  output logic [BANKS-1:0]       bank_rd_valid,
  output logic [BANKS-1:0][8:0]  bank_rd_addr,
  output logic [BANKS-1:0]       bank_wr_valid,
  output logic [BANKS-1:0][8:0]  bank_wr_addr,
  output logic [BANKS-1:0][31:0] bank_wr_data,
  input  logic [BANKS-1:0][31:0] bank_rd_data
);

  localparam int ROWS = BANKS / 2;

  typedef struct packed {
    logic        rd_valid;
    logic [8:0]  rd_addr;
    logic        wr_valid;
    logic [8:0]  wr_addr;
    logic [31:0] wr_data;
  } request_t;

  // Gather the lane requests
  // Interface 4j + k is lane k, interface j.
  request_t [PORTS-1:0] lane_request;
  request_t [BANKS-1:0] routed_request;
  logic [PORTS-1:0][31:0] routed_data;

  for (genvar i = 0; i < PORTS; i++) begin : g_request
    assign lane_request[i] = {lane_rd_valid[i], lane_rd_addr[i], lane_wr_valid[i], lane_wr_addr[i], lane_wr_data[i]};
  end

  // Route requests per macro row
  // Banks r and r + 4 share row r, and the two interfaces of one lane serve them.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [2:0] source;
    request_t   first_request;
    request_t   second_request;
    logic [1:0] lane_q;
    logic       swap_q;

    // Map the window
    assign source = map_mirror ? map_first - 3'(r) : 3'(r) - map_first;

    // Keep the select registers of each row and lane apart
    // Their bit 0 is the parity of the window offset everywhere. Synthesis merges equal flops unless
    // the flop cell itself is marked keep, and the merged flop then drives every select on the die.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= 2'd0;
        swap_q <= 1'b0;
      end else begin
        lane_q <= source[1:0];
        swap_q <= source[2];
      end
    end

    // Select the lane
    assign first_request = lane_request[{1'b0, lane_q}];
    assign second_request = lane_request[{1'b1, lane_q}];

    // Swap its interfaces onto the near and far bank
    assign routed_request[r] = swap_q ? second_request : first_request;
    assign routed_request[r + ROWS] = swap_q ? first_request : second_request;
  end

  // Register requests per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        req_rd_valid_q;
    logic [8:0]  req_rd_addr_q;
    logic        req_wr_valid_q;
    logic [8:0]  req_wr_addr_q;
    logic [31:0] req_wr_data_q;

    // Give the readout priority
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_rd_valid_q <= 1'b0;
        req_wr_valid_q <= 1'b0;
      end else begin
        req_rd_valid_q <= readout_rd_valid[b] || routed_request[b].rd_valid;
        req_wr_valid_q <= readout_wr_valid[b] || routed_request[b].wr_valid;
      end
    end

    always_ff @(posedge clk) begin
      req_rd_addr_q <= readout_rd_valid[b] ? readout_rd_addr[b] : routed_request[b].rd_addr;
      req_wr_addr_q <= readout_wr_valid[b] ? readout_wr_addr[b] : routed_request[b].wr_addr;
      req_wr_data_q <= readout_wr_valid[b] ? readout_wr_data : routed_request[b].wr_data;
    end

    // Check one source per bank
    always_ff @(posedge clk) begin
      if (readout_rd_valid[b]) begin
        assert (!routed_request[b].rd_valid);
      end
      if (readout_wr_valid[b]) begin
        assert (!routed_request[b].wr_valid);
      end
    end

    assign bank_rd_valid[b] = req_rd_valid_q;
    assign bank_rd_addr[b] = req_rd_addr_q;
    assign bank_wr_valid[b] = req_wr_valid_q;
    assign bank_wr_addr[b] = req_wr_addr_q;
    assign bank_wr_data[b] = req_wr_data_q;
  end

  // Route read data per lane
  // Lane k meets the two banks of one row.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0]  bank;
    logic [31:0] near_data;
    logic [31:0] far_data;
    logic [1:0]  row_q;
    logic        swap_q;

    // Map the window
    assign bank = map_mirror ? map_first - 3'(k) : map_first + 3'(k);

    // Keep the select registers apart
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= 2'd0;
        swap_q <= 1'b0;
      end else begin
        row_q <= bank[1:0];
        swap_q <= bank[2];
      end
    end

    // Select the row
    assign near_data = bank_rd_data[{1'b0, row_q}];
    assign far_data = bank_rd_data[{1'b1, row_q}];

    // Swap its banks onto the lane's interfaces
    assign routed_data[k] = swap_q ? far_data : near_data;
    assign routed_data[k + LANES] = swap_q ? near_data : far_data;
  end

  // Register returns per interface
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic [31:0] ret_data_q;

    always_ff @(posedge clk) begin
      ret_data_q <= routed_data[i];
    end

    assign lane_rd_data[i] = ret_data_q;
  end

endmodule
