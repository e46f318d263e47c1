// Reset edge tests

  // Outcome tables
  longint table_offset[$];
  string  table_key[$];

  function automatic string signed_text(real value);
    return $sformatf("%s%0.3f", choose(value < 0.0, "-", "+"), value < 0.0 ? -value : value);
  endfunction

  function automatic void table_clear();
    table_offset.delete();
    table_key.delete();
  endfunction

  // Record a step, print changes
  function automatic void table_add(longint offset_ps, longint unit_ps, string unit, string key);
    if (table_key.size() == 0 || table_key[table_key.size() - 1] != key)
      note($sformatf("  %7s %s: %s", signed_text(real'(offset_ps) / real'(unit_ps)), unit, key));
    table_offset.push_back(offset_ps);
    table_key.push_back(key);
  endfunction

  // Print runs of equal outcomes
  function automatic void table_print(string title, longint unit_ps, string unit);
    int start;
    $display("%s", title);
    start = 0;
    for (int index = 1; index <= table_key.size(); index++) begin
      if (index == table_key.size() || table_key[index] != table_key[start]) begin
        $display("  %7s to %7s %s  %5d steps  %s", signed_text(real'(table_offset[start]) / real'(unit_ps)),
                 signed_text(real'(table_offset[index - 1]) / real'(unit_ps)), unit, index - start, table_key[start]);
        start = index;
      end
    end
  endfunction

  function automatic void show_progress(int done, int total);
    if (done % 100 == 0)
      note($sformatf("  %0d of %0d steps", done, total));
  endfunction

  // Events while the AHB side is in reset
  int     drops = 0;
  longint drop_ps = 0;

  always @(posedge clk) begin
    if (dut.u_frame.dropped) begin
      drops++;
      drop_ps = now_ps();
    end
  end

  task automatic test_events_through_hresetn();
    bit ready;
    bit quiet;
    longint sof_ps;
    longint fall_ps;
    longint release_ps;
    logic [31:0] data;
    int drops_before;
    int waited;

    note("events_through_hresetn: light frame of 8 rows and three early-start frames with res_ready low");
    restart();
    configure(window_value(0, 64, 0), CTRL_ENABLE, ready);
    if (!ready)
      fail("the core did not take the configuration");
    res_ready = 1'b0;
    send_frame(32, 8);
    drive_idle(4);
    repeat (3) begin
      send_frame(32, 1);
      drive_idle(4);
    end
    drive_idle(200);
    if (!res_valid)
      fail("no beat waits on the result bus");

    // Drop a pix_sof after hresetn falls
    // The fall comes 3 ns before the clk edge ahead of the one that samples the pix_sof pair, so the core still
    // holds its configuration when it decides the frame.
    sof_ps = now_ps() + 100000;
    sof_ps = sof_ps - (sof_ps - CLK_RISE_PS) % CLK_PERIOD_PS + CLK_PERIOD_PS;
    fall_ps = sof_ps - CLK_PERIOD_PS - 3000;
    note($sformatf("hresetn falls at %0.3f ns for 3 us, the fifth pix_sof is sampled at %0.3f ns",
                   real'(fall_ps) / 1000.0, real'(sof_ps) / 1000.0));
    pulse_at(1'b1, fall_ps, 3000000);
    drops_before = drops;
    wait_until_ps(sof_ps - CLK_HALF_PS - 1000);
    send_frame(32, 1);
    if (drops != drops_before + 1 || drop_ps <= fall_ps || !pulse_busy)
      fail($sformatf("the fifth pix_sof was not dropped while hresetn was low (%0d drops)", drops - drops_before));
    note("fifth pix_sof dropped while hresetn is low");

    // Let the host take the profiles while hresetn is low
    res_ready = 1'b1;
    waited = 0;
    while (trailers.size() < 4 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (trailers.size() != 4)
      fail($sformatf("%0d trailers arrived, 4 expected", trailers.size()));
    if (!pulse_busy)
      fail("hresetn rose before the last trailer was taken");
    if (trailers[0] !== trailer_value(1, FLAG_NONE, 8) || trailer_beats[0] != 128)
      flaw($sformatf("first profile: %0d beats and trailer 0x%016h", trailer_beats[0], trailers[0]));
    for (int index = 1; index < 4; index++)
      if (trailers[index] !== trailer_value(index + 1, FLAG_EARLY_START, 1) || trailer_beats[index] != 0)
        flaw($sformatf("profile %0d: %0d beats and trailer 0x%016h", index + 1, trailer_beats[index],
                       trailers[index]));
    note("four profiles taken while hresetn is low, so profile_done, early_start and dropped events are lost");

    // First access at the third hclk edge after the release
    wait (!pulse_busy);
    release_ps = now_ps();
    note("hresetn released");
    repeat (2) @(posedge hclk);
    ahb_write(REG_IRQ_ENABLE, 32'hFF);

    // Watch irq past the status lag
    quiet = 1'b1;
    repeat (100) begin
      @(posedge hclk);
      if (irq !== 1'b0 && quiet) begin
        quiet = 1'b0;
        flaw($sformatf("irq rose %0.1f ns after hresetn was released", real'(now_ps() - release_ps) / 1000.0));
      end
    end
    ahb_read(REG_IRQ_STATUS, data);
    if (data !== 32'h0)
      flaw($sformatf("IRQ_STATUS reads 0x%08h after hresetn, expected 0", data));
    else
      note("IRQ_STATUS reads 0 and irq stayed low for 100 hclk cycles");
    ahb_read(REG_IRQ_ENABLE, data);
    if (data !== 32'hFF)
      flaw($sformatf("IRQ_ENABLE reads 0x%08h, written 0xFF at the third hclk edge", data));
    ahb_read(REG_FRAME_COUNT, data);
    if (data !== 32'd4)
      flaw($sformatf("FRAME_COUNT reads %0d, expected 4", data));

    // Show that a later event still arrives
    note("a light frame after the release must set profile_done");
    configure(window_value(0, 64, 0), CTRL_ENABLE, ready);
    if (!ready)
      fail("the core did not take the configuration after hresetn");
    send_frame(32, 1);
    waited = 0;
    while (!irq && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    ahb_read(REG_IRQ_STATUS, data);
    if (!irq || data !== IRQ_PROFILE_DONE)
      flaw($sformatf("after a frame, irq %b and IRQ_STATUS 0x%08h, expected profile_done alone", irq, data));
    else
      note("profile_done and irq follow the new frame");
  endtask

  // A dark frame against the fall of hresetn
  logic [31:0] reference_shadow [8][512];
  bit          reference_touched [8][512];
  bit          reference_ready = 1'b0;

  function automatic string bank_difference();
    foreach (bank_touched[bank, address]) begin
      if (bank_touched[bank][address] != reference_touched[bank][address])
        return $sformatf("bank %0d word 0x%03h %s", bank, address,
                         choose(bank_touched[bank][address], "written, the reference frame leaves it",
                                "not written, the reference frame writes it"));
      if (bank_touched[bank][address] && bank_shadow[bank][address] !== reference_shadow[bank][address])
        return $sformatf("bank %0d word 0x%03h ends as 0x%08h, the reference frame leaves 0x%08h", bank, address,
                         bank_shadow[bank][address], reference_shadow[bank][address]);
    end
    return "";
  endfunction

  localparam int SOF_ROWS = 6;

  task automatic sof_step(bit with_fall, longint offset_ps, output string key);
    bit ready;
    bit halted;
    bit taken;
    longint sof_ps;
    logic [31:0] count_before;
    logic [31:0] count_after;
    string difference;

    restart();
    configure(window_value(256, 256, 0), CTRL_ENABLE | CTRL_DARK, ready);
    if (!ready)
      fail("the core did not take the configuration");
    ahb_read(REG_FRAME_COUNT, count_before);
    clear_records();

    // Place the pix_sof pair and the fall
    sof_ps = next_on_grid(CLK_RISE_PS, now_ps() + 150000);
    if (with_fall)
      pulse_at(1'b1, sof_ps + offset_ps, hold_ps);
    wait_until_ps(sof_ps - CLK_HALF_PS - 1000);
    send_frame(128, SOF_ROWS);
    wait (!pulse_busy);
    repeat (2) @(posedge hclk);

    // Halt and read the count
    ahb_write(REG_CTRL, CTRL_DARK);
    wait_register(REG_STATUS, STATUS_HALTED | STATUS_FRAME_ACTIVE | STATUS_READOUT_ACTIVE, STATUS_HALTED, 4000,
                  "halt after the frame", halted);
    drive_idle(40);
    ahb_read(REG_FRAME_COUNT, count_after);

    // Judge the frame
    taken = trailers.size() != 0;
    if (trailers.size() > 1)
      flaw($sformatf("%0d trailers for one frame", trailers.size()));
    if (count_after != count_before + 32'(taken))
      flaw($sformatf("FRAME_COUNT went from %0d to %0d with %0d trailers", count_before, count_after,
                     trailers.size()));
    if (!taken) begin
      if (bank_writes != 0)
        flaw($sformatf("frame not taken, yet %0d bank writes, first %s", bank_writes, bank_first_write));
      key = choose(halted, "not taken", "not taken, core never halts");
    end else begin
      difference = "";
      if (trailers[0] !== trailer_value(count_before + 1, FLAG_DARK, SOF_ROWS) || trailer_beats[0] != 0)
        difference = $sformatf("trailer 0x%016h after %0d beats", trailers[0], trailer_beats[0]);
      else if (reference_ready)
        difference = bank_difference();
      if (difference != "")
        flaw($sformatf("frame taken but not whole: %s", difference));
      key = choose(difference == "", "taken, whole", "taken, PARTIAL");
      if (!halted)
        key = {key, ", core never halts"};
    end
  endtask

  task automatic test_sof_edge_sweep();
    string key;
    int total;
    if (!steps_given) begin
      first_step = -5 * 125;
      last_step = 2 * 125;
    end
    total = last_step - first_step + 1;

    // Record the reference frame
    // Row 0 subtracts the background that the previous frame left, so the second of two equal frames is
    // recorded, and a third one must repeat it.
    note("sof_edge_sweep: three reference dark frames, S 256, W 256, 6 rows, no reset");
    repeat (2) begin
      sof_step(1'b0, 0, key);
      if (key != "taken, whole")
        fail($sformatf("the reference frame is %s", key));
    end
    if (bank_writes == 0)
      fail("the reference frame wrote no bank word");
    foreach (bank_touched[bank, address]) begin
      reference_touched[bank][address] = bank_touched[bank][address];
      reference_shadow[bank][address] = bank_shadow[bank][address];
      if (bank_touched[bank][address] && address < 9'd256)
        fail($sformatf("the reference frame writes bank %0d word 0x%03h, outside columns 256 to 511", bank, address));
    end
    reference_ready = 1'b1;
    sof_step(1'b0, 0, key);
    if (key != "taken, whole")
      fail($sformatf("the third reference frame is %s", key));
    note($sformatf("reference frame: trailer 0x%016h, %0d bank writes", trailers[0], bank_writes));

    note($sformatf("fall of hresetn from %s to %s clk edges around the edge that samples pix_sof",
                   signed_text(real'(first_step * step_ps) / 12500.0), signed_text(real'(last_step * step_ps) / 12500.0)));
    table_clear();
    for (int step = first_step; step <= last_step; step++) begin
      sof_step(1'b1, longint'(step) * step_ps, key);
      table_add(longint'(step) * step_ps, CLK_PERIOD_PS, "clk", key);
      show_progress(step - first_step + 1, total);
    end
    table_print("sof_edge_sweep table, fall of hresetn relative to the clk edge that samples the pix_sof pair:",
                CLK_PERIOD_PS, "clk");
  endtask

  // A HOST_CMD write against the fall of rst_n
  localparam logic [11:0] HOST_TARGET = {3'd5, 9'h0AB};
  localparam logic [31:0] HOST_FIRST_WORD = 32'h5A5A_0001;

  logic [31:0] word_expected = '0;

  // Run a command and wait for its end
  task automatic host_command(logic [31:0] command, output bit done, output logic [31:0] rdata);
    logic [31:0] data;
    bit idle;
    ahb_write(REG_IRQ_STATUS, IRQ_HOST_DONE);
    ahb_write(REG_HOST_CMD, command);
    repeat (13) @(negedge hclk);
    wait_register(REG_STATUS, STATUS_HOST_BUSY, 32'h0, 400, "host command", idle);
    ahb_read(REG_IRQ_STATUS, data);
    done = (data & IRQ_HOST_DONE) != 0;
    ahb_read(REG_HOST_RDATA, rdata);
  endtask

  // Check the bank writes of one command
  task automatic check_host_writes(bit write, logic [31:0] data, output bit written);
    written = 1'b0;
    foreach (bank_touched[bank, address]) begin
      if (!bank_touched[bank][address])
        continue;
      if (!write || bank != HOST_TARGET[11:9] || address != HOST_TARGET[8:0])
        flaw($sformatf("bank %0d word 0x%03h written with 0x%08h", bank, address, bank_shadow[bank][address]));
      else if (bank_shadow[bank][address] !== data)
        flaw($sformatf("the addressed word written with 0x%08h, the host's data is 0x%08h",
                       bank_shadow[bank][address], data));
      else
        written = 1'b1;
    end
    if (bank_writes > 1)
      flaw($sformatf("%0d bank writes for one command", bank_writes));
  endtask

  task automatic host_step(bit write, longint offset_ps, int index, output string key);
    bit ready;
    bit done;
    bit written;
    bit word_written;
    int response;
    longint cmd_ps;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] rdata;
    logic [31:0] word;
    string rdata_text;
    int early_response;
    logic [31:0] early_status;
    logic [31:0] early_irq_status;
    logic [31:0] early_rdata;
    string early_text;
    longint transfer_end_ps;

    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration after the restart", ready);
    if (!ready)
      fail("the core is not configured and halted after the restart");
    data = 32'hD000_0000 | 32'(index);
    ahb_write(REG_HOST_ADDR, 32'(HOST_TARGET));
    ahb_write(REG_HOST_WDATA, data);
    clear_records();

    // Place the command and the fall
    cmd_ps = next_on_grid(HCLK_RISE_PS, now_ps() + 200000);
    pulse_at(1'b0, cmd_ps + offset_ps, hold_ps);
    wait_until_ps(cmd_ps - HCLK_HALF_PS - 1000);
    ahb_transfer(1'b1, REG_HOST_CMD, write ? HOST_CMD_WRITE : HOST_CMD_READ, unused, response);
    if (response == RESP_BAD)
      flaw("HOST_CMD write answered neither OKAY nor the two-cycle ERROR");
    transfer_end_ps = now_ps();
    wait (!pulse_busy);

    // Read early after the release
    // The read goes to the third hclk edge after the rise, later by the settle cycles, and only when rst_n rises
    // after the command's transfer has ended.
    if (early_read && pulse_rise_ps > transfer_end_ps) begin
      repeat (2 + settle_cycles) @(posedge hclk);
      ahb_transfer(1'b1, REG_HOST_CMD, HOST_CMD_READ, unused, early_response);
      repeat (13) @(negedge hclk);
      wait_register(REG_STATUS, STATUS_HOST_BUSY, 32'h0, 400, "read after the release", ready);
      ahb_read(REG_STATUS, early_status);
      ahb_read(REG_IRQ_STATUS, early_irq_status);
      ahb_read(REG_HOST_RDATA, early_rdata);
      ahb_write(REG_IRQ_STATUS, 32'hFF);
    end
    if (now_ps() < cmd_ps + 16 * HCLK_PERIOD_PS)
      wait_until_ps(cmd_ps + 16 * HCLK_PERIOD_PS);

    // Read the outcome once the core is back
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED | STATUS_HOST_BUSY,
                  STATUS_CORE_READY | STATUS_HALTED, 400, "core back, configured and idle", ready);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, irq_status);
    ahb_read(REG_HOST_RDATA, rdata);
    check_host_writes(write, data, written);

    // Read the word back
    host_command(HOST_CMD_READ, done, word);
    if (!done)
      flaw("the read-back command did not complete");
    word_written = word === data;
    if (!word_written && word !== word_expected)
      flaw($sformatf("the addressed word reads 0x%08h, neither the host's 0x%08h nor the old 0x%08h", word, data,
                     word_expected));
    if (word_written != written)
      flaw($sformatf("the word reads 0x%08h, yet the bank port %s it", word, choose(written, "wrote", "never wrote")));

    // Judge the read after the release
    if (early_read && pulse_rise_ps <= transfer_end_ps) begin
      key = $sformatf("%0s, %0s, rst_n rose before the transfer ended", response_name(response),
                      choose(written, "written", "untouched"));
      word_expected = word;
      return;
    end
    if (early_read) begin
      if (early_response != RESP_OKAY)
        early_text = {"answered ", response_name(early_response)};
      else if (early_status & STATUS_HOST_REFUSED)
        early_text = "refused";
      else if (!(early_irq_status & IRQ_HOST_DONE))
        early_text = "no host_done";
      else if (early_rdata !== word_expected && !(write && early_rdata === data))
        early_text = "WRONG DATA";
      else
        early_text = "right data";
      if (early_text != "right data")
        flaw($sformatf("the read at hclk edge %0d after the release: %s, HOST_RDATA 0x%08h", 3 + settle_cycles,
                       early_text, early_rdata));
      key = $sformatf("%0s, %0s, read at edge %0d after the release: %0s", response_name(response),
                      choose(written, "written", "untouched"), 3 + settle_cycles, early_text);
      word_expected = word;
      return;
    end

    // Judge the command
    if (status & STATUS_HOST_BUSY)
      flaw("STATUS.host_busy stays set");
    if (status & STATUS_HOST_REFUSED)
      flaw("STATUS.host_refused is set for a command to a halted core");
    if (response == RESP_ERROR && (written || (irq_status & IRQ_HOST_DONE) || rdata !== 32'h0))
      flaw("a command answered ERROR had an effect");
    if (write && rdata !== 32'h0)
      flaw($sformatf("HOST_RDATA reads 0x%08h after a write command", rdata));
    if (write && (irq_status & IRQ_HOST_DONE) && !written)
      flaw("host_done is set, yet the word was not written");
    if (!write && rdata !== 32'h0 && rdata !== word_expected)
      flaw($sformatf("HOST_RDATA reads 0x%08h, the word holds 0x%08h", rdata, word_expected));
    if (!write && ((irq_status & IRQ_HOST_DONE) != 0) != (rdata === word_expected))
      flaw($sformatf("host_done %0d with HOST_RDATA 0x%08h", (irq_status & IRQ_HOST_DONE) != 0, rdata));

    if (rdata === 32'h0)
      rdata_text = "0";
    else if (rdata === word_expected)
      rdata_text = "word";
    else
      rdata_text = $sformatf("0x%08h", rdata);
    key = $sformatf("%0s, host_busy %0d, host_refused %0d, host_done %0d, HOST_RDATA %0s, %0s", response_name(response),
                    (status & STATUS_HOST_BUSY) != 0, (status & STATUS_HOST_REFUSED) != 0,
                    (irq_status & IRQ_HOST_DONE) != 0, rdata_text, choose(written, "written", "untouched"));
    word_expected = word;
  endtask

  task automatic test_host_cmd_edge_sweep();
    bit ready;
    bit done;
    bit written;
    logic [31:0] rdata;
    string key;
    int total;
    if (!steps_given) begin
      first_step = -8 * 200;
      last_step = 14 * 200;
    end
    total = last_step - first_step + 1;

    // Load the addressed word
    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration", ready);
    ahb_write(REG_HOST_ADDR, 32'(HOST_TARGET));
    ahb_write(REG_HOST_WDATA, HOST_FIRST_WORD);
    host_command(HOST_CMD_WRITE, done, rdata);
    check_host_writes(1'b1, HOST_FIRST_WORD, written);
    host_command(HOST_CMD_READ, done, rdata);
    if (!done || rdata !== HOST_FIRST_WORD || !written)
      fail($sformatf("bank %0d word 0x%03h reads 0x%08h after writing 0x%08h", HOST_TARGET[11:9], HOST_TARGET[8:0],
                     rdata, HOST_FIRST_WORD));
    word_expected = HOST_FIRST_WORD;
    note($sformatf("bank %0d word 0x%03h holds 0x%08h", HOST_TARGET[11:9], HOST_TARGET[8:0], rdata));

    for (int kind = 1; kind >= 0; kind--) begin
      note($sformatf("host_cmd_edge_sweep: %s command, H minus the fall of rst_n from %s to %s hclk periods",
                     choose(kind[0], "write", "read"), signed_text(-real'(last_step * step_ps) / 20000.0),
                     signed_text(-real'(first_step * step_ps) / 20000.0)));
      table_clear();
      for (int step = last_step; step >= first_step; step--) begin
        host_step(kind[0], longint'(step) * step_ps, kind * total + step - first_step, key);
        table_add(-longint'(step) * step_ps, HCLK_PERIOD_PS, "hclk", key);
        show_progress(last_step - step + 1, total);
      end
      table_print($sformatf("host_cmd_edge_sweep table, %s command, H (the hclk edge of its address phase) minus the fall of rst_n:",
                            choose(kind[0], "write", "read")), HCLK_PERIOD_PS, "hclk");
    end
  endtask

  // A host write against the fall of hresetn
  longint go_ps = 0;
  int     write_go_count = 0;

  always @(posedge clk) begin
    if (dut.u_readout.host_go && dut.u_readout.cmd_write) begin
      go_ps = now_ps();
      write_go_count++;
    end
  end

  longint go_delay_ps = 0;

  task automatic write_step(bit with_fall, longint offset_ps, int index, output string key);
    bit ready;
    bit done;
    bit written;
    bit idle;
    int response;
    int follow;
    int starts;
    longint cmd_ps;
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit started;
    string follow_text;

    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration after the restart", ready);
    if (!ready)
      fail("the core is not configured and halted after the restart");
    data = 32'hE000_0000 | 32'(index);
    ahb_write(REG_HOST_ADDR, 32'(HOST_TARGET));
    ahb_write(REG_HOST_WDATA, data);
    clear_records();

    // Place the command and the fall
    cmd_ps = next_on_grid(HCLK_RISE_PS, now_ps() + 200000);
    if (with_fall)
      pulse_at(1'b1, cmd_ps + go_delay_ps + offset_ps, hold_ps);
    starts = write_go_count;
    wait_until_ps(cmd_ps - HCLK_HALF_PS - 1000);
    ahb_transfer(1'b1, REG_HOST_CMD, HOST_CMD_WRITE, unused, response);
    if (response != RESP_OKAY && response != RESP_RESET)
      flaw($sformatf("HOST_CMD write answered %s to a halted core", response_name(response)));

    // Find the start edge
    if (!with_fall) begin
      repeat (20) @(posedge clk);
      if (write_go_count != starts + 1)
        fail("the core did not start the reference command");
      go_delay_ps = go_ps - cmd_ps;
      repeat (20) @(posedge hclk);
      check_host_writes(1'b1, data, written);
      if (!written)
        fail("the reference command wrote nothing");
      word_expected = data;
      key = "written";
      return;
    end

    // Read back after the release
    // HOST_CMD writes answer ERROR up to the sixth hclk edge after hresetn rises, so the read's address phase
    // goes to the seventh, later by the settle cycles.
    wait (!pulse_busy);
    repeat (4 + settle_cycles) @(posedge hclk);
    ahb_write(REG_HOST_ADDR, 32'(HOST_TARGET));
    ahb_transfer(1'b1, REG_HOST_CMD, HOST_CMD_READ, unused, follow);
    if (follow != RESP_OKAY)
      flaw($sformatf("the read after the release answered %s", response_name(follow)));
    repeat (13) @(negedge hclk);
    wait_register(REG_STATUS, STATUS_HOST_BUSY, 32'h0, 400, "read after the release", idle);
    ahb_read(REG_STATUS, status);
    ahb_read(REG_IRQ_STATUS, irq_status);
    ahb_read(REG_HOST_RDATA, rdata);
    check_host_writes(1'b1, data, written);
    started = write_go_count != starts;

    // Judge the word and the read
    expected = written ? data : word_expected;
    if (status & STATUS_HOST_REFUSED)
      flaw("the read after the release was refused");
    else if (!(irq_status & IRQ_HOST_DONE))
      flaw("the read after the release set no host_done");
    else if (rdata !== expected)
      flaw($sformatf("the read after the release returns 0x%08h, the word holds 0x%08h", rdata, expected));
    word_expected = expected;

    if (status & STATUS_HOST_REFUSED)
      follow_text = "refused";
    else if (!(irq_status & IRQ_HOST_DONE))
      follow_text = "no host_done";
    else if (rdata !== expected)
      follow_text = "WRONG DATA";
    else
      follow_text = "right data";
    key = $sformatf("HOST_CMD %0s, %0s by the core, %0s, read after the release: %0s", response_name(response),
                    choose(started, "started", "not started"), choose(written, "written", "untouched"),
                    follow_text);
  endtask

  task automatic test_host_write_through_hresetn();
    string key;
    int total;
    if (!steps_given) begin
      first_step = -8 * 125;
      last_step = 8 * 125;
    end
    total = last_step - first_step + 1;

    note("host_write_through_hresetn: reference command without a reset");
    write_step(1'b0, 0, 0, key);
    note($sformatf("the core starts a command %0.3f ns after the hclk edge of its HOST_CMD address phase",
                   real'(go_delay_ps) / 1000.0));
    if ((go_delay_ps + HCLK_RISE_PS - CLK_RISE_PS) % CLK_PERIOD_PS != 0)
      fail("the start of the command is not on a clk edge");

    note($sformatf("fall of hresetn from %s to %s clk edges around the edge that starts the command",
                   signed_text(real'(first_step * step_ps) / 12500.0), signed_text(real'(last_step * step_ps) / 12500.0)));
    table_clear();
    for (int step = first_step; step <= last_step; step++) begin
      write_step(1'b1, longint'(step) * step_ps, step - first_step + 1, key);
      table_add(longint'(step) * step_ps, CLK_PERIOD_PS, "clk", key);
      show_progress(step - first_step + 1, total);
    end
    table_print("host_write_through_hresetn table, fall of hresetn relative to the clk edge at which the core starts the command:",
                CLK_PERIOD_PS, "clk");
  endtask
