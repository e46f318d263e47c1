// Lane line buffer

module lpe_lane_line_buffer #(
  parameter int TAPS = lpe_pkg::TAPS
) (
  input  logic                 clk,
  input  logic [29:0]          lb0_word,
  input  logic [29:0]          lb1_word,
  input  logic [2:0]           slot_s8,
  input  logic [2:0]           slot_s10,
  input  logic [9:0]           sample_s10,
  output logic [TAPS-1:1][9:0] taps_s9,
  output logic [4:0][9:0]      window_s10,
  output logic [29:0]          lb_word_s13
);

  // Deepest stored row in use, the first row of the centroid window
  localparam int DEPTH = (TAPS + 5) / 2;

  logic [29:0]         lb0_s8;
  logic [9:0]          ring [12];
  logic [DEPTH:1][9:0] history_s9;
  logic [29:0]         kept_s9;
  logic [29:0]         kept_s10;
  logic [29:0]         merged;
  logic [29:0]         merged_s11;
  logic [29:0]         merged_s12;

  // Hold LB0 until LB1 arrives
  always_ff @(posedge clk) begin
    lb0_s8 <= lb0_word;
  end

  // Lay the six slots out twice, so a rotation needs no modulo
  for (genvar k = 0; k < 12; k++) begin : g_ring
    if (k % 6 < 3) begin : g_lb0
      assign ring[k] = lb0_s8[10 * (k % 3) +: 10];
    end else begin : g_lb1
      assign ring[k] = lb1_word[10 * (k % 3) +: 10];
    end
  end

  // Order stored rows by age, row r - i at index i
  for (genvar i = 1; i <= DEPTH; i++) begin : g_history
    always_ff @(posedge clk) begin
      history_s9[i] <= ring[4'(slot_s8) + 4'(6 - i)];
    end
  end

  always_ff @(posedge clk) begin
    kept_s9 <= (slot_s8 < 3'd3) ? lb0_s8 : lb1_word;
  end

  assign taps_s9 = history_s9[TAPS-1:1];

  // Select the centroid window, rows m - 2 to m + 2
  for (genvar i = 0; i < 5; i++) begin : g_window
    if (DEPTH > i) begin : g_stored
      logic [9:0] row_s10;
      always_ff @(posedge clk) begin
        row_s10 <= history_s9[DEPTH - i];
      end
      assign window_s10[i] = row_s10;
    end else begin : g_current
      assign window_s10[i] = sample_s10;
    end
  end

  // Merge the new sample into its word
  assign merged[9:0] = (slot_s10 == 3'd0 || slot_s10 == 3'd3) ? sample_s10 : kept_s10[9:0];
  assign merged[19:10] = (slot_s10 == 3'd1 || slot_s10 == 3'd4) ? sample_s10 : kept_s10[19:10];
  assign merged[29:20] = (slot_s10 == 3'd2 || slot_s10 == 3'd5) ? sample_s10 : kept_s10[29:20];

  always_ff @(posedge clk) begin
    kept_s10 <= kept_s9;
    merged_s11 <= merged;
    merged_s12 <= merged_s11;
    lb_word_s13 <= merged_s12;
  end

endmodule
