// Lane peak tracker and insertion

module lpe_lane_tracker (
  input  logic            clk,
  input  logic            dark_frame,
  input  logic [7:0]      gain,
  input  logic [9:0]      offset,
  input  logic            stored_rising,
  input  logic [9:0]      stored_filtered,
  input  logic [3:0][7:0] stored_keys,
  input  logic [6:0]      noise_s10,
  input  logic            first_row_s9,
  input  logic            first_row_s10,
  input  logic            report_row_s13,
  input  logic [9:0]      filtered_s13,
  output logic            rising_s14,
  output logic [3:0][7:0] keys_s15,
  output logic            insert_s16,
  output logic [1:0]      slot_s16
);

  logic [9:0]       previous_s10;
  logic             was_rising_s10;
  logic [8:0]       noise_product_s11;
  logic [7:0]       key_s11;
  logic [3:0][7:0]  keys_s11;
  logic [9:0]       previous_s11;
  logic             was_rising_s11;
  logic [10:0]      threshold_sum;
  logic [9:0]       threshold_s12;
  logic [1:0][7:0]  pair_key_s12;
  logic [1:0]       pair_slot_s12;
  logic [7:0]       key_s12;
  logic [3:0][7:0]  keys_s12;
  logic [9:0]       previous_s12;
  logic             was_rising_s12;
  logic             upper_pair;
  logic [7:0]       weakest_key_s13;
  logic [1:0]       weakest_slot_s13;
  logic             above_s13;
  logic [7:0]       key_s13;
  logic [3:0][7:0]  keys_s13;
  logic [9:0]       previous_s13;
  logic             was_rising_s13;
  logic             rising;
  logic             insert_s14;
  logic [1:0]       slot_s14;
  logic [7:0]       key_s14;
  logic [3:0][7:0]  keys_s14;
  logic             insert_s15;
  logic [1:0]       slot_s15;

  // Take the tracker as reset in row 0
  always_ff @(posedge clk) begin
    previous_s10 <= first_row_s9 ? 10'd0 : stored_filtered;
    was_rising_s10 <= first_row_s9 ? 1'b0 : stored_rising;
  end

  // Scale the noise floor, form the key and take an empty list in row 0
  always_ff @(posedge clk) begin
    noise_product_s11 <= 9'((15'(noise_s10) * 15'(gain)) >> 6);
    key_s11 <= (previous_s10[9:2] == 8'd0) ? 8'd1 : previous_s10[9:2];
    keys_s11 <= first_row_s10 ? '0 : stored_keys;
    previous_s11 <= previous_s10;
    was_rising_s11 <= was_rising_s10;
  end

  // Add the threshold offset and find the weaker key of each pair
  assign threshold_sum = 11'(noise_product_s11) + 11'(offset);

  always_ff @(posedge clk) begin
    threshold_s12 <= threshold_sum[10] ? 10'd1023 : threshold_sum[9:0];
    pair_slot_s12[0] <= keys_s11[1] < keys_s11[0];
    pair_key_s12[0] <= (keys_s11[1] < keys_s11[0]) ? keys_s11[1] : keys_s11[0];
    pair_slot_s12[1] <= keys_s11[3] < keys_s11[2];
    pair_key_s12[1] <= (keys_s11[3] < keys_s11[2]) ? keys_s11[3] : keys_s11[2];
    key_s12 <= key_s11;
    keys_s12 <= keys_s11;
    previous_s12 <= previous_s11;
    was_rising_s12 <= was_rising_s11;
  end

  // Find the weakest slot, the lower one on equal keys, and compare with the threshold
  assign upper_pair = pair_key_s12[1] < pair_key_s12[0];

  always_ff @(posedge clk) begin
    weakest_key_s13 <= upper_pair ? pair_key_s12[1] : pair_key_s12[0];
    weakest_slot_s13 <= {upper_pair, upper_pair ? pair_slot_s12[1] : pair_slot_s12[0]};
    above_s13 <= previous_s12 > threshold_s12;
    key_s13 <= key_s12;
    keys_s13 <= keys_s12;
    previous_s13 <= previous_s12;
    was_rising_s13 <= was_rising_s12;
  end

  // Detect the peak and decide the insertion
  assign rising = filtered_s13 > previous_s13;

  always_ff @(posedge clk) begin
    rising_s14 <= rising;
    insert_s14 <= was_rising_s13 && !rising && above_s13 && !dark_frame && report_row_s13 && key_s13 > weakest_key_s13;
    slot_s14 <= weakest_slot_s13;
    key_s14 <= key_s13;
    keys_s14 <= keys_s13;
  end

  // Replace the weakest key
  for (genvar i = 0; i < 4; i++) begin : g_key
    always_ff @(posedge clk) begin
      keys_s15[i] <= (insert_s14 && slot_s14 == 2'(i)) ? key_s14 : keys_s14[i];
    end
  end

  always_ff @(posedge clk) begin
    insert_s15 <= insert_s14;
    slot_s15 <= slot_s14;
  end

  always_ff @(posedge clk) begin
    insert_s16 <= insert_s15;
    slot_s16 <= slot_s15;
  end

endmodule
