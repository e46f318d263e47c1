// Testbench runs

  task automatic test_workload();
    longint pixels;
    longint cycles;
    int frames;
    play_case("workload");

    // Report the figures
    frames = frame_pixels.size() < profiles_received ? frame_pixels.size() : profiles_received;
    pixels = 0;
    cycles = 0;
    for (int index = 0; index < frames; index++) begin
      pixels += frame_pixels[index];
      cycles += frame_cycles[index];
    end
    if (frames == 0 || cycles == 0)
      fail("the workload produced no matched frame to measure");
    if (drain_worst < 0)
      fail("the workload marks no last pixel pair, so the drain was not measured");
    note($sformatf("%0d frames, %0d pixels in %0d row cycles, worst drain %0d cycles", frames, pixels, cycles, drain_worst));
    $display("FIGURE pixels_per_cycle %0.4f", real'(pixels) / real'(cycles));
    $display("FIGURE drain_cycles %0d", drain_worst);
  endtask

  // Start each frame at a later point of the previous frame's readout
  task automatic overrun_sweep();
    logic [31:0] count;
    int cut_before;
    configure(window_value(64, 64, 1), CTRL_ENABLE);
    ahb_read(REG_FRAME_COUNT, count);
    cut_before = profiles_cut;
    for (int gap = 40; gap < 232; gap += 4) begin
      count++;
      expect_prefix(16'(count));
      repeat (128)
        expect_beat(1'b0, '0, '0);
      expect_beat(1'b1, trailer(16'(count), 6'd0, 11'd6));
      send_frame(64, 6, 1'b1);
      drive_idle(gap);
    end

    // Let the last profile finish
    count++;
    expect_frame(64, 6, 6'd0, 1'b1);
    send_frame(64, 6, 1'b1);
    wait_drain(4000, "profile after the overrun sweep");
    note($sformatf("overrun sweep: %0d of 48 profiles cut", profiles_cut - cut_before));
  endtask

  // Hold res_ready low over two light frames and into a dark one. Neither light profile fits in the
  // result buffers, so both must be cut, the second one while it still waits behind the first.
  task automatic overrun_queued();
    logic [31:0] count;
    int cut_before;
    configure(window_value(0, 512, 0), CTRL_ENABLE);
    ahb_read(REG_FRAME_COUNT, count);
    cut_before = profiles_cut;
    hold_ready = 1'b1;
    repeat (2) begin
      count++;
      expect_prefix(16'(count), 1'b1);
      repeat (1024)
        expect_beat(1'b0, '0, '0);
      expect_beat(1'b1, trailer(16'(count), 6'd0, 11'd4));
      send_frame(512, 4, 1'b1);
      drive_idle(100);
    end

    // Release res_ready while the dark frame runs
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_DARK);
    wait_configured(CTRL_ENABLE);
    count++;
    expect_beat(1'b1, trailer(16'(count), FLAG_DARK, 11'd4));
    fork
      send_frame(512, 4, 1'b0);
      begin
        clk_wait(300);
        hold_ready = 1'b0;
      end
    join
    wait_drain(8000, "profiles held over three frames");
    if (profiles_cut - cut_before != 2)
      fail($sformatf("%0d of the two held profiles were cut", profiles_cut - cut_before));
  endtask

  // Hold res_ready over six frames. Frames 1 to 3 are each cut by the next one, and frame 3 then waits for room
  // for its trailer. Frame 4 ends behind it and is overrun by frame 5 before its readout begins, so it sends only
  // its trailer. Frame 5 is read whole after the release, because the refused frame 6 cuts nothing.
  // With a padding frame, each chain moves three entries along the four-entry queue of ended frames.
  task automatic overrun_chain(int chain);
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] dropped;
    int started;
    int cut_before;
    configure(window_value(0, 512, 0), CTRL_ENABLE);
    ahb_write(REG_IRQ_STATUS, IRQ_DROPPED);
    ahb_read(REG_FRAME_COUNT, first);
    cut_before = profiles_cut;
    hold_ready = 1'b1;
    for (int frame = 1; frame <= 5; frame++) begin
      send_frame(512, 4, 1'b1);
      drive_idle(100);
    end
    configure(window_value(0, 100, 0), CTRL_ENABLE);
    send_frame(100, 4, 1'b0);
    drive_idle(40);

    // Find how many frames started. Frames find no room once four ended frames wait, and the specification
    // does not say whether a trailer in the result buffer still waits, so frames 5 and 6 may be dropped.
    ahb_read(REG_FRAME_COUNT, count);
    started = int'(16'(count - first));
    hclk_cycles(12);
    ahb_read(REG_IRQ_STATUS, dropped);
    if (started < 4 || (started < 6) != dropped[7])
      fail($sformatf("chain %0d: %0d of 6 frames started, IRQ_STATUS.dropped %0d", chain, started, dropped[7]));
    note($sformatf("overrun chain %0d: %0d of 6 frames started", chain, started));

    // Expect the profiles and release
    count = first;
    for (int frame = 1; frame <= 5 && frame <= started; frame++) begin
      count++;
      if (frame < 4 || (frame == 4 && started > 4))
        expect_prefix(16'(count), 1'b1);
      repeat (1024)
        expect_beat(1'b0, '0, '0);
      expect_beat(1'b1, trailer(16'(count), 6'd0, 11'd4));
    end
    if (started == 6)
      expect_beat(1'b1, trailer(16'(count + 1), FLAG_WINDOW_ERROR, 11'd4));
    hold_ready = 1'b0;
    wait_drain(12000, $sformatf("profiles of overrun chain %0d", chain));
    if (profiles_cut - cut_before != (started > 4 ? 4 : 3))
      fail($sformatf("%0d of the held profiles of chain %0d were cut", profiles_cut - cut_before, chain));

    // Move the next chain by one more entry
    ahb_read(REG_FRAME_COUNT, count);
    expect_beat(1'b1, trailer(16'(count + 1), FLAG_WINDOW_ERROR, 11'd2));
    send_frame(100, 2, 1'b0);
    wait_drain(2000, $sformatf("trailer after overrun chain %0d", chain));
  endtask

  task automatic test_overrun();
    case_cut_prefix = 1'b1;
    play_case("overrun");
    if (profiles_cut == 0)
      fail("no profile was cut short by the next frame");
    note("frames starting at every point of a readout");
    overrun_sweep();
    note("profiles held over three frames");
    overrun_queued();
    for (int chain = 0; chain < 4; chain++) begin
      note($sformatf("profiles queued behind a held trailer, chain %0d", chain));
      overrun_chain(chain);
    end
  endtask

  // A window written just before pix_sof applies to that frame or to the next, never in part.
  task automatic window_commit_race();
    int width;
    int other;
    int took_old;
    int took_new;
    logic [5:0] flags;
    took_old = 0;
    took_new = 0;
    width = 64;
    configure(window_value(8, width, 0), CTRL_ENABLE | CTRL_DARK);
    for (int step = 0; step < 40; step++) begin
      other = width == 64 ? 128 : 64;
      expect_frame(width, 4, FLAG_DARK, 1'b0);
      expected_beats[expected_beats.size() - 1].mask[TRAILER_ROW_ERROR] = 1'b0;
      fork
        ahb_write(REG_WINDOW, window_value(8, other, step[0]));
        begin
          #(step * 7.3);
          send_frame(width, 4, 1'b0);
        end
      join
      wait_drain(2000, $sformatf("trailer of the frame that met the window write, step %0d", step));
      flags = last_trailer[21:16];
      if (flags[2])
        took_new++;
      else
        took_old++;

      // Check the next frame
      drive_idle(40);
      expect_frame(other, 4, FLAG_DARK, 1'b0);
      send_frame(other, 4, 1'b0);
      wait_drain(2000, $sformatf("trailer of the frame after the window write, step %0d", step));
      drive_idle(40);
      width = other;
    end
    note($sformatf("window writes racing pix_sof: %0d frames took the old window, %0d the new", took_old, took_new));
    if (took_old == 0 || took_new == 0)
      fail("the window writes did not straddle pix_sof, so the race was not exercised");
  endtask

  // Queue the trailers of a refused, a dark and an early frame behind a light profile held by res_ready.
  // The light profile is far larger than any result buffer, so the later frames wait as entries.
  task automatic queued_trailers();
    logic [31:0] count;
    hold_ready = 1'b1;
    configure(window_value(0, 512, 0), CTRL_ENABLE);
    ahb_read(REG_FRAME_COUNT, count);
    count++;
    expect_prefix(16'(count), 1'b1);
    repeat (1024)
      expect_beat(1'b0, '0, '0);
    expect_beat(1'b1, trailer(16'(count), 6'd0, 11'd4));
    send_frame(512, 4, 1'b1);
    drive_idle(100);

    // The later dark frame may count as overrunning this trailer, so its overrun flag is left open.
    configure(window_value(0, 100, 0), CTRL_ENABLE | CTRL_DARK);
    count++;
    expect_beat(1'b1, trailer(16'(count), FLAG_WINDOW_ERROR | FLAG_DARK, 11'd4), ~(64'd1 << TRAILER_OVERRUN));
    send_frame(100, 4, 1'b0);
    drive_idle(40);

    // Cut the light profile with a dark frame, then start a frame too early
    configure(window_value(8, 64, 0), CTRL_ENABLE | CTRL_DARK);
    count++;
    expect_beat(1'b1, trailer(16'(count), FLAG_DARK, 11'd4));
    send_frame(64, 4, 1'b0);
    drive_idle(10);
    count++;
    expect_beat(1'b1, trailer(16'(count), FLAG_EARLY_START | FLAG_DARK, 11'd2));
    send_frame(64, 2, 1'b0);
    drive_idle(40);
    hold_ready = 1'b0;
    wait_drain(4000, "queued trailers");
  endtask

  task automatic test_window_error();
    play_case("window_error");
    both_resets(100.0, 0, 0.0);
    hclk_cycles(4);
    play_case("rows");
    note("window writes racing pix_sof");
    window_commit_race();
    note("trailers queued behind a held res_ready");
    queued_trailers();
  endtask

  task automatic test_window();
    int cut_before;
    play_case("window");
    both_resets(100.0, 0, 0.0);
    hclk_cycles(4);
    cut_before = profiles_cut;
    play_case("cut");
    if (profiles_cut == cut_before)
      fail("no profile of the cut case was cut short");
  endtask

  task automatic test_dark_early();
    play_case("dark");
    both_resets(100.0, 0, 0.0);
    hclk_cycles(4);
    play_case("early");
    both_resets(100.0, 0, 0.0);
    hclk_cycles(4);
    play_case("config");
  endtask

  task automatic test_stalls();
    int width;
    int polls;
    logic [31:0] window;
    logic [31:0] status;
    logic [31:0] data;

    random_ready = 1'b1;
    case_wait_before_sof = 1'b1;
    play_case("sort");

    note("halting during a readout under back-pressure");
    ahb_read(REG_WINDOW, window);
    read_width(width);
    configure(window, CTRL_ENABLE);
    expect_frame(width, 12, 6'd0, 1'b1);
    send_frame(width, 12, 1'b1);
    wait_register(REG_STATUS, STATUS_READOUT_ACTIVE, STATUS_READOUT_ACTIVE, 2000, "readout_active");
    ahb_write(REG_CTRL, 32'h0);

    // Poll until halted, which must never show together with an active frame or readout
    polls = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      polls++;
      if ((status & STATUS_HALTED) && (status & (STATUS_FRAME_ACTIVE | STATUS_READOUT_ACTIVE)))
        fail($sformatf("STATUS 0x%08h shows halted with a frame or readout active", status));
      if (status & STATUS_HALTED)
        break;
      if (polls > 2000)
        fail("the core did not halt after its readout");
    end
    host_access(1'b0, 0, 'h1C3, '0, data);
    wait_drain(4000, "profile of the frame before halting");
    random_ready = 1'b0;
  endtask

  // Check read-write registers
  task automatic check_read_write();
    logic [11:0] addresses [9];
    logic [31:0] masks [9];
    logic [31:0] patterns [4];
    logic [31:0] coef0;
    logic [31:0] coef1;
    coef0 = coef_mask(0);
    coef1 = coef_mask(1);
    addresses = '{REG_CTRL, REG_WINDOW, REG_THRESH, REG_AVG, REG_COEF0, REG_COEF1, REG_IRQ_ENABLE,
                  REG_HOST_ADDR, REG_HOST_WDATA};
    masks = '{32'h7, 32'h83FF_03FF, 32'h00FF_03FF, 32'h77, coef0, coef1, 32'hFF, 32'hFFF, 32'hFFFF_FFFF};
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[step]) begin
      ahb_requests.delete();
      foreach (addresses[index])
        ahb_requests.push_back(ahb_request(1'b1, addresses[index], patterns[step] ^ (32'h0101_0101 * index)));
      foreach (addresses[index])
        ahb_requests.push_back(ahb_request(1'b0, addresses[index]));
      ahb_run();
      foreach (addresses[index])
        if (ahb_rdata[9 + index] !== ((patterns[step] ^ (32'h0101_0101 * index)) & masks[index]))
          fail($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h, expected 0x%08h", addresses[index],
                         ahb_rdata[9 + index], patterns[step] ^ (32'h0101_0101 * index),
                         (patterns[step] ^ (32'h0101_0101 * index)) & masks[index]));
    end
  endtask

  task automatic test_ahb();
    ahb_request_t request;
    logic [11:0] unmapped [12];

    note("reset values");
    check_reset_values("after reset", 1'b1);
    ahb_check(REG_STATUS, STATUS_HOST_BUSY | STATUS_HOST_REFUSED | STATUS_FRAME_ACTIVE | STATUS_READOUT_ACTIVE, 32'h0,
              "STATUS after reset");

    note("read-write registers");
    check_read_write();
    restore_registers();

    note("read-only registers ignore writes");
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_ID, 32'hFFFF_FFFF));
    ahb_requests.push_back(ahb_request(1'b1, REG_FRAME_COUNT, 32'hFFFF_FFFF));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_RDATA, 32'hFFFF_FFFF));
    ahb_requests.push_back(ahb_request(1'b1, REG_STATUS, 32'hFFFF_FFFF));
    ahb_run();
    check_reset_values("after writes to read-only registers", 1'b1);

    note("transfers that the slave must ignore");
    ahb_requests.delete();
    request = ahb_request(1'b1, REG_CTRL, 32'h7);
    request.select = 1'b0;
    ahb_requests.push_back(request);
    request = ahb_request(1'b1, REG_WINDOW, 32'h8000_0000);
    request.trans = TRANS_IDLE;
    ahb_requests.push_back(request);
    request = ahb_request(1'b1, REG_THRESH, 32'h0);
    request.trans = TRANS_BUSY;
    ahb_requests.push_back(request);
    ahb_run();
    check_reset_values("after unselected, IDLE and BUSY transfers", 1'b1);

    note("ERROR responses to other sizes");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_refused(1'b1, REG_CTRL, 32'h7, 3'(size));
        ahb_refused(1'b0, REG_WINDOW, 32'h0, 3'(size));
      end

    note("ERROR responses to unmapped addresses");
    unmapped = '{12'h02C, 12'h040, 12'h044, 12'h080, 12'h100, 12'h404, 12'h800, 12'hFFC, 12'h001, 12'h002, 12'h006, 12'h03B};
    foreach (unmapped[index]) begin
      ahb_refused(1'b1, unmapped[index], 32'hFFFF_FFFF);
      ahb_refused(1'b0, unmapped[index]);
    end
    check_reset_values("after refused transfers", 1'b1);

    note("ERROR and OKAY transfers back to back");
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, 12'h02C, 32'h1, 1'b1));
    ahb_requests.push_back(ahb_request(1'b1, REG_AVG, 32'h15));
    ahb_requests.push_back(ahb_request(1'b0, 12'h040, 32'h0, 1'b1));
    ahb_requests.push_back(ahb_request(1'b1, REG_CTRL, 32'h7, 1'b1, 3'd1));
    ahb_requests.push_back(ahb_request(1'b0, REG_AVG));
    ahb_requests.push_back(ahb_request(1'b0, REG_CTRL));
    ahb_run();
    if (ahb_rdata[4] !== 32'h15 || ahb_rdata[5] !== 32'h0)
      fail($sformatf("AVG 0x%08h and CTRL 0x%08h after mixed transfers, expected 0x15 and 0", ahb_rdata[4], ahb_rdata[5]));
    restore_registers();

    note("hrdata on refused reads");
    refused_reads();

    note("HOST_CMD while the core is in reset");
    rst_n = 1'b0;
    flush_results();
    hclk_cycles(3);
    ahb_check(REG_ID, '1, 32'h4C50_4510 + taps, "ID read while the core is in reset");
    ahb_refused(1'b1, REG_HOST_CMD, HOST_CMD_READ);
    ahb_refused(1'b1, REG_HOST_CMD, HOST_CMD_WRITE);
    hclk_cycles(2);
    check_hrdata_held("after HOST_CMD writes refused during the core reset");
    ahb_check(REG_HOST_CMD, '1, 32'h0, "HOST_CMD read while the core is in reset");
    ahb_refused(1'b1, REG_HOST_CMD, HOST_CMD_WRITE);
    ahb_refused(1'b0, REG_HOST_CMD, '0, 3'd1);
    hclk_cycles(2);
    check_hrdata_held("after a HOST_CMD read and refused transfers during the core reset");
    ahb_write(REG_THRESH, 32'h0012_0034);
    ahb_check(REG_THRESH, '1, 32'h0012_0034, "THRESH written while the core is in reset");
    wait_register(REG_STATUS, STATUS_CORE_READY, 32'h0, 200, "core_ready while the core is in reset");
    hclk_cycles(random_below(7));
    rst_n = 1'b1;
    note("rst_n released");
    ahb_write(REG_THRESH, 32'h0040_0010);
    wait_configured(32'h0);
    ahb_check(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after the core reset");

    note("interrupt status and enable");
    configure(window_value(8, 64, 0), 32'h0);
    ahb_write(REG_HOST_CMD, HOST_CMD_READ);
    wait_register(REG_IRQ_STATUS, '1, IRQ_HOST_DONE, 2000, "host_done after a host read");
    hclk_cycles(2);
    if (irq !== 1'b0)
      fail("irq is high with IRQ_ENABLE clear");
    ahb_write(REG_IRQ_ENABLE, IRQ_HOST_DONE);
    hclk_cycles(3);
    if (irq !== 1'b1)
      fail("irq is low with host_done set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFBF);
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_check(REG_IRQ_STATUS, '1, IRQ_HOST_DONE, "IRQ_STATUS after writing zeros and the other bits");
    ahb_write(REG_IRQ_STATUS, IRQ_HOST_DONE);
    ahb_check(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing host_done");
    hclk_cycles(3);
    if (irq !== 1'b0)
      fail("irq stays high after host_done was cleared");

    note("window error frame and its interrupt");
    configure(window_value(0, 100, 0), CTRL_ENABLE);
    expect_frame(100, 4, FLAG_WINDOW_ERROR, 1'b0);
    send_frame(100, 4, 1'b1);
    wait_drain(4000, "window error trailer");
    wait_register(REG_IRQ_STATUS, '1, IRQ_PROFILE_DONE | IRQ_WINDOW_ERROR, 2000, "interrupts after a window error");
    ahb_write(REG_IRQ_ENABLE, IRQ_WINDOW_ERROR);
    hclk_cycles(3);
    if (irq !== 1'b1)
      fail("irq is low with window_error set and enabled");
    ahb_write(REG_IRQ_STATUS, IRQ_WINDOW_ERROR);
    hclk_cycles(3);
    if (irq !== 1'b0)
      fail("irq stays high after window_error was cleared, with only profile_done left and not enabled");
    ahb_check(REG_IRQ_STATUS, '1, IRQ_PROFILE_DONE, "IRQ_STATUS after clearing window_error");
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    hclk_cycles(3);
    if (irq !== 1'b1)
      fail("irq is low with profile_done set and enabled");
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    hclk_cycles(3);
    if (irq !== 1'b0)
      fail("irq stays high after every bit was cleared");
    hclk_cycles(50);
    ahb_check(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS with the core idle after clearing");
    ahb_check(REG_FRAME_COUNT, '1, 32'h1, "FRAME_COUNT after one frame");

    note("clears racing the events of a frame");
    clear_race(12);
  endtask

  // Read refused addresses and sizes whose register, if read, would differ from the last accepted read
  task automatic refused_reads();
    logic [31:0] pattern;
    logic [31:0] id;
    pattern = 32'hC3A5_0134;
    id = 32'h4C50_4510 + taps;
    ahb_write(REG_HOST_WDATA, pattern);

    // Refuse each kind alone
    ahb_check(REG_ID, '1, id, "ID before the refused reads");
    ahb_refused(1'b0, REG_HOST_WDATA | 12'h040);
    ahb_refused(1'b0, REG_HOST_WDATA | 12'h800);
    ahb_refused(1'b0, REG_HOST_WDATA | 12'h001);
    ahb_refused(1'b0, REG_HOST_WDATA | 12'h002);
    ahb_refused(1'b0, 12'h02C);
    for (int size = 0; size < 8; size++)
      if (size != 2)
        ahb_refused(1'b0, REG_HOST_WDATA, '0, 3'(size));
    hclk_cycles(2);
    check_hrdata_held("after refused reads");

    // Run them back to back, so that most address phases fall in the second ERROR cycle of the transfer before
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, 12'h02C, 32'hFFFF_FFFF, 1'b1));
    ahb_requests.push_back(ahb_request(1'b0, REG_HOST_WDATA, '0, 1'b1, 3'd0));
    ahb_requests.push_back(ahb_request(1'b0, REG_HOST_WDATA | 12'h100, '0, 1'b1));
    ahb_requests.push_back(ahb_request(1'b0, REG_AVG));
    ahb_requests.push_back(ahb_request(1'b0, REG_HOST_WDATA, '0, 1'b1, 3'd1));
    ahb_requests.push_back(ahb_request(1'b0, REG_HOST_WDATA));
    ahb_requests.push_back(ahb_request(1'b0, 12'h03E, '0, 1'b1));
    ahb_requests.push_back(ahb_request(1'b1, REG_IRQ_ENABLE, 32'h0));
    ahb_run();
    if (ahb_rdata[3] !== 32'h33 || ahb_rdata[5] !== pattern)
      fail($sformatf("AVG 0x%08h and HOST_WDATA 0x%08h read in second ERROR cycles, expected 0x00000033 and 0x%08h",
                     ahb_rdata[3], ahb_rdata[5], pattern));
    hclk_cycles(2);
    check_hrdata_held("after reads placed in second ERROR cycles");
    ahb_write(REG_HOST_WDATA, 32'h0);
  endtask

  // Alternate IRQ_STATUS clears and reads while a refused frame's events arrive. Every read follows a clear,
  // so the one profile_done and window_error event of the frame may show in one read at most.
  task automatic clear_race(int trials);
    logic [31:0] count;
    logic [31:0] events;
    int reads;
    int shown;
    events = IRQ_PROFILE_DONE | IRQ_WINDOW_ERROR;
    shown = 0;
    configure(window_value(0, 100, 0), CTRL_ENABLE);
    ahb_read(REG_FRAME_COUNT, count);
    for (int trial = 0; trial < trials; trial++) begin
      count++;
      expect_beat(1'b1, trailer(16'(count), FLAG_WINDOW_ERROR, 11'd2));
      drive_idle(trial);
      send_frame(100, 2, 1'b0);
      ahb_requests.delete();
      for (int index = 0; index < 40; index++) begin
        ahb_requests.push_back(ahb_request(1'b1, REG_IRQ_STATUS, events));
        ahb_requests.push_back(ahb_request(1'b0, REG_IRQ_STATUS));
      end
      ahb_run();
      wait_drain(2000, $sformatf("trailer of clear race %0d", trial));

      // Count the reads that show each event
      for (int bit_index = 0; bit_index < 8; bit_index++)
        if (events[bit_index]) begin
          reads = 0;
          for (int index = 1; index < 80; index += 2)
            reads += ahb_rdata[index][bit_index];
          if (reads > 1)
            fail($sformatf("IRQ_STATUS bit %0d shows in %0d reads of clear race %0d, each after a clear, for one event",
                           bit_index, reads, trial));
          shown += reads;
        end
    end
    note($sformatf("clear races: the events showed in %0d reads over %0d frames", shown, trials));
  endtask

  // Run one host command
  task automatic host_access(logic write, int bank, int word, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_ADDR, {20'd0, 3'(bank), 9'(word)}));
    if (write)
      ahb_requests.push_back(ahb_request(1'b1, REG_HOST_WDATA, wdata));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_CMD, write ? HOST_CMD_WRITE : HOST_CMD_READ));
    ahb_run();
    wait_register(REG_IRQ_STATUS, IRQ_HOST_DONE, IRQ_HOST_DONE, 2000,
                  $sformatf("host %s of bank %0d word 0x%03h", write ? "write" : "read", bank, word));
    ahb_write(REG_IRQ_STATUS, IRQ_HOST_DONE);
    wait_register(REG_STATUS, STATUS_HOST_BUSY | STATUS_HOST_REFUSED, 32'h0, 200, "host_busy and host_refused after a command");
    rdata = '0;
    if (!write)
      ahb_read(REG_HOST_RDATA, rdata);
  endtask

  // Check a refused command
  task automatic host_refused(string what);
    logic [31:0] previous;
    ahb_read(REG_HOST_RDATA, previous);
    ahb_write(REG_HOST_CMD, HOST_CMD_READ);
    wait_register(REG_STATUS, STATUS_HOST_REFUSED, STATUS_HOST_REFUSED, 200, what);
    hclk_cycles(20);
    ahb_check(REG_IRQ_STATUS, IRQ_HOST_DONE, 32'h0, what);
    ahb_check(REG_HOST_RDATA, '1, previous, what);
  endtask

  function automatic logic [31:0] bank_pattern(int bank);
    return 32'hB0A0_0000 ^ (32'h1111_1111 * bank) ^ 32'(bank << 4);
  endfunction

  task automatic test_host();
    logic [31:0] data;
    logic [31:0] status;

    note("halted core");
    configure(window_value(16, 64, 0), 32'h0);
    ahb_check(REG_STATUS, STATUS_HOST_BUSY | STATUS_HOST_REFUSED, 32'h0, "STATUS before any command");

    // Use words above local column 31, which the frames below never touch.
    note("host writes to every bank, then reads them back");
    for (int bank = 0; bank < 8; bank++)
      host_access(1'b1, bank, 'h100 + 37 * bank, bank_pattern(bank), data);
    for (int bank = 0; bank < 8; bank++) begin
      host_access(1'b0, bank, 'h100 + 37 * bank, '0, data);
      if (data !== bank_pattern(bank))
        fail($sformatf("host read of bank %0d returns 0x%08h, written 0x%08h", bank, data, bank_pattern(bank)));
    end

    note("second command while the first is in progress");
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_ADDR, {20'd0, 3'd3, 9'h155}));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_WDATA, 32'hC0FF_EE03));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_CMD, HOST_CMD_WRITE));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_CMD, HOST_CMD_WRITE));
    ahb_run();
    wait_register(REG_IRQ_STATUS, IRQ_HOST_DONE, IRQ_HOST_DONE, 2000, "first of two commands");
    ahb_write(REG_IRQ_STATUS, IRQ_HOST_DONE);
    hclk_cycles(30);
    ahb_check(REG_IRQ_STATUS, IRQ_HOST_DONE, 32'h0, "second command of a pair");
    ahb_check(REG_STATUS, STATUS_HOST_BUSY | STATUS_HOST_REFUSED, STATUS_HOST_REFUSED, "second command of a pair");
    host_access(1'b0, 3, 'h155, '0, data);
    if (data !== 32'hC0FF_EE03)
      fail($sformatf("host read returns 0x%08h after the command pair, expected 0xC0FFEE03", data));

    note("command refused while enabled and idle");
    configure(window_value(16, 64, 0), CTRL_ENABLE | CTRL_DARK);
    host_refused("command while enabled");

    note("command refused during a frame, then halting without a new frame");
    expect_frame(64, 16, FLAG_DARK, 1'b0);
    fork
      send_frame(64, 16, 1'b0);
      begin
        wait_register(REG_STATUS, STATUS_FRAME_ACTIVE, STATUS_FRAME_ACTIVE, 2000, "frame_active");
        host_refused("command during a frame");
        ahb_write(REG_CTRL, CTRL_DARK);
        hclk_cycles(12);
        ahb_read(REG_STATUS, status);
        if (status[4] && status[1])
          fail("STATUS shows halted while a frame is active");
      end
    join
    wait_drain(4000, "dark trailer");
    wait_register(REG_STATUS, STATUS_HALTED, STATUS_HALTED, 2000, "halted after the frame, with no pix_sof");
    host_access(1'b0, 3, 'h155, '0, data);
    if (data !== 32'hC0FF_EE03)
      fail($sformatf("host read returns 0x%08h after the dark frame, expected 0xC0FFEE03", data));

    note("halting waits for a running readout");
    configure(window_value(16, 64, 0), CTRL_ENABLE);
    expect_frame(64, 16, 6'd0, 1'b1);
    hold_ready = 1'b1;
    send_frame(64, 16, 1'b1);
    wait_register(REG_STATUS, STATUS_READOUT_ACTIVE, STATUS_READOUT_ACTIVE, 2000, "readout_active with res_ready low");
    ahb_write(REG_CTRL, 32'h0);
    hclk_cycles(20);
    ahb_check(REG_STATUS, STATUS_HALTED | STATUS_READOUT_ACTIVE, STATUS_READOUT_ACTIVE, "STATUS while the readout is held");
    host_refused("command during a readout");
    hold_ready = 1'b0;
    wait_drain(4000, "held profile");
    wait_register(REG_STATUS, STATUS_HALTED, STATUS_HALTED, 2000, "halted after the readout");

    note("enable set while a host command runs");
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_ADDR, {20'd0, 3'd5, 9'h1F0}));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_WDATA, 32'h5EED_0005));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_CMD, HOST_CMD_WRITE));
    ahb_requests.push_back(ahb_request(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_DARK));
    ahb_run();
    wait_register(REG_IRQ_STATUS, IRQ_HOST_DONE, IRQ_HOST_DONE, 2000, "command issued just before enable");
    ahb_write(REG_IRQ_STATUS, IRQ_HOST_DONE);
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED | STATUS_HOST_BUSY, STATUS_CORE_READY, 2000,
                  "enabled after the command");
    expect_frame(64, 8, FLAG_DARK, 1'b0);
    send_frame(64, 8, 1'b0);
    wait_drain(4000, "dark trailer after the command");
    ahb_write(REG_CTRL, 32'h0);
    wait_register(REG_STATUS, STATUS_HALTED, STATUS_HALTED, 2000, "halted again");
    host_access(1'b0, 5, 'h1F0, '0, data);
    if (data !== 32'h5EED_0005)
      fail($sformatf("host read returns 0x%08h, the command before enable wrote 0x5EED0005", data));
  endtask

  function automatic logic [31:0] record_pattern(int bank, int word);
    return 32'h5C00_0000 ^ (32'h0101_0101 * bank) ^ 32'(word << 20);
  endfunction

  // Reset the core under pixel traffic. Frames of four rows never report a peak, so the record words of the
  // window's columns must keep what the host wrote, and every pixel met by a reset must be ignored.
  task automatic pixels_through_resets();
    logic [31:0] data;
    logic [31:0] window;
    window = window_value(0, 64, 0);

    // Fill record words of the window
    configure(window, 32'h0);
    for (int bank = 0; bank < 8; bank++)
      for (int word = 8 + 4; word < 8 + 8; word += 3)
        host_access(1'b1, bank, word, record_pattern(bank, word), data);

    // Assert rst_n in one frame and release it after the third has started, with the second wholly inside.
    // The frames take 129, 65 and 65 cycles.
    configure(window, CTRL_ENABLE);
    fork
      begin
        send_frame(64, 4, 1'b1);
        send_frame(64, 2, 1'b1);
        send_frame(64, 2, 1'b1);
      end
      begin
        int start;
        start = 20 + random_below(16);
        clk_wait(start);
        core_reset_pulse(clk_period * (210 - start));
      end
    join
    wait_configured(CTRL_ENABLE);
    ahb_check(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after pixels through a core reset");

    // Assert rst_n in each cycle and half cycle of a beat, with columns in flight
    for (int step = 0; step < 8; step++) begin
      fork
        send_frame(64, 4, 1'b1);
        begin
          clk_wait(40 + step / 2);
          #(step[0] ? 3.1 : 3.1 + clk_period / 2.0);
          core_reset_pulse(40.0);
        end
      join
      wait_configured(CTRL_ENABLE);
      ahb_check(REG_FRAME_COUNT, '1, 32'h0, $sformatf("FRAME_COUNT after rst_n at beat step %0d", step));
    end

    // Check the record words, then run a frame as soon as the core is ready
    configure(window, 32'h0);
    for (int bank = 0; bank < 8; bank++)
      for (int word = 8 + 4; word < 8 + 8; word += 3) begin
        host_access(1'b0, bank, word, '0, data);
        if (data !== record_pattern(bank, word))
          fail($sformatf("bank %0d word 0x%03h reads 0x%08h after the core resets, written 0x%08h",
                         bank, word, data, record_pattern(bank, word)));
      end
    core_reset_pulse(40.0);
    wait_configured(32'h0);
    ahb_write(REG_CTRL, CTRL_ENABLE);
    wait_configured(CTRL_ENABLE);
    expect_frame(64, 4, 6'd0, 1'b1);
    send_frame(64, 4, 1'b1);
    wait_drain(2000, "frame after the core resets under pixel traffic");
  endtask

  task automatic test_reset_core();
    int width;
    logic [31:0] window;

    replay_check("checked frames before the resets");
    ahb_read(REG_WINDOW, window);
    read_width(width);

    note("rst_n in mid-frame");
    configure(window, CTRL_ENABLE);
    fork
      send_frame(width, 8, 1'b1);
      begin
        clk_wait(width / 2 + random_below(3 * width));
        core_reset_pulse(40.0);
      end
    join
    wait_configured(CTRL_ENABLE);
    ahb_check(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after rst_n");
    ahb_check(REG_WINDOW, '1, window, "WINDOW keeps its value through rst_n");

    note("rst_n during a readout");
    expect_frame(width, 8, 6'd0, 1'b1);
    random_ready = 1'b1;
    send_frame(width, 8, 1'b1);
    wait (profile_beat >= width / 2);
    core_reset_pulse(40.0);
    random_ready = 1'b0;
    wait_configured(CTRL_ENABLE);

    note("pixels through core resets");
    pixels_through_resets();
    configure(window, CTRL_ENABLE);

    note("rst_n released with a frame and a HOST_CMD write in the first cycle");
    wait_release_point();
    core_reset_pulse(40.0);
    fork
      send_frame(width, 4, 1'b1);
      ahb_refused(1'b1, REG_HOST_CMD, HOST_CMD_READ);
    join
    wait_configured(CTRL_ENABLE);
    drive_idle(2 * width + 200);
    ahb_check(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after a frame sent before core_ready");

    note("rst_n at each point of a configuration transfer");
    ahb_write(REG_CTRL, CTRL_ENABLE | CTRL_DARK);
    for (int step = 0; step < 24; step++) begin
      ahb_write(REG_WINDOW, window_value(8 * (step % 8), 64, step[0]));
      #(step * 9.7);
      core_reset_pulse(40.0);
      wait_configured(CTRL_ENABLE);
      expect_frame(64, 6, FLAG_DARK, 1'b0);
      send_frame(64, 6, 1'b0);
      wait_drain(2000, $sformatf("dark trailer after reset step %0d", step));
    end

    replay_check("checked frames after the core resets");
  endtask

  task automatic test_reset_ahb();
    int width;
    logic [31:0] window;
    logic [31:0] count;

    replay_check("checked frames before the resets");
    ahb_read(REG_WINDOW, window);
    read_width(width);

    note("hresetn in mid-frame: the frame and its profile complete");
    configure(window, CTRL_ENABLE);
    ahb_read(REG_FRAME_COUNT, count);
    expect_frame(width, 8, 6'd0, 1'b1);
    fork
      send_frame(width, 8, 1'b1);
      begin
        clk_wait(width / 2 + random_below(3 * width));
        ahb_reset_pulse(40.0);
        hclk_cycles(4);
        check_reset_values("after hresetn", 1'b0);
      end
    join
    wait_drain(4000, "profile of the frame that hresetn met");
    ahb_check(REG_FRAME_COUNT, '1, count + 1, "FRAME_COUNT keeps counting through hresetn");
    wait_register(REG_IRQ_STATUS, '1, IRQ_PROFILE_DONE, 200, "IRQ_STATUS after the profile that hresetn met");

    note("hresetn during a readout: the profile completes");
    configure(window, CTRL_ENABLE);
    expect_frame(width, 8, 6'd0, 1'b1);
    random_ready = 1'b1;
    send_frame(width, 8, 1'b1);
    wait (profile_beat >= width / 2);
    ahb_reset_pulse(40.0);
    hclk_cycles(4);
    check_reset_values("after hresetn during a readout", 1'b0);
    wait_drain(8000, "profile of the readout that hresetn met");
    random_ready = 1'b0;

    note("hresetn during a host command: its result is lost");
    configure(window, 32'h0);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_ADDR, {20'd0, 3'd2, 9'h0A3}));
    ahb_requests.push_back(ahb_request(1'b1, REG_HOST_CMD, HOST_CMD_READ));
    ahb_run();
    ahb_reset_pulse(40.0);
    hclk_cycles(40);
    check_reset_values("after hresetn during a host command", 1'b0);

    note("hresetn released with a write and a frame in the first cycle");
    configure(window_value(8, 64, 0), CTRL_ENABLE | CTRL_DARK);
    wait_release_point();
    ahb_reset_pulse(40.0);
    fork
      ahb_write(REG_IRQ_ENABLE, 32'hFF);
      send_frame(64, 4, 1'b0);
    join
    hclk_cycles(4);
    check_reset_values("after a write in the first cycle after hresetn", 1'b0);
    drive_idle(300);

    note("hresetn at each point of a configuration transfer");
    for (int step = 0; step < 24; step++) begin
      ahb_requests.delete();
      ahb_requests.push_back(ahb_request(1'b1, REG_WINDOW, window_value(8 * (step % 8), 64, step[0])));
      ahb_requests.push_back(ahb_request(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_DARK));
      ahb_run();
      #(step * 9.7);
      ahb_reset_pulse(40.0);
      hclk_cycles(4);
      ahb_check(REG_WINDOW, '1, 32'h0200_0000, $sformatf("WINDOW after hresetn step %0d", step));
      ahb_check(REG_CTRL, '1, 32'h0, $sformatf("CTRL after hresetn step %0d", step));
      configure(window_value(8 * ((step + 3) % 8), 64, !step[0]), CTRL_ENABLE | CTRL_DARK);
      expect_frame(64, 6, FLAG_DARK, 1'b0);
      send_frame(64, 6, 1'b0);
      wait_drain(2000, $sformatf("dark trailer after hresetn step %0d", step));
    end

    replay_check("checked frames after the AHB resets");
  endtask

  task automatic test_reset_both();
    int width;
    logic [31:0] window;
    bit resets_started;

    replay_check("checked frames after the power-on reset");
    ahb_read(REG_WINDOW, window);
    read_width(width);

    for (int order = 0; order < 3; order++) begin
      note($sformatf("both resets in mid-traffic, release order %0d", order));
      configure(window, CTRL_ENABLE);
      resets_started = 1'b0;
      fork
        send_frame(width, 8, 1'b1);
        begin
          clk_wait(random_below(4 * width));
          resets_started = 1'b1;
          both_resets(40.0, order, 20.0 * (1 + random_below(3)) + random_below(13));
        end
        while (!resets_started) begin
          ahb_requests.delete();
          ahb_requests.push_back(ahb_request(1'b1, REG_THRESH, random_next()));
          ahb_requests.push_back(ahb_request(1'b0, REG_STATUS));
          ahb_run();
        end
      join
      hclk_cycles(4);
      check_reset_values($sformatf("after both resets, order %0d", order), 1'b1);
      replay_check($sformatf("checked frames after release order %0d", order));
    end
  endtask
