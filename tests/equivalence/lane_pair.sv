// Lane pair for the reset miter

module lane_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_n_last,
  input logic        rst_n_before,
  input logic        pix_frame,
  input logic        pix_valid,
  input logic        pix_port,
  input logic [9:0]  pix_data,
  input logic [8:0]  pix_col,
  input logic [9:0]  pix_row,
  input logic        cfg_dark,
  input logic        cfg_seed,
  input logic [41:0] cfg_coef,
  input logic [7:0]  cfg_gain,
  input logic [9:0]  cfg_offset,
  input logic [2:0]  cfg_bg_shift,
  input logic [2:0]  cfg_noise_shift,
  input logic [31:0] rd0_data,
  input logic [31:0] rd1_data,
  output logic       outputs_equal,
  output logic       write_requested,
  output logic [1:0] write_data_equal,
  output logic       control_lemmas,
  output logic       stage_lemmas,
  output logic       datapath_lemmas
);

  logic [42:0] original_outputs;
  logic [42:0] mutant_outputs;
  logic [63:0] original_write_data;
  logic [63:0] mutant_write_data;

  lpe_lane original (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(1'b0), .scan_out(original_outputs[0]),
    .pix_frame(pix_frame), .pix_valid(pix_valid), .pix_port(pix_port), .pix_data(pix_data), .pix_col(pix_col),
    .pix_row(pix_row), .cfg_dark(cfg_dark), .cfg_seed(cfg_seed), .cfg_coef(cfg_coef), .cfg_gain(cfg_gain),
    .cfg_offset(cfg_offset), .cfg_bg_shift(cfg_bg_shift), .cfg_noise_shift(cfg_noise_shift),
    .rd0_valid(original_outputs[1]), .rd1_valid(original_outputs[2]), .rd0_addr(original_outputs[11:3]),
    .rd1_addr(original_outputs[20:12]), .rd0_data(rd0_data), .rd1_data(rd1_data),
    .wr0_valid(original_outputs[21]), .wr1_valid(original_outputs[22]), .wr0_addr(original_outputs[31:23]),
    .wr1_addr(original_outputs[40:32]), .wr0_data(original_write_data[31:0]), .wr1_data(original_write_data[63:32]),
    .stat_busy(original_outputs[41]), .stat_error(original_outputs[42])
  );

  lpe_lane_mutant mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(1'b0), .scan_out(mutant_outputs[0]),
    .pix_frame(pix_frame), .pix_valid(pix_valid), .pix_port(pix_port), .pix_data(pix_data), .pix_col(pix_col),
    .pix_row(pix_row), .cfg_dark(cfg_dark), .cfg_seed(cfg_seed), .cfg_coef(cfg_coef), .cfg_gain(cfg_gain),
    .cfg_offset(cfg_offset), .cfg_bg_shift(cfg_bg_shift), .cfg_noise_shift(cfg_noise_shift),
    .rd0_valid(mutant_outputs[1]), .rd1_valid(mutant_outputs[2]), .rd0_addr(mutant_outputs[11:3]),
    .rd1_addr(mutant_outputs[20:12]), .rd0_data(rd0_data), .rd1_data(rd1_data),
    .wr0_valid(mutant_outputs[21]), .wr1_valid(mutant_outputs[22]), .wr0_addr(mutant_outputs[31:23]),
    .wr1_addr(mutant_outputs[40:32]), .wr0_data(mutant_write_data[31:0]), .wr1_data(mutant_write_data[63:32]),
    .stat_busy(mutant_outputs[41]), .stat_error(mutant_outputs[42])
  );

  // Compare every output in every step, and the write data wherever it is valid
  assign outputs_equal = original_outputs == mutant_outputs;
  assign write_requested = original_outputs[21] || original_outputs[22];
  assign write_data_equal[0] = !original_outputs[21] || original_write_data[31:0] == mutant_write_data[31:0];
  assign write_data_equal[1] = !original_outputs[22] || original_write_data[63:32] == mutant_write_data[63:32];

  // Strengthening lemmas, so that a short induction closes. Control registers are equal, except the mutant's
  // beat_valid inside a reset, which the edge before the release clears. A gated register is equal while its
  // stage is valid, since both clock gates open for every edge of a column in flight.
  logic in_flight;
  assign in_flight = |original.stage_valid;

  always_comb begin
    control_lemmas = 1'b1;
    control_lemmas = control_lemmas && (original.frame_open == mutant.frame_open);
    control_lemmas = control_lemmas && (original.beat_port == mutant.beat_port);
    control_lemmas = control_lemmas && (original.stage_valid == mutant.stage_valid);
    control_lemmas = control_lemmas && (original.stage_port == mutant.stage_port);
    control_lemmas = control_lemmas && (original.stat_busy == mutant.stat_busy);
    control_lemmas = control_lemmas && (original.read_valid == mutant.read_valid);
    control_lemmas = control_lemmas && (original.read_address == mutant.read_address);
    control_lemmas = control_lemmas && (original.write_valid == mutant.write_valid);
    control_lemmas = control_lemmas && (original.write_address == mutant.write_address);
    if (rst_n)
      control_lemmas = control_lemmas && (original.beat_valid == mutant.beat_valid);
    if (!clk && rst_n && (in_flight || original.beat_valid))
      control_lemmas = control_lemmas && (original.u_clock_gate.u_gate.enable_latched == mutant.u_clock_gate.u_gate.enable_latched);
    if (!rst_n && !rst_n_last && clk)
      control_lemmas = control_lemmas && (!mutant.beat_valid);
    if (!rst_n && !rst_n_last && !rst_n_before && !clk)
      control_lemmas = control_lemmas && (!mutant.beat_valid);

    if (original.beat_valid) begin
      control_lemmas = control_lemmas && (original.beat_pixel == mutant.beat_pixel);
      control_lemmas = control_lemmas && (original.beat_column == mutant.beat_column);
      control_lemmas = control_lemmas && (original.beat_row == mutant.beat_row);
    end

    if (in_flight) begin
      control_lemmas = control_lemmas && (original.dark_frame == mutant.dark_frame);
      control_lemmas = control_lemmas && (original.seed_frame == mutant.seed_frame);
      control_lemmas = control_lemmas && (original.coefficients == mutant.coefficients);
      control_lemmas = control_lemmas && (original.gain == mutant.gain);
      control_lemmas = control_lemmas && (original.offset == mutant.offset);
      control_lemmas = control_lemmas && (original.bg_shift == mutant.bg_shift);
      control_lemmas = control_lemmas && (original.noise_shift == mutant.noise_shift);
      control_lemmas = control_lemmas && (original.read_word == mutant.read_word);
    end

    if (original.write_valid[0])
      control_lemmas = control_lemmas && (original.write_data[0] == mutant.write_data[0]);
    if (original.write_valid[1])
      control_lemmas = control_lemmas && (original.write_data[1] == mutant.write_data[1]);
  end

  // Stage entries
  always_comb begin
    stage_lemmas = 1'b1;
    for (int s = 1; s <= 16; s++) begin
      if (original.stage_valid[s]) begin
        stage_lemmas = stage_lemmas && original.stage_column[s] == mutant.stage_column[s];
        stage_lemmas = stage_lemmas && original.stage_peak_row[s] == mutant.stage_peak_row[s];
      end
    end
    for (int s = 1; s <= 9; s++)
      if (original.stage_valid[s])
        stage_lemmas = stage_lemmas && original.stage_pixel[s] == mutant.stage_pixel[s];
    for (int s = 1; s <= 10; s++)
      if (original.stage_valid[s])
        stage_lemmas = stage_lemmas && original.stage_first_row[s] == mutant.stage_first_row[s];
    for (int s = 1; s <= 13; s++) begin
      if (original.stage_valid[s]) begin
        stage_lemmas = stage_lemmas && original.stage_slot[s] == mutant.stage_slot[s];
        stage_lemmas = stage_lemmas && original.stage_slot[s] < 3'd6;
        stage_lemmas = stage_lemmas && original.stage_report_row[s] == mutant.stage_report_row[s];
      end
    end
  end

  // Registers named *_sN in the column's processing
  always_comb begin
    datapath_lemmas = 1'b1;
    if (original.stage_valid[8])
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.lb0_s8 == mutant.u_line_buffer.lb0_s8);

    if (original.stage_valid[9]) begin
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.history_s9 == mutant.u_line_buffer.history_s9);
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.kept_s9 == mutant.u_line_buffer.kept_s9);
    end

    if (original.stage_valid[10]) begin
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.kept_s10 == mutant.u_line_buffer.kept_s10);
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.window_s10 == mutant.u_line_buffer.window_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.sample_s10 == mutant.u_background.sample_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.level_difference_s10 == mutant.u_background.level_difference_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_difference_s10 == mutant.u_background.background_difference_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_s10 == mutant.u_background.background_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_s10 == mutant.u_background.noise_s10);
      datapath_lemmas = datapath_lemmas && (original.u_background.pixel_s10 == mutant.u_background.pixel_s10);
      datapath_lemmas = datapath_lemmas && (original.u_filter.product_s10 == mutant.u_filter.product_s10);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.previous_s10 == mutant.u_tracker.previous_s10);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.was_rising_s10 == mutant.u_tracker.was_rising_s10);
    end

    if (original.stage_valid[11]) begin
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.merged_s11 == mutant.u_line_buffer.merged_s11);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_step_s11 == mutant.u_background.background_step_s11);
      datapath_lemmas = datapath_lemmas && (original.u_background.deviation_s11 == mutant.u_background.deviation_s11);
      datapath_lemmas = datapath_lemmas && (original.u_background.seed_s11 == mutant.u_background.seed_s11);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_s11 == mutant.u_background.background_s11);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_s11 == mutant.u_background.noise_s11);
      datapath_lemmas = datapath_lemmas && (original.u_filter.current_s11 == mutant.u_filter.current_s11);
      datapath_lemmas = datapath_lemmas && (original.u_filter.pair_s11 == mutant.u_filter.pair_s11);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.lower_pair_s11 == mutant.u_centroid.lower_pair_s11);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.upper_pair_s11 == mutant.u_centroid.upper_pair_s11);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.middle_s11 == mutant.u_centroid.middle_s11);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.outer_s11 == mutant.u_centroid.outer_s11);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.inner_s11 == mutant.u_centroid.inner_s11);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.noise_product_s11 == mutant.u_tracker.noise_product_s11);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.key_s11 == mutant.u_tracker.key_s11);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.keys_s11 == mutant.u_tracker.keys_s11);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.previous_s11 == mutant.u_tracker.previous_s11);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.was_rising_s11 == mutant.u_tracker.was_rising_s11);
    end

    if (original.stage_valid[12]) begin
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.merged_s12 == mutant.u_line_buffer.merged_s12);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_s12 == mutant.u_background.background_s12);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_difference_s12 == mutant.u_background.noise_difference_s12);
      datapath_lemmas = datapath_lemmas && (original.u_background.seed_s12 == mutant.u_background.seed_s12);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_s12 == mutant.u_background.noise_s12);
      datapath_lemmas = datapath_lemmas && (original.u_filter.half_s12 == mutant.u_filter.half_s12);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.sides_s12 == mutant.u_centroid.sides_s12);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.middle_s12 == mutant.u_centroid.middle_s12);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.moment_s12 == mutant.u_centroid.moment_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.threshold_s12 == mutant.u_tracker.threshold_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.pair_slot_s12 == mutant.u_tracker.pair_slot_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.pair_key_s12 == mutant.u_tracker.pair_key_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.key_s12 == mutant.u_tracker.key_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.keys_s12 == mutant.u_tracker.keys_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.previous_s12 == mutant.u_tracker.previous_s12);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.was_rising_s12 == mutant.u_tracker.was_rising_s12);
    end

    if (original.stage_valid[13]) begin
      datapath_lemmas = datapath_lemmas && (original.u_line_buffer.lb_word_s13 == mutant.u_line_buffer.lb_word_s13);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_s13 == mutant.u_background.noise_s13);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_s13 == mutant.u_background.background_s13);
      datapath_lemmas = datapath_lemmas && (original.u_filter.filtered_s13 == mutant.u_filter.filtered_s13);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.sum_s13 == mutant.u_centroid.sum_s13);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.moment_s13 == mutant.u_centroid.moment_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.weakest_key_s13 == mutant.u_tracker.weakest_key_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.weakest_slot_s13 == mutant.u_tracker.weakest_slot_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.above_s13 == mutant.u_tracker.above_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.key_s13 == mutant.u_tracker.key_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.keys_s13 == mutant.u_tracker.keys_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.previous_s13 == mutant.u_tracker.previous_s13);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.was_rising_s13 == mutant.u_tracker.was_rising_s13);
    end

    if (original.stage_valid[14]) begin
      datapath_lemmas = datapath_lemmas && (original.filtered_s14 == mutant.filtered_s14);
      datapath_lemmas = datapath_lemmas && (original.u_background.background_s14 == mutant.u_background.background_s14);
      datapath_lemmas = datapath_lemmas && (original.u_background.noise_s14 == mutant.u_background.noise_s14);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.sum_s14 == mutant.u_centroid.sum_s14);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.moment_s14 == mutant.u_centroid.moment_s14);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.rising_s14 == mutant.u_tracker.rising_s14);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.insert_s14 == mutant.u_tracker.insert_s14);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.slot_s14 == mutant.u_tracker.slot_s14);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.key_s14 == mutant.u_tracker.key_s14);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.keys_s14 == mutant.u_tracker.keys_s14);
    end

    if (original.stage_valid[15]) begin
      datapath_lemmas = datapath_lemmas && (original.u_centroid.sum_s15 == mutant.u_centroid.sum_s15);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.moment_s15 == mutant.u_centroid.moment_s15);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.keys_s15 == mutant.u_tracker.keys_s15);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.insert_s15 == mutant.u_tracker.insert_s15);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.slot_s15 == mutant.u_tracker.slot_s15);
    end

    if (original.stage_valid[16]) begin
      datapath_lemmas = datapath_lemmas && (original.u_centroid.sum_s16 == mutant.u_centroid.sum_s16);
      datapath_lemmas = datapath_lemmas && (original.u_centroid.moment_s16 == mutant.u_centroid.moment_s16);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.insert_s16 == mutant.u_tracker.insert_s16);
      datapath_lemmas = datapath_lemmas && (original.u_tracker.slot_s16 == mutant.u_tracker.slot_s16);
    end
  end

endmodule
