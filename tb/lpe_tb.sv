// Karaj-LPE top-level testbench

`timescale 1ns/1ps

module lpe_tb;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [19:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  // Single-slave bus
  assign hready = hreadyout;

  lpe_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .pix_eof   (pix_eof),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_last  (res_last),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Run options
  string       test_name = "";
  int unsigned seed = 1;
  real         clk_period = 12.5;
  real         hclk_period = 20.0;
  real         hclk_start = 3.7;
  real         watchdog_us = 2000.0;

  // Case replayed after resets
  localparam string CHECK_CASE = "sort";

  // Bench state
  longint      clk_cycle = 0;
  bit          checks_armed = 1'b0;
  bit          failed = 1'b0;
  int          core_release_cycles = 0;
  int          ahb_release_cycles = 0;
  realtime     hresetn_fell = 0.0;
  int unsigned random_state = 32'h2545_F491;
  int          taps = 0;

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (!failed)
      $display("[%t] BENCH FAIL %s: %s", $realtime, test_name, text);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_next() % limit;
  endfunction

  `include "lpe_tb_ahb.svh"
  `include "lpe_tb_results.svh"
  `include "lpe_tb_player.svh"

  // Cycle and reset tracking
  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_release_cycles <= 0;
    else if (core_release_cycles < 1000)
      core_release_cycles <= core_release_cycles + 1;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      ahb_release_cycles <= 0;
    else if (ahb_release_cycles < 1000)
      ahb_release_cycles <= ahb_release_cycles + 1;

  // Forget the held read data, which hresetn leaves undefined
  always @(negedge hresetn) begin
    hresetn_fell = $realtime;
    hrdata_known = 1'b0;
  end

  // AHB side rules
  always @(negedge hclk) begin
    if (checks_armed) begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail("hreadyout, hresp or irq is unknown");
      if (!hresetn && $realtime > hresetn_fell && (!hreadyout || hresp))
        fail($sformatf("hreadyout %0d, hresp %0d while hresetn is asserted", hreadyout, hresp));
    end
  end

  // Clocks
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_start);
        forever begin
          #(hclk_period / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  endtask

  // Resets
  task automatic core_reset_pulse(realtime length);
    rst_n = 1'b0;
    flush_results();
    note($sformatf("rst_n asserted for %0.1f ns", length));
    #(length);
    rst_n = 1'b1;
    note("rst_n released");
  endtask

  task automatic ahb_reset_pulse(realtime length);
    hresetn = 1'b0;
    note($sformatf("hresetn asserted for %0.1f ns", length));
    #(length);
    hresetn = 1'b1;
    note("hresetn released");
  endtask

  // Assert both resets together. Order 0 releases them together, 1 releases rst_n first and 2 releases hresetn first.
  task automatic both_resets(realtime length, int order, realtime spacing);
    rst_n = 1'b0;
    hresetn = 1'b0;
    flush_results();
    note($sformatf("rst_n and hresetn asserted for %0.1f ns, release order %0d", length, order));
    #(length);
    case (order)
      1: begin
        rst_n = 1'b1;
        #(spacing);
        hresetn = 1'b1;
      end
      2: begin
        hresetn = 1'b1;
        #(spacing);
        rst_n = 1'b1;
      end
      default: begin
        rst_n = 1'b1;
        hresetn = 1'b1;
      end
    endcase
    note("resets released");
  endtask

  // Wait until just after a rising edge of both clocks. A reset released there leaves a whole first cycle
  // in each domain, which the bench drives from its falling edge.
  task automatic wait_release_point();
    realtime hclk_edge;
    forever begin
      @(posedge hclk);
      hclk_edge = $realtime;
      @(posedge clk);
      if ($realtime - hclk_edge < 8.0)
        break;
    end
    #0.5;
  endtask

  // Register values
  function automatic logic [31:0] coef_reset(int index);
    case (taps)
      3: return index == 0 ? 32'h0004_0804 : 32'h0;
      5: return index == 0 ? 32'h0406_0401 : 32'h0000_0001;
      default: return index == 0 ? 32'h0403_0201 : 32'h0001_0203;
    endcase
  endfunction

  function automatic logic [31:0] coef_mask(int index);
    case (taps)
      3: return index == 0 ? 32'h003F_3F3F : 32'h0;
      5: return index == 0 ? 32'h3F3F_3F3F : 32'h0000_003F;
      default: return index == 0 ? 32'h3F3F_3F3F : 32'h003F_3F3F;
    endcase
  endfunction

  function automatic logic [31:0] window_value(int start, int width, bit mirror);
    return {mirror, 5'd0, 10'(width), 6'd0, 10'(start)};
  endfunction

  task automatic read_id();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    taps = id[3:0];
    if (!(taps inside {3, 5, 7}) || id != 32'h4C50_4510 + taps)
      fail($sformatf("ID reads 0x%08h, expected 0x4C504510 plus TAPS of 3, 5 or 7", id));
    note($sformatf("ID 0x%08h, TAPS %0d", id, taps));
  endtask

  // Check reset values
  task automatic check_reset_values(string what, bit frame_count);
    logic [11:0] addresses [13];
    logic [31:0] values [13];
    logic [31:0] coef0;
    logic [31:0] coef1;

    // Take the function results first, because Verilator reads them as zero inside an assignment pattern.
    coef0 = coef_reset(0);
    coef1 = coef_reset(1);
    addresses = '{REG_ID, REG_CTRL, REG_WINDOW, REG_THRESH, REG_AVG, REG_COEF0, REG_COEF1, REG_IRQ_STATUS,
                  REG_IRQ_ENABLE, REG_HOST_ADDR, REG_HOST_WDATA, REG_HOST_CMD, REG_HOST_RDATA};
    values = '{32'h4C50_4510 + taps, 32'h0, 32'h0200_0000, 32'h0040_0010, 32'h33, coef0, coef1, 32'h0,
               32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    ahb_requests.delete();
    foreach (addresses[index])
      ahb_requests.push_back(ahb_request(1'b0, addresses[index]));
    ahb_run();
    foreach (addresses[index])
      if (ahb_rdata[index] !== values[index])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, its reset value is 0x%08h",
                       what, addresses[index], ahb_rdata[index], values[index]));
    if (frame_count)
      ahb_check(REG_FRAME_COUNT, '1, 32'h0, what);
  endtask

  // Restore reset values
  task automatic restore_registers();
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_CTRL, 32'h0));
    ahb_requests.push_back(ahb_request(1'b1, REG_WINDOW, 32'h0200_0000));
    ahb_requests.push_back(ahb_request(1'b1, REG_THRESH, 32'h0040_0010));
    ahb_requests.push_back(ahb_request(1'b1, REG_AVG, 32'h33));
    ahb_requests.push_back(ahb_request(1'b1, REG_COEF0, coef_reset(0)));
    ahb_requests.push_back(ahb_request(1'b1, REG_COEF1, coef_reset(1)));
    ahb_requests.push_back(ahb_request(1'b1, REG_IRQ_ENABLE, 32'h0));
    ahb_requests.push_back(ahb_request(1'b1, REG_IRQ_STATUS, 32'hFF));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_ADDR, 32'h0));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_WDATA, 32'h0));
    ahb_run();
  endtask

  // Configure and wait
  task automatic configure(logic [31:0] window, logic [31:0] ctrl);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_WINDOW, window));
    ahb_requests.push_back(ahb_request(1'b1, REG_CTRL, ctrl));
    ahb_run();
    wait_configured(ctrl);
  endtask

  // Wait before polling, because STATUS lags the core by the handshake.
  task automatic wait_configured(logic [31:0] ctrl);
    hclk_cycles(12);
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED,
                  ctrl[0] ? STATUS_CORE_READY : STATUS_CORE_READY | STATUS_HALTED, 20000, "configuration");
  endtask

  // Bench frames
  function automatic logic [9:0] pixel_value(int row, int line_row, bit line);
    int value;
    int distance;
    value = random_below(24);
    distance = row > line_row ? row - line_row : line_row - row;
    if (line && distance == 0)
      value += 700;
    else if (line && distance == 1)
      value += 400;
    else if (line && distance == 2)
      value += 120;
    return 10'(value);
  endfunction

  // Send a bench frame
  task automatic send_frame_body(int width, int rows, bit line);
    int line_row;
    logic [9:0] even;
    logic [9:0] odd;
    bit last_pair;
    line_row = 6 + random_below(rows > 12 ? rows - 11 : 1);
    for (int row = 0; row < rows; row++)
      for (int pair = 0; pair < width / 2; pair++) begin
        even = pixel_value(row, line_row, line);
        odd = pixel_value(row, line_row, line);
        last_pair = pair == width / 2 - 1;
        drive_pair({odd, even}, row == 0 && pair == 0, last_pair, row == rows - 1 && last_pair);
      end
    pixels_quiet();
    if (line)
      note($sformatf("bench frame sent: %0d rows of %0d pixels with a line", rows, width));
    else
      note($sformatf("bench frame sent: %0d rows of %0d pixels", rows, width));
  endtask

  int frame_width = 0;
  int frame_rows = 0;
  bit frame_line = 1'b0;
  bit frame_pending = 1'b0;

  // Run the frame sender in its own process, as for the AHB engine.
  initial begin : frame_sender
    forever begin
      wait (frame_pending);
      send_frame_body(frame_width, frame_rows, frame_line);
      frame_pending = 1'b0;
    end
  end

  task automatic send_frame(int width, int rows, bit line);
    frame_width = width;
    frame_rows = rows;
    frame_line = line;
    frame_pending = 1'b1;
    wait (!frame_pending);
  endtask

  // Expect a bench frame's profile. Its records are not predicted, so only their number and the trailer are checked.
  task automatic expect_frame(int width, int rows, logic [5:0] flags, bit records);
    logic [31:0] count;
    ahb_read(REG_FRAME_COUNT, count);
    if (records)
      repeat (2 * width)
        expect_beat(1'b0, '0, '0);
    expect_beat(1'b1, trailer(16'(count + 1), flags, 11'(rows)));
  endtask

  // Trailer flags above the frame count
  localparam logic [5:0] FLAG_WINDOW_ERROR = 6'b000010;
  localparam logic [5:0] FLAG_EARLY_START  = 6'b001000;
  localparam logic [5:0] FLAG_DARK         = 6'b010000;

  // Replay the check case. Its frame counts are moved by FRAME_COUNT, which only rst_n clears.
  task automatic replay_check(string why);
    logic [31:0] count;
    note(why);
    restore_registers();
    ahb_read(REG_FRAME_COUNT, count);
    case_count_offset = count[15:0];
    case_force_seed = 1'b1;
    play_case(CHECK_CASE);
    case_count_offset = '0;
    case_force_seed = 1'b0;
  endtask

  task automatic read_width(output int width);
    logic [31:0] window;
    ahb_read(REG_WINDOW, window);
    width = window[25:16];
  endtask

  `include "lpe_tb_tests.svh"

  // Main sequence
  initial begin : main
    $timeformat(-6, 3, " us", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("cases=%s", case_folder));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    hclk_start = 3.1 + (seed % 97) * 0.173;
    // Drift hclk in reset runs
    if (test_name == "reset_core" || test_name == "reset_ahb" || test_name == "reset_both")
      hclk_period = 20.011;
    if (test_name == "window_error")
      watchdog_us = 3000.0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns from %0.3f ns",
                   test_name, seed, clk_period, hclk_period, hclk_start));
    start_clocks();

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
      end
    join_none

    // Apply power-on reset
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    checks_armed = 1'b1;
    #(test_name == "reset_both" ? 39.0 : 99.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    note("power-on reset released");
    hclk_cycles(4);
    read_id();

    case (test_name)
      "workload":     test_workload();
      "window":       test_window();
      "overrun":      test_overrun();
      "window_error": test_window_error();
      "sort":         play_case("sort");
      "dark_early":   test_dark_early();
      "ahb":          test_ahb();
      "host":         test_host();
      "reset_core":   test_reset_core();
      "reset_ahb":    test_reset_ahb();
      "reset_both":   test_reset_both();
      "stalls":       test_stalls();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    note($sformatf("%0d profiles and %0d beats checked, %0d profiles cut by overrun",
                   profiles_received, beats_accepted, profiles_cut));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
