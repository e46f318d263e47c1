// Lane vertical FIR filter

module lpe_lane_filter #(
  parameter int TAPS = lpe_pkg::TAPS
) (
  input  logic                 clk,
  input  logic [6*TAPS-1:0]    coefficients,
  input  logic [TAPS-1:1][9:0] taps_s9,
  input  logic [9:0]           sample_s10,
  output logic [9:0]           filtered_s13
);

  logic [5:0][15:0] product_s10;
  logic [15:0]      current_s11;
  logic [2:0][16:0] pair_s11;
  logic [1:0][17:0] half_s12;
  logic [14:0]      scaled_total;

  // Weight the stored rows, coefficient k on row r - TAPS + 1 + k
  for (genvar k = 0; k < 6; k++) begin : g_stored
    if (k < TAPS - 1) begin : g_tap
      logic [15:0] weighted_s10;
      always_ff @(posedge clk) begin
        weighted_s10 <= 16'(coefficients[6 * k +: 6]) * 16'(taps_s9[TAPS - 1 - k]);
      end
      assign product_s10[k] = weighted_s10;
    end else begin : g_none
      assign product_s10[k] = '0;
    end
  end

  // Weight the current row and add stored pairs
  always_ff @(posedge clk) begin
    current_s11 <= 16'(coefficients[6 * (TAPS - 1) +: 6]) * 16'(sample_s10);
  end

  for (genvar p = 0; p < 3; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_s11[p] <= 17'(product_s10[2 * p]) + 17'(product_s10[2 * p + 1]);
    end
  end

  // Add the halves
  always_ff @(posedge clk) begin
    half_s12[0] <= 18'(pair_s11[0]) + 18'(pair_s11[1]);
    half_s12[1] <= 18'(pair_s11[2]) + 18'(current_s11);
  end

  // Scale and saturate the total
  assign scaled_total = 15'((19'(half_s12[0]) + 19'(half_s12[1])) >> 4);

  always_ff @(posedge clk) begin
    filtered_s13 <= (|scaled_total[14:10]) ? 10'd1023 : scaled_total[9:0];
  end

endmodule
