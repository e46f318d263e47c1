// Column lane

module lpe_lane #(
  parameter int TAPS = lpe_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  // Scan chain pins, stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic              scan_en,
  input  logic              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic              scan_out,
  input  logic              pix_frame,
  input  logic              pix_valid,
  input  logic              pix_port,
  input  logic [9:0]        pix_data,
  // Bits 2:0 select the bank, which the crossbar resolves
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]        pix_col,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [9:0]        pix_row,
  input  logic              cfg_dark,
  input  logic              cfg_seed,
  input  logic [6*TAPS-1:0] cfg_coef,
  input  logic [7:0]        cfg_gain,
  input  logic [9:0]        cfg_offset,
  input  logic [2:0]        cfg_bg_shift,
  input  logic [2:0]        cfg_noise_shift,
  output logic              rd0_valid,
  output logic              rd1_valid,
  output logic [8:0]        rd0_addr,
  output logic [8:0]        rd1_addr,
  input  logic [31:0]       rd0_data,
  input  logic [31:0]       rd1_data,
  output logic              wr0_valid,
  output logic              wr1_valid,
  output logic [8:0]        wr0_addr,
  output logic [8:0]        wr1_addr,
  output logic [31:0]       wr0_data,
  output logic [31:0]       wr1_data,
  output logic              stat_busy,
  output logic              stat_error
);

  import lpe_pkg::*;

  // A register named *_sN, or stage entry N, is loaded N edges after the beat capture.

  localparam int LAST_STAGE = 16;

  logic                        gated_clk;
  logic                        clock_enable;
  logic                        frame_open;

  logic                        dark_frame;
  logic                        seed_frame;
  logic [6*TAPS-1:0]           coefficients;
  logic [7:0]                  gain;
  logic [9:0]                  offset;
  logic [2:0]                  bg_shift;
  logic [2:0]                  noise_shift;

  logic [1:0]                  port_busy;
  logic                        beat_accept;
  logic                        beat_valid;
  logic                        beat_port;
  logic [9:0]                  beat_pixel;
  logic [5:0]                  beat_column;
  logic [9:0]                  beat_row;

  logic [LAST_STAGE:1]         stage_valid;
  logic [LAST_STAGE:1]         stage_port;
  logic [9:1][9:0]             stage_pixel;
  logic [LAST_STAGE:1][5:0]    stage_column;
  logic [13:1][2:0]            stage_slot;
  logic [10:1]                 stage_first_row;
  logic [13:1]                 stage_report_row;
  logic [LAST_STAGE:1][9:0]    stage_peak_row;

  logic [1:0]                  read_valid;
  logic [1:0][8:0]             read_address;
  logic [1:0][31:0]            read_word;

  logic [29:0]                 lb0_word;
  logic [29:0]                 lb1_word;
  logic [31:0]                 st0_word;
  logic [31:0]                 st1_word;

  logic [TAPS-1:1][9:0]        taps_s9;
  logic [4:0][9:0]             window_s10;
  logic [9:0]                  sample_s10;
  logic [6:0]                  noise_s10;
  logic [29:0]                 lb_word_s13;
  logic [9:0]                  filtered_s13;
  logic [9:0]                  filtered_s14;
  logic [13:0]                 background_s14;
  logic [6:0]                  noise_s14;
  logic                        rising_s14;
  logic [31:0]                 keys_s15;
  logic                        insert_s16;
  logic [1:0]                  slot_s16;
  logic [10:0]                 sum_s16;
  logic [10:0]                 moment_s16;

  logic [1:0]                  lb_turn;
  logic [1:0]                  st0_turn;
  logic [1:0]                  st1_turn;
  logic [1:0]                  record_turn;
  logic [8:0]                  lb_address;
  logic [8:0]                  st0_address;
  logic [8:0]                  st1_address;
  logic [8:0]                  record_address;
  logic [31:0]                 lb_data;
  logic [31:0]                 st0_data;
  logic [31:0]                 record_data;
  logic [1:0]                  write_valid;
  logic [1:0][8:0]             write_address;
  logic [1:0][31:0]            write_data;

  // Reduce the row modulo 6, through base-4 digit sums of row / 2
  function automatic logic [2:0] row_slot(input logic [9:0] row);
    logic [3:0] digit_sum;
    logic [2:0] folded_sum;
    logic [1:0] half_remainder;
    digit_sum = 4'(row[2:1]) + 4'(row[4:3]) + 4'(row[6:5]) + 4'(row[8:7]) + 4'(row[9]);
    folded_sum = 3'(digit_sum[1:0]) + 3'(digit_sum[3:2]);
    case (folded_sum)
      3'd0, 3'd3, 3'd6: half_remainder = 2'd0;
      3'd1, 3'd4: half_remainder = 2'd1;
      default: half_remainder = 2'd2;
    endcase
    return {half_remainder, row[0]};
  endfunction

  // Tie off the scan output
  assign scan_out = 1'b0;

  // Gate the datapath clock outside frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= pix_frame;
    end
  end

  assign clock_enable = frame_open || beat_valid || (|stage_valid);

  lpe_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Hold each read slot busy until its third request
  assign port_busy[0] = (beat_valid && !beat_port) || (read_valid[0] && !read_address[0][1]);
  assign port_busy[1] = (beat_valid && beat_port) || (read_valid[1] && !read_address[1][1]);

  // Drop a beat that would overlap the read slot of its interface, to keep the bank schedule intact
  assign beat_accept = pix_valid && !port_busy[pix_port];

  // Capture the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_port <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
      beat_port <= pix_port;
      stat_error <= pix_valid && port_busy[pix_port];
    end
  end

  always_ff @(posedge clk) begin
    beat_pixel <= pix_data;
    beat_column <= pix_col[8:3];
    beat_row <= pix_row;
  end

  // Track columns in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_port <= '0;
      stat_busy <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], beat_valid};
      stage_port <= {stage_port[LAST_STAGE-1:1], beat_port};
      stat_busy <= beat_accept || beat_valid || (|stage_valid);
    end
  end

  // Register the configuration, first used ten edges after a beat
  always_ff @(posedge gated_clk) begin
    dark_frame <= cfg_dark;
    seed_frame <= cfg_seed;
    coefficients <= cfg_coef;
    gain <= cfg_gain;
    offset <= cfg_offset;
    bg_shift <= cfg_bg_shift;
    noise_shift <= cfg_noise_shift;
  end

  // Derive row fields and carry the column context
  always_ff @(posedge gated_clk) begin
    stage_pixel[1] <= beat_pixel;
    stage_column[1] <= beat_column;
    stage_slot[1] <= row_slot(beat_row);
    stage_first_row[1] <= beat_row == 10'd0;
    stage_report_row[1] <= beat_row >= 10'(TAPS + 1);
    stage_peak_row[1] <= beat_row - 10'((TAPS + 1) / 2);
    stage_pixel[9:2] <= stage_pixel[8:1];
    stage_column[LAST_STAGE:2] <= stage_column[LAST_STAGE-1:1];
    stage_slot[13:2] <= stage_slot[12:1];
    stage_first_row[10:2] <= stage_first_row[9:1];
    stage_report_row[13:2] <= stage_report_row[12:1];
    stage_peak_row[LAST_STAGE:2] <= stage_peak_row[LAST_STAGE-1:1];
  end

  // Issue LB0, LB1, ST0 and ST1 reads on edges 1 to 4
  for (genvar j = 0; j < 2; j++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid[j] <= 1'b0;
        read_address[j] <= '0;
      end else if (beat_valid && beat_port == 1'(j)) begin
        read_valid[j] <= 1'b1;
        read_address[j] <= {beat_column, WORD_LB0};
      end else if (read_valid[j] && read_address[j][2:0] != WORD_ST1) begin
        read_address[j][2:0] <= read_address[j][2:0] + 3'd1;
      end else begin
        read_valid[j] <= 1'b0;
      end
    end
  end

  assign rd0_valid = read_valid[0];
  assign rd1_valid = read_valid[1];
  assign rd0_addr = read_address[0];
  assign rd1_addr = read_address[1];

  // Capture read data six edges after each request
  always_ff @(posedge gated_clk) begin
    read_word[0] <= rd0_data;
    read_word[1] <= rd1_data;
  end

  // Pick each arriving word from the interface of its column
  assign lb0_word = stage_port[7] ? read_word[1][29:0] : read_word[0][29:0];
  assign lb1_word = stage_port[8] ? read_word[1][29:0] : read_word[0][29:0];
  assign st0_word = stage_port[9] ? read_word[1] : read_word[0];
  assign st1_word = stage_port[10] ? read_word[1] : read_word[0];

  // Process the column
  lpe_lane_line_buffer #(
    .TAPS(TAPS)
  ) u_line_buffer (
    .clk(gated_clk),
    .lb0_word(lb0_word),
    .lb1_word(lb1_word),
    .slot_s8(stage_slot[8]),
    .slot_s10(stage_slot[10]),
    .sample_s10(sample_s10),
    .taps_s9(taps_s9),
    .window_s10(window_s10),
    .lb_word_s13(lb_word_s13)
  );

  lpe_lane_background u_background (
    .clk(gated_clk),
    .dark_frame(dark_frame),
    .seed_frame(seed_frame),
    .bg_shift(bg_shift),
    .noise_shift(noise_shift),
    .pixel_s9(stage_pixel[9]),
    .stored_background(st0_word[13:0]),
    .stored_noise(st0_word[20:14]),
    .first_row_s10(stage_first_row[10]),
    .sample_s10(sample_s10),
    .noise_s10(noise_s10),
    .background_s14(background_s14),
    .noise_s14(noise_s14)
  );

  lpe_lane_filter #(
    .TAPS(TAPS)
  ) u_filter (
    .clk(gated_clk),
    .coefficients(coefficients),
    .taps_s9(taps_s9),
    .sample_s10(sample_s10),
    .filtered_s13(filtered_s13)
  );

  lpe_lane_tracker u_tracker (
    .clk(gated_clk),
    .dark_frame(dark_frame),
    .gain(gain),
    .offset(offset),
    .stored_rising(st0_word[31]),
    .stored_filtered(st0_word[30:21]),
    .stored_keys(st1_word),
    .noise_s10(noise_s10),
    .first_row_s9(stage_first_row[9]),
    .first_row_s10(stage_first_row[10]),
    .report_row_s13(stage_report_row[13]),
    .filtered_s13(filtered_s13),
    .rising_s14(rising_s14),
    .keys_s15(keys_s15),
    .insert_s16(insert_s16),
    .slot_s16(slot_s16)
  );

  lpe_lane_centroid u_centroid (
    .clk(gated_clk),
    .window_s10(window_s10),
    .sum_s16(sum_s16),
    .moment_s16(moment_s16)
  );

  always_ff @(posedge gated_clk) begin
    filtered_s14 <= filtered_s13;
  end

  // Assemble the write-back words
  assign lb_address = {stage_column[13], (stage_slot[13] >= 3'd3) ? WORD_LB1 : WORD_LB0};
  assign lb_data = {2'b00, lb_word_s13};
  assign st0_address = {stage_column[14], WORD_ST0};
  assign st0_data = {rising_s14, filtered_s14, noise_s14, background_s14};
  assign st1_address = {stage_column[15], WORD_ST1};
  assign record_address = {stage_column[LAST_STAGE], WORD_REC0 | {1'b0, slot_s16}};
  assign record_data = {stage_peak_row[LAST_STAGE], sum_s16, moment_s16};

  // Issue the LB, ST0, ST1 and REC writes on edges 14 to 17. The slot keeps a fixed offset from the beat,
  // so slots of one interface never overlap, as its beats are at least four edges apart.
  for (genvar j = 0; j < 2; j++) begin : g_write
    assign lb_turn[j] = stage_valid[13] && stage_port[13] == 1'(j);
    assign st0_turn[j] = stage_valid[14] && stage_port[14] == 1'(j);
    assign st1_turn[j] = stage_valid[15] && stage_port[15] == 1'(j);
    assign record_turn[j] = stage_valid[16] && stage_port[16] == 1'(j);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid[j] <= 1'b0;
        write_address[j] <= '0;
      end else begin
        write_valid[j] <= lb_turn[j] || st0_turn[j] || st1_turn[j] || (record_turn[j] && insert_s16);
        write_address[j] <= ({9{lb_turn[j]}} & lb_address)
                          | ({9{st0_turn[j]}} & st0_address)
                          | ({9{st1_turn[j]}} & st1_address)
                          | ({9{record_turn[j]}} & record_address);
      end
    end

    always_ff @(posedge gated_clk) begin
      write_data[j] <= ({32{lb_turn[j]}} & lb_data)
                     | ({32{st0_turn[j]}} & st0_data)
                     | ({32{st1_turn[j]}} & keys_s15)
                     | ({32{record_turn[j]}} & record_data);
    end

    // Check that write turns of one interface never coincide
    // Skip the check while rst_n is low. A reset that is already low at the start gives no falling
    // edge, so the turn registers keep their arbitrary start values until the first clock edge.
    always @(posedge clk) begin
      if (rst_n) begin
        if (lb_turn[j]) begin
          assert (!(st0_turn[j] || st1_turn[j] || record_turn[j]));
        end
        if (st0_turn[j]) begin
          assert (!(st1_turn[j] || record_turn[j]));
        end
        if (st1_turn[j]) begin
          assert (!record_turn[j]);
        end
      end
    end
  end

  assign wr0_valid = write_valid[0];
  assign wr1_valid = write_valid[1];
  assign wr0_addr = write_address[0];
  assign wr1_addr = write_address[1];
  assign wr0_data = write_data[0];
  assign wr1_data = write_data[1];

  // Check that no beat meets a busy read slot
  always @(posedge clk) begin
    if (pix_valid) begin
      assert (!port_busy[pix_port]);
    end
  end

endmodule
