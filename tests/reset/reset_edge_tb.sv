// Reset edge testbench

`timescale 1ps/1ps

module reset_edge_tb;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [19:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b1;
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
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  lpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clock plan
  // Both clocks repeat their phase relation every 100 ns, so a step placed on that grid meets the same
  // relation every time and only the reset edge moves.
  localparam longint CLK_HALF_PS = 6250;
  localparam longint HCLK_HALF_PS = 10000;
  localparam longint HCLK_START_PS = 3700;
  localparam longint GRID_PS = 100000;
  localparam longint CLK_RISE_PS = CLK_HALF_PS;
  localparam longint HCLK_RISE_PS = HCLK_START_PS + HCLK_HALF_PS;
  localparam longint CLK_PERIOD_PS = 2 * CLK_HALF_PS;
  localparam longint HCLK_PERIOD_PS = 2 * HCLK_HALF_PS;

  // Run options
  string  test_name = "";
  real    period_ns = 12.5;
  real    hold_ns = 40.0;
  longint hold_ps = 40000;
  int     step_ps = 100;
  int     first_step = 0;
  int     last_step = 0;
  bit     steps_given = 1'b0;
  bit     early_read = 1'b0;
  int     settle_cycles = 0;
  real    watchdog_ms = 200.0;

  // Bench state
  bit     failed = 1'b0;
  bit     checks_armed = 1'b0;
  int     faults = 0;
  string  fault_first = "";

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // Stop at once on a broken bench or a hang
  function automatic void fail(string text);
    if (!failed)
      $display("[%t] BENCH FAIL %s: %s", $realtime, test_name, text);
    failed = 1'b1;
    $finish;
  endfunction

  // Count a design fault and go on
  function automatic void flaw(string text);
    faults++;
    if (faults == 1)
      fault_first = text;
    if (faults <= 40)
      $display("[%t]   fault: %s", $realtime, text);
  endfunction

  function automatic longint now_ps();
    return $time;
  endfunction

  task automatic wait_until_ps(longint moment);
    longint now;
    now = now_ps();
    if (moment < now)
      fail($sformatf("bench schedule missed %0d ps at %0d ps", moment, now));
    if (moment > now)
      #(moment - now);
  endtask

  // Next grid point of a phase
  function automatic longint next_on_grid(longint phase, longint earliest);
    longint periods;
    periods = (earliest - phase + GRID_PS - 1) / GRID_PS;
    return phase + periods * GRID_PS;
  endfunction

  `include "reset_edge_bus.svh"

  // Clocks
  initial begin : clocks
    fork
      forever begin
        #(CLK_HALF_PS);
        clk = ~clk;
      end
      begin
        #(HCLK_START_PS);
        forever begin
          #(HCLK_HALF_PS);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // Reset pulses at a set time
  bit     pulse_busy = 1'b0;
  longint pulse_rise_ps = 0;

  task automatic pulse_at(bit ahb_side, longint fall_ps, longint length_ps);
    pulse_busy = 1'b1;
    fork
      begin
        wait_until_ps(fall_ps);
        if (ahb_side)
          hresetn = 1'b0;
        else
          rst_n = 1'b0;
        #(length_ps);
        if (ahb_side)
          hresetn = 1'b1;
        else
          rst_n = 1'b1;
        pulse_rise_ps = now_ps();
        pulse_busy = 1'b0;
      end
    join_none
  endtask

  // Both resets, then a settled start
  task automatic restart();
    rst_n = 1'b0;
    hresetn = 1'b0;
    res_ready = 1'b1;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
    #100000;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    clear_records();
  endtask

  `include "reset_edge_tests.svh"
  `include "register_lag_tests.svh"
  `include "event_repeat_tests.svh"

  // Main sequence
  initial begin : main
    $timeformat(-6, 3, " us", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hold_ns=%f", hold_ns));
    if ($value$plusargs("first=%d", first_step))
      steps_given = 1'b1;
    if ($value$plusargs("last=%d", last_step))
      steps_given = 1'b1;
    early_read = $test$plusargs("early_read");
    void'($value$plusargs("settle=%d", settle_cycles));
    if (period_ns != 12.5)
      fail($sformatf("the step grid is built for a 12.5 ns clk, not %0.3f ns", period_ns));
    if (hold_ns < 40.0)
      fail($sformatf("a reset of %0.1f ns is shorter than the 40 ns minimum", hold_ns));
    hold_ps = longint'(hold_ns * 1000.0);
    note($sformatf("test %s, clk 12.5 ns, hclk 20 ns from %0.1f ns, resets held %0.1f ns, steps of %0d ps",
                   test_name, real'(HCLK_START_PS) / 1000.0, hold_ns, step_ps));

    fork
      begin
        #(longint'(watchdog_ms * 1.0e9));
        fail($sformatf("watchdog: no verdict after %0.0f ms", watchdog_ms));
      end
    join_none

    #1000;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1000;
    checks_armed = 1'b1;
    #98000;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    read_id();

    if (test_name == "events_through_hresetn")
      test_events_through_hresetn();
    else if (test_name == "sof_edge_sweep")
      test_sof_edge_sweep();
    else if (test_name == "host_cmd_edge_sweep")
      test_host_cmd_edge_sweep();
    else if (test_name == "host_write_through_hresetn")
      test_host_write_through_hresetn();
    else if (test_name == "register_lag")
      test_register_lag();
    else if (test_name == "host_cmd_after_reset")
      test_host_cmd_after_reset();
    else if (test_name == "host_cmd_completion_after_reset")
      test_host_cmd_completion_after_reset();
    else if (test_name == "event_repeat")
      test_event_repeat();
    else
      fail($sformatf("unknown test '%s'", test_name));

    if (faults != 0) begin
      $display("reset_edge: %s FAIL, %0d faults, first: %s", test_name, faults, fault_first);
      $display("BENCH FAIL %s: %s", test_name, fault_first);
    end else begin
      $display("reset_edge: %s PASS", test_name);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
