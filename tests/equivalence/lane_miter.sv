// Lane reset miter

module lane_miter #(
  parameter QUIET_IN_RESET = 1,
  parameter CHECK_LEMMAS = 1
) (
  input wire        clk,
  input wire        rst_n,
  input wire        pix_frame,
  input wire        pix_valid,
  input wire        pix_port,
  input wire [9:0]  pix_data,
  input wire [8:0]  pix_col,
  input wire [9:0]  pix_row,
  input wire        cfg_dark,
  input wire        cfg_seed,
  input wire [41:0] cfg_coef,
  input wire [7:0]  cfg_gain,
  input wire [9:0]  cfg_offset,
  input wire [2:0]  cfg_bg_shift,
  input wire [2:0]  cfg_noise_shift,
  input wire [31:0] rd0_data,
  input wire [31:0] rd1_data
);

  // Keep the last steps on the global clock. One step is half a clk period.
  reg         started = 1'b0;
  reg         clk_last;
  reg         rst_n_last = 1'b1;
  reg         rst_n_before = 1'b1;
  reg [123:0] inputs_last;
  reg [63:0]  read_data_last;

  // Every input but the clock and the reset
  wire [123:0] inputs = {pix_frame, pix_valid, pix_port, pix_data, pix_col, pix_row, cfg_dark, cfg_seed, cfg_coef,
                         cfg_gain, cfg_offset, cfg_bg_shift, cfg_noise_shift};
  wire [63:0]  read_data = {rd1_data, rd0_data};

  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
    inputs_last <= inputs;
    read_data_last <= read_data;
  end

  wire       outputs_equal;
  wire       write_requested;
  wire [1:0] write_data_equal;
  wire       control_lemmas;
  wire       stage_lemmas;
  wire       datapath_lemmas;

  lane_pair pair (
    .clk(clk), .rst_n(rst_n), .rst_n_last(rst_n_last), .rst_n_before(rst_n_before),
    .pix_frame(pix_frame), .pix_valid(pix_valid), .pix_port(pix_port), .pix_data(pix_data), .pix_col(pix_col),
    .pix_row(pix_row), .cfg_dark(cfg_dark), .cfg_seed(cfg_seed), .cfg_coef(cfg_coef), .cfg_gain(cfg_gain),
    .cfg_offset(cfg_offset), .cfg_bg_shift(cfg_bg_shift), .cfg_noise_shift(cfg_noise_shift),
    .rd0_data(rd0_data), .rd1_data(rd1_data),
    .outputs_equal(outputs_equal), .write_requested(write_requested), .write_data_equal(write_data_equal), .control_lemmas(control_lemmas),
    .stage_lemmas(stage_lemmas), .datapath_lemmas(datapath_lemmas)
  );

  // Environment of the lane in the top
  always @* begin
    // Start in reset with clk low
    if (!started) begin
      assume (!rst_n);
      assume (!clk);
    end

    if (started) begin
      // Toggle clk every step
      assume (clk != clk_last);

      // Release the reset only between edges, and only after an edge that it has held, as the core reset
      // synchronizer does: its second stage rises at an edge after the one where the first stage rose.
      if (rst_n && !rst_n_last) begin
        assume (!clk);
        assume (!rst_n_before);
      end

      // Change inputs only at a rising edge, since the top drives them from clk registers, or while rst_n is low,
      // since some of those registers are cleared by the same reset
      if (!clk && rst_n) begin
        assume (inputs == inputs_last);
        assume (read_data == read_data_last);
      end
    end

    // Hold pix_valid low before each edge inside the reset, as the packer's lane_valid is cleared by the same reset
    if (QUIET_IN_RESET != 0 && !clk && !rst_n)
      assume (!pix_valid);
  end

  // Reach a write request after the first release, to show that the assumptions leave the lane working
  always @* begin
    if (started)
      cover (write_requested);
  end

  // Compare the ports, then the lemmas that let a short induction close
  always @* begin
    assert (outputs_equal);
    assert (write_data_equal[0]);
    assert (write_data_equal[1]);
    if (CHECK_LEMMAS != 0) begin
      assert (control_lemmas);
      assert (stage_lemmas);
      assert (datapath_lemmas);
    end
  end

endmodule
