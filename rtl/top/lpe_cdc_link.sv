// Clock-domain handshake

module lpe_cdc_link #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_clear,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_strobe,
  output logic             dst_seen
);

  logic             req_q;
  logic             sent_q;
  logic             busy_q;
  logic [WIDTH-1:0] hold_q;
  logic             ack_sync;
  logic             req_sync;
  logic             ack_q;
  logic             capture;
  logic             launch;

  // Launch and hold
  // The request is a level that returns to zero, so the source's own reset, which drops it at any time, never
  // looks like a new request. Busy is one flop that the reset sets, and the request rises a cycle after the
  // load, so an asserting reset's skew can neither free a load under a capture nor raise a part-loaded word.
  assign src_busy = busy_q;
  assign launch = src_load && !busy_q;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      busy_q <= 1'b1;
      sent_q <= 1'b0;
      req_q <= 1'b0;
    end else begin
      busy_q <= launch || sent_q || req_q || ack_sync;
      sent_q <= launch;
      if (sent_q && !ack_sync) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      hold_q <= src_data;
    end
  end

  // Take the acknowledge as set after a reset, so that a launch waits until the destination has answered
  lpe_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(ack_q),
    .q(ack_sync)
  );

  // Capture and acknowledge
  // Both start from reset as set, so a request raised before this end's reset is answered without a capture,
  // never taken twice.
  lpe_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(req_q),
    .q(req_sync)
  );

  assign capture = req_sync && !ack_q;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q <= 1'b1;
      dst_data <= '0;
      dst_strobe <= 1'b0;
      dst_seen <= 1'b0;
    end else begin
      ack_q <= req_sync;
      dst_strobe <= capture && !dst_clear;
      if (dst_clear) begin
        dst_data <= '0;
        dst_seen <= 1'b0;
      end else if (capture) begin
        dst_data <= hold_q;
        dst_seen <= 1'b1;
      end
    end
  end

endmodule
