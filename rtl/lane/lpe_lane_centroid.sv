// Lane center-of-gravity sums

module lpe_lane_centroid (
  input  logic            clk,
  input  logic [4:0][9:0] window_s10,
  output logic [10:0]     sum_s16,
  output logic [10:0]     moment_s16
);

  logic [10:0]        lower_pair_s11;
  logic [10:0]        upper_pair_s11;
  logic [9:0]         middle_s11;
  logic signed [10:0] outer_s11;
  logic signed [10:0] inner_s11;
  logic [11:0]        sides_s12;
  logic [9:0]         middle_s12;
  logic signed [12:0] moment_s12;
  logic [10:0]        scaled_sum;
  logic [10:0]        sum_s13;
  logic [10:0]        moment_s13;
  logic [10:0]        sum_s14;
  logic [10:0]        moment_s14;
  logic [10:0]        sum_s15;
  logic [10:0]        moment_s15;

  // Add pairs and take the differences around the peak row
  always_ff @(posedge clk) begin
    lower_pair_s11 <= 11'(window_s10[0]) + 11'(window_s10[1]);
    upper_pair_s11 <= 11'(window_s10[3]) + 11'(window_s10[4]);
    middle_s11 <= window_s10[2];
    outer_s11 <= signed'({1'b0, window_s10[4]}) - signed'({1'b0, window_s10[0]});
    inner_s11 <= signed'({1'b0, window_s10[3]}) - signed'({1'b0, window_s10[1]});
  end

  // Add the sides of S0 and form S1 = 2 x outer + inner
  always_ff @(posedge clk) begin
    sides_s12 <= 12'(lower_pair_s11) + 12'(upper_pair_s11);
    middle_s12 <= middle_s11;
    moment_s12 <= (13'(outer_s11) <<< 1) + 13'(inner_s11);
  end

  // Complete S0 and scale both sums, keeping the sum at least 1
  assign scaled_sum = 11'((13'(sides_s12) + 13'(middle_s12)) >> 2);

  always_ff @(posedge clk) begin
    sum_s13 <= (scaled_sum == 11'd0) ? 11'd1 : scaled_sum;
    moment_s13 <= 11'(moment_s12 >>> 2);
  end

  always_ff @(posedge clk) begin
    sum_s14 <= sum_s13;
    moment_s14 <= moment_s13;
    sum_s15 <= sum_s14;
    moment_s15 <= moment_s14;
    sum_s16 <= sum_s15;
    moment_s16 <= moment_s15;
  end

endmodule
