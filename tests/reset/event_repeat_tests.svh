// Event repeat tests

  localparam int REPEAT_PHASES = 8;
  localparam int REPEAT_GAP = 48;
  localparam int REPEAT_WAIT = 20;
  localparam logic [5:0] FLAG_ROW_ERROR = 6'b000100;
  localparam logic [31:0] IRQ_ROW_ERROR = 32'h04;

  // Count status words sent
  int status_words = 0;

  always @(posedge clk) begin
    if (dut.u_cdc_status.launch)
      status_words++;
  end

  // Send one-pair frames, each closed by row_error
  task automatic send_short_frames(int frames);
    repeat (frames) begin
      drive_pair({pixel_value(0, 1), pixel_value(0, 0)}, 1'b1, 1'b1, 1'b1);
      drive_idle(REPEAT_GAP);
    end
  endtask

  function automatic string hex_text(logic [31:0] value);
    return $sformatf("0x%02h", value[7:0]);
  endfunction

  // Take trailers at consecutive clk edges, then hold one
  task automatic repeat_trial(int burst, int phase, output string row);
    bit ready;
    bit idle;
    bit flawed;
    longint accept_ps;
    logic [31:0] count_before;
    logic [31:0] count_queued;
    logic [31:0] count_after;
    logic [31:0] irq_value;
    logic [31:0] after_burst;
    logic [31:0] after_clear;
    logic [31:0] after_frame;
    int words;
    int waited;
    int faults_before;

    faults_before = faults;
    restart();
    configure(window_value(0, 64, 0), CTRL_ENABLE, ready);
    if (!ready)
      fail("the core did not take the configuration");
    res_ready = 1'b0;
    ahb_read(REG_FRAME_COUNT, count_before);
    clear_records();

    // Queue the trailers with res_ready low
    send_short_frames(burst);
    wait_register(REG_STATUS, STATUS_FRAME_ACTIVE | STATUS_READOUT_ACTIVE, 32'h0, 400, "trailers queued", idle);
    if (!idle)
      fail($sformatf("the %0d one-pair frames did not end and queue their trailers", burst));
    ahb_read(REG_FRAME_COUNT, count_queued);
    if (count_queued !== count_before + 32'(burst))
      fail($sformatf("FRAME_COUNT went from %0d to %0d for %0d one-pair frames", count_before, count_queued, burst));
    if (trailers.size() != 0)
      fail("a trailer moved while res_ready was low");

    // Clear the row_error events
    ahb_read(REG_IRQ_STATUS, irq_value);
    if (irq_value !== IRQ_ROW_ERROR)
      flaw($sformatf("IRQ_STATUS reads 0x%08h after %0d queued row_error trailers, expected 0x04", irq_value, burst));
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_read(REG_IRQ_STATUS, irq_value);
    if (irq_value !== 32'h0)
      fail($sformatf("IRQ_STATUS reads 0x%08h right after writing 0xFF", irq_value));

    // Take the trailers from the phase's clk edge on
    // In zero delay only the order of edges matters, so the eight clk edges of the 100 ns pattern give
    // every ordering of the first acceptance against hclk.
    accept_ps = next_on_grid(CLK_RISE_PS + longint'(phase) * CLK_PERIOD_PS, now_ps() + 100000);
    wait_until_ps(accept_ps - CLK_HALF_PS);
    words = status_words;
    res_ready = 1'b1;
    waited = 0;
    while (trailers.size() < burst && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (trailers.size() != burst)
      fail($sformatf("%0d of %0d trailers accepted within 100 clk cycles", trailers.size(), burst));
    if (trailer_ps[0] != accept_ps)
      fail($sformatf("the first trailer was accepted at %0d ps, planned for %0d ps", trailer_ps[0], accept_ps));
    for (int index = 1; index < burst; index++)
      if (trailer_ps[index] - trailer_ps[index - 1] != CLK_PERIOD_PS)
        fail($sformatf("trailers %0d and %0d were not accepted at consecutive clk edges", index, index + 1));
    foreach (trailers[index])
      if (trailers[index] !== trailer_value(count_before + index + 1, FLAG_ROW_ERROR, 1) || trailer_beats[index] != 0)
        flaw($sformatf("one-pair frame %0d: trailer 0x%016h after %0d beats", index + 1, trailers[index],
                       trailer_beats[index]));

    // Read profile_done, clear it and read again
    repeat (REPEAT_WAIT) @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, after_burst);
    words = status_words - words;
    if (after_burst !== IRQ_PROFILE_DONE)
      flaw($sformatf("%0d trailers from clk edge %0d: IRQ_STATUS reads 0x%08h %0d hclk cycles later, expected 0x01",
                     burst, phase, after_burst, REPEAT_WAIT));
    ahb_write(REG_IRQ_STATUS, IRQ_PROFILE_DONE);
    repeat (REPEAT_WAIT) @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, after_clear);
    if (after_clear !== 32'h0)
      flaw($sformatf("%0d trailers from clk edge %0d: IRQ_STATUS reads 0x%08h %0d hclk cycles after clearing profile_done",
                     burst, phase, after_clear, REPEAT_WAIT));

    // Queue one more trailer and hold it
    res_ready = 1'b0;
    drive_pair({pixel_value(0, 1), pixel_value(0, 0)}, 1'b1, 1'b1, 1'b1);
    drive_idle(1);
    waited = 0;
    while (!(res_valid === 1'b1 && res_last === 1'b1) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!(res_valid === 1'b1 && res_last === 1'b1))
      fail("the trailer of the next frame did not reach the result port within 400 clk cycles");
    repeat (REPEAT_WAIT) @(posedge hclk);
    ahb_read(REG_IRQ_STATUS, after_frame);
    ahb_read(REG_FRAME_COUNT, count_after);
    if (count_after !== count_queued + 32'h1)
      flaw($sformatf("FRAME_COUNT reads %0d after the next frame, %0d before it", count_after, count_queued));
    if (trailers.size() != burst)
      flaw("the held trailer was accepted with res_ready low");
    if (after_frame !== IRQ_ROW_ERROR)
      flaw($sformatf("%0d trailers from clk edge %0d: IRQ_STATUS reads 0x%08h after the next frame's trailer is queued, expected 0x04 (row_error only)",
                     burst, phase, after_frame));

    flawed = faults != faults_before;
    row = $sformatf("  %8d  %4d  %8.2f ns  %12d  %14s  %11s  %16s  %11s  %s", burst, phase,
                    offset_ns(accept_ps, HCLK_RISE_PS, HCLK_PERIOD_PS), words, hex_text(after_burst),
                    hex_text(after_clear), hex_text(after_frame), $sformatf("+%0d", count_after - count_queued),
                    choose(flawed, "FAIL", "pass"));
    note($sformatf("  %0d trailers from clk edge %0d: IRQ_STATUS %s, then %s after the clear, %s after the next frame, %s",
                   burst, phase, hex_text(after_burst), hex_text(after_clear), hex_text(after_frame),
                   choose(flawed, "FAIL", "pass")));
  endtask

  task automatic test_event_repeat();
    string rows[$];
    string row;

    note($sformatf("event_repeat: 2 to 4 row_error trailers accepted at consecutive clk edges from each of the %0d clk edges of the 100 ns pattern",
                   REPEAT_PHASES));
    // Sweep the burst length and the first edge
    for (int burst = 2; burst <= 4; burst++)
      for (int phase = 0; phase < REPEAT_PHASES; phase++) begin
        repeat_trial(burst, phase, row);
        rows.push_back(row);
      end

    // Print the table
    $display("event_repeat table, trailers accepted at consecutive clk edges from clk edge A of the pattern, IRQ_STATUS read %0d hclk cycles after the last, after clearing profile_done, and after the next frame's trailer is queued and held:",
             REPEAT_WAIT);
    $display("  trailers  edge  A after hclk  status words  after trailers  after clear  after next frame  FRAME_COUNT  verdict");
    foreach (rows[index])
      $display("%s", rows[index]);
    $display("  expected  %4s  %11s  %12s  %14s  %11s  %16s  %11s", "", "", "", "0x01", "0x00", "0x04", "+1");
  endtask
