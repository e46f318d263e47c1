// Handshake gate of one clock domain

module lpe_link_gate #(
  parameter int OWN_WAIT = 6,
  parameter int SEND_AFTER_OWN = 1,
  parameter bit FREE_AFTER_OWN = 1'b1,
  parameter int FAR_WAIT = 6,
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

  // Open each end once what either reset left in flight has drained
  // While a wait runs, no word in flight can still be captured, so a source may load its held word
  // and raise the request when the wait ends.
  assign send_ready = own_count_q <= 4'(OWN_WAIT - SEND_AFTER_OWN) && far_count_q == 4'd0;
  assign hold_free = (FREE_AFTER_OWN && own_count_q != 4'd0 && own_count_q != 4'(OWN_WAIT)) || far_count_q != 4'd0;
  assign take_open = own_count_q == 4'd0 && far_count_q <= 4'(FAR_WAIT - TAKE_AFTER_FAR);

  // Set requests back to a known level while both domains are in reset
  assign clear_requests = own_count_q != 4'd0 && far_in_reset;

endmodule
