// Lane background and noise floor

module lpe_lane_background (
  input  logic        clk,
  input  logic        dark_frame,
  input  logic        seed_frame,
  input  logic [2:0]  bg_shift,
  input  logic [2:0]  noise_shift,
  input  logic [9:0]  pixel_s9,
  input  logic [13:0] stored_background,
  input  logic [6:0]  stored_noise,
  input  logic        first_row_s10,
  output logic [9:0]  sample_s10,
  output logic [6:0]  noise_s10,
  output logic [13:0] background_s14,
  output logic [6:0]  noise_s14
);

  logic signed [10:0] level_difference;
  logic signed [14:0] background_difference;
  logic signed [10:0] level_difference_s10;
  logic signed [14:0] background_difference_s10;
  logic [13:0]        background_s10;
  logic [9:0]         pixel_s10;
  logic               seed_row;
  logic [10:0]        magnitude;
  logic [13:0]        background_step_s11;
  logic [4:0]         deviation_s11;
  logic               seed_s11;
  logic [13:0]        background_s11;
  logic [6:0]         noise_s11;
  logic signed [7:0]  noise_difference_s12;
  logic [6:0]         noise_step;
  logic               seed_s12;
  logic [13:0]        background_s12;
  logic [6:0]         noise_s12;
  logic [13:0]        background_s13;
  logic [6:0]         noise_s13;

  // Subtract the background
  assign level_difference = signed'({1'b0, pixel_s9}) - signed'({1'b0, stored_background[13:4]});
  assign background_difference = signed'({1'b0, pixel_s9, 4'b0000}) - signed'({1'b0, stored_background});

  always_ff @(posedge clk) begin
    sample_s10 <= level_difference[10] ? 10'd0 : level_difference[9:0];
    level_difference_s10 <= level_difference;
    background_difference_s10 <= background_difference;
    background_s10 <= stored_background;
    noise_s10 <= stored_noise;
    pixel_s10 <= pixel_s9;
  end

  // Scale the background step, or seed B with x << 4 directly so that unknown memory contents are cleared
  assign seed_row = dark_frame && seed_frame && first_row_s10;
  assign magnitude = level_difference_s10[10] ? 11'(-level_difference_s10) : 11'(level_difference_s10);

  always_ff @(posedge clk) begin
    background_step_s11 <= seed_row ? 14'd0 : 14'(background_difference_s10 >>> bg_shift);
    deviation_s11 <= (magnitude > 11'd31) ? 5'd31 : magnitude[4:0];
    seed_s11 <= seed_row;
    background_s11 <= seed_row ? {pixel_s10, 4'b0000} : background_s10;
    noise_s11 <= noise_s10;
  end

  // Update the background, whose sum always fits 14 bits
  always_ff @(posedge clk) begin
    if (dark_frame) begin
      background_s12 <= background_s11 + background_step_s11;
    end else begin
      background_s12 <= background_s11;
    end
    noise_difference_s12 <= signed'({1'b0, deviation_s11, 2'b00}) - signed'({1'b0, noise_s11});
    seed_s12 <= seed_s11;
    noise_s12 <= noise_s11;
  end

  // Update the noise floor
  assign noise_step = 7'(noise_difference_s12 >>> noise_shift);

  always_ff @(posedge clk) begin
    if (!dark_frame) begin
      noise_s13 <= noise_s12;
    end else if (seed_s12) begin
      noise_s13 <= 7'd0;
    end else begin
      noise_s13 <= noise_s12 + noise_step;
    end
    background_s13 <= background_s12;
  end

  always_ff @(posedge clk) begin
    background_s14 <= background_s13;
    noise_s14 <= noise_s13;
  end

endmodule
