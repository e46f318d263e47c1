// Handshake gate of one clock domain

module lpe_link_gate #(
  parameter int OWN_WAIT = 6,
  parameter int SEND_AFTER_OWN = 1,
  parameter bit FREE_AFTER_OWN = 1'b1,
  parameter int TAKE_AFTER_OWN = 6,
  parameter int FAR_WAIT = 6,
  parameter int SEND_AFTER_FAR = 6,
  parameter int TAKE_AFTER_FAR = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic far_in_reset,
  output logic send_ready,
  output logic hold_free,
  output logic take_open,
  output logic clear_requests
);

  logic [3:0] own_count_q;
  logic [3:0] far_count_q;
  logic       own_in_reset;
  logic [1:0] reset_age_q;
  logic       cleared_q;
  logic       overlap_q;
  logic       own_open;
  logic       far_waited;

  // Count the cycles since this domain's reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_count_q <= 4'(OWN_WAIT);
    end else if (own_count_q != 4'd0) begin
      own_count_q <= own_count_q - 4'd1;
    end
  end

  // Count the cycles since the other domain's reset
  // No reset here, so that a reset of this domain that overlaps the other one keeps the longer wait.
  always_ff @(posedge clk) begin
    if (far_in_reset) begin
      far_count_q <= 4'(FAR_WAIT);
    end else if (far_count_q != 4'd0) begin
      far_count_q <= far_count_q - 4'd1;
    end
  end

  // Set requests back only once this domain has been in reset for two edges
  // The delay lets the other domain see this reset before a request that was set back can reach it.
  assign own_in_reset = own_count_q == 4'(OWN_WAIT);

  always_ff @(posedge clk) begin
    reset_age_q <= {reset_age_q[0] && own_in_reset, own_in_reset};
  end

  assign clear_requests = reset_age_q[1] && own_in_reset && far_in_reset;

  // Note a set-back request until the full wait after the other reset has run
  always_ff @(posedge clk) begin
    if (clear_requests) begin
      cleared_q <= 1'b1;
    end else if (!far_in_reset && far_count_q == 4'd0) begin
      cleared_q <= 1'b0;
    end
  end

  // Note the other reset during this domain's wait
  always_ff @(posedge clk) begin
    if (far_in_reset && own_count_q != 4'd0) begin
      overlap_q <= 1'b1;
    end else if (own_count_q == 4'd0) begin
      overlap_q <= 1'b0;
    end
  end

  // Open each end once what either reset left in flight has drained
  // A source sends no request while it sees the other domain in reset. After a set-back request it waits
  // for the whole FAR_WAIT, so that the acknowledges that followed it have come back. A destination stays
  // closed for the whole OWN_WAIT after an overlap of both resets, and for TAKE_AFTER_OWN cycles otherwise.
  assign far_waited = cleared_q ? far_count_q == 4'd0 : far_count_q <= 4'(FAR_WAIT - SEND_AFTER_FAR);
  assign send_ready = own_count_q <= 4'(OWN_WAIT - SEND_AFTER_OWN) && !far_in_reset && far_waited;
  assign hold_free = (FREE_AFTER_OWN && own_count_q != 4'd0 && own_count_q != 4'(OWN_WAIT)) || far_count_q != 4'd0;
  assign own_open = overlap_q ? own_count_q == 4'd0 : own_count_q <= 4'(OWN_WAIT - TAKE_AFTER_OWN);
  assign take_open = own_open && far_count_q <= 4'(FAR_WAIT - TAKE_AFTER_FAR);

endmodule
