// Bank station

module lpe_bank_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_rd_valid,
  input  logic [8:0]  req_rd_addr,
  input  logic        req_wr_valid,
  input  logic [8:0]  req_wr_addr,
  input  logic [31:0] req_wr_data,
  output logic [31:0] rd_data
);

  logic        rd_valid_q;
  logic [8:0]  rd_addr_q;
  logic        wr_valid_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [31:0] ram_rd_data;
  logic [31:0] rd_data_q;

  // Register requests at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      wr_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= req_rd_valid;
      wr_valid_q <= req_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= req_rd_addr;
    wr_addr_q <= req_wr_addr;
    wr_data_q <= req_wr_data;
  end

  lpe_bank_ram u_ram (
    .clk(clk),
    .rd_en(rd_valid_q),
    .rd_addr(rd_addr_q),
    .rd_data(ram_rd_data),
    .wr_en(wr_valid_q),
    .wr_addr(wr_addr_q),
    .wr_data(wr_data_q)
  );

  // Register read data
  // Read data leaves the macro after the falling edge, so nothing may sit between dout1 and this register.
  always_ff @(posedge clk) begin
    rd_data_q <= ram_rd_data;
  end

  assign rd_data = rd_data_q;

endmodule
