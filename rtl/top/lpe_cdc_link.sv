// Clock-domain handshake

module lpe_cdc_link #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_ready,
  input  logic             src_free,
  input  logic             src_clear,
  input  logic             src_drop,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_launch,
  output logic [WIDTH-1:0] src_held,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_open,
  input  logic             dst_clear,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_strobe,
  output logic             dst_seen
);

  logic             req_q;
  logic             pending_q;
  logic             stale_q;
  logic [WIDTH-1:0] hold_q;
  logic             ack_sync;
  logic             req_sync;
  logic             ack_q;
  logic             idle;
  logic             launch;
  logic             send;
  logic             capture;

  // Load and hold
  // The request toggles at least a cycle after the launch, so that a reset asserted at the launch can never
  // raise a part-loaded word. It keeps its level through a reset of either domain and is set back only
  // while both are in reset. The held word may be replaced while src_free is set only if the request in
  // flight was sent before the last reset, which the destination then no longer captures.
  assign idle = req_q == ack_sync;
  assign src_busy = pending_q || (!idle && !(src_free && stale_q));
  assign launch = src_load && !src_busy;
  assign send = pending_q && src_ready && idle;
  assign src_launch = launch;
  assign src_held = hold_q;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      pending_q <= 1'b0;
    end else if (src_drop) begin
      pending_q <= 1'b0;
    end else if (launch) begin
      pending_q <= 1'b1;
    end else if (send) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      stale_q <= 1'b1;
    end else if (src_drop) begin
      stale_q <= 1'b1;
    end else if (send) begin
      stale_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      req_q <= 1'b0;
    end else if (send) begin
      req_q <= !req_q;
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      hold_q <= src_data;
    end
  end

  lpe_sync u_ack_sync (
    .clk(src_clk),
    .d(ack_q),
    .q(ack_sync)
  );

  // Capture and acknowledge
  // The acknowledge follows the request at every edge, so a request that arrives while this end is
  // closed is answered without a capture.
  lpe_sync u_req_sync (
    .clk(dst_clk),
    .d(req_q),
    .q(req_sync)
  );

  assign capture = req_sync != ack_q && dst_open && !dst_clear;

  always_ff @(posedge dst_clk) begin
    ack_q <= req_sync;
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
      dst_strobe <= 1'b0;
      dst_seen <= 1'b0;
    end else begin
      dst_strobe <= capture;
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
