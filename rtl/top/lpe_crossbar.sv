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

  // Register requests per bank
  // Interface 4j + k is lane k, interface j.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0]  source_q;
    logic        req_rd_valid_q;
    logic [8:0]  req_rd_addr_q;
    logic        req_wr_valid_q;
    logic [8:0]  req_wr_addr_q;
    logic [31:0] req_wr_data_q;

    // Map the window
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_q <= 3'd0;
      end else begin
        source_q <= map_mirror ? map_first - 3'(b) : 3'(b) - map_first;
      end
    end

    // Select the mapped interface or the readout
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_rd_valid_q <= 1'b0;
        req_wr_valid_q <= 1'b0;
      end else begin
        req_rd_valid_q <= readout_rd_valid[b] || lane_rd_valid[source_q];
        req_wr_valid_q <= readout_wr_valid[b] || lane_wr_valid[source_q];
      end
    end

    always_ff @(posedge clk) begin
      req_rd_addr_q <= readout_rd_valid[b] ? readout_rd_addr[b] : lane_rd_addr[source_q];
      req_wr_addr_q <= readout_wr_valid[b] ? readout_wr_addr[b] : lane_wr_addr[source_q];
      req_wr_data_q <= readout_wr_valid[b] ? readout_wr_data : lane_wr_data[source_q];
    end

    // Check one source per bank
    always_ff @(posedge clk) begin
      if (readout_rd_valid[b]) begin
        assert (!lane_rd_valid[source_q]);
      end
      if (readout_wr_valid[b]) begin
        assert (!lane_wr_valid[source_q]);
      end
    end

    assign bank_rd_valid[b] = req_rd_valid_q;
    assign bank_rd_addr[b] = req_rd_addr_q;
    assign bank_wr_valid[b] = req_wr_valid_q;
    assign bank_wr_addr[b] = req_wr_addr_q;
    assign bank_wr_data[b] = req_wr_data_q;
  end

  // Register returns per interface
  for (genvar i = 0; i < PORTS; i++) begin : g_port
    logic [2:0]  bank_q;
    logic [31:0] ret_data_q;

    // Map the window
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q <= 3'd0;
      end else begin
        bank_q <= map_mirror ? map_first - 3'(i) : map_first + 3'(i);
      end
    end

    // Select the mapped bank
    always_ff @(posedge clk) begin
      ret_data_q <= bank_rd_data[bank_q];
    end

    assign lane_rd_data[i] = ret_data_q;
  end

endmodule
