// Register lag tests

  localparam int LAG_LIMIT = 10;
  localparam int LAG_TRIALS = 16;
  localparam int LAG_EDGES = 40;
  localparam int ANSWER_EDGES = 16;
  localparam int COMMAND_LIMIT = 100;
  localparam logic [31:0] THRESH_BASE = 32'h0040_0010;
  localparam logic [31:0] HOST_PATTERN = 32'hC3A5_0F5A;

  // Transfers on the bus
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } bus_item;

  typedef struct {
    longint      edge_ps;
    logic [11:0] address;
    logic        write;
    bit          in_reset;
    int          response;
    logic [31:0] rdata;
  } bus_record;

  bus_record bus_log[$];
  bus_record bus_flight;
  bit        bus_logging = 1'b0;
  bit        bus_busy = 1'b0;
  bit        edge_ready = 1'b1;

  // Log every transfer that the slave samples
  // A transfer sampled while the slave's synchronized reset is still low is marked, because the slave
  // ignores it and its OKAY-looking response answers nothing.
  always @(posedge hclk) begin
    edge_ready = hreadyout === 1'b1;
    if (bus_busy && hreadyout === 1'b1) begin
      bus_flight.response = hresp === 1'b0 ? RESP_OKAY : RESP_ERROR;
      bus_flight.rdata = hrdata;
      bus_log.push_back(bus_flight);
      bus_busy = 1'b0;
    end
    if (bus_logging && hsel && htrans[1] && hreadyout === 1'b1) begin
      bus_flight.edge_ps = now_ps();
      bus_flight.address = haddr;
      bus_flight.write = hwrite;
      bus_flight.in_reset = dut.ahb_rst_n !== 1'b1;
      bus_flight.response = RESP_BAD;
      bus_flight.rdata = '0;
      bus_busy = 1'b1;
    end
  end

  // Drive an address phase at every hclk edge
  // The first one goes to the next hclk edge. An address is held while hready is low, and the list repeats
  // from repeat_from once it runs out.
  task automatic stream(bus_item items[$], int repeat_from, int edges);
    int index;
    index = 0;
    bus_log.delete();
    bus_logging = 1'b1;
    @(negedge hclk);
    repeat (edges) begin
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = items[index].write;
      haddr = items[index].address;
      hsize = 3'd2;
      @(negedge hclk);
      if (edge_ready) begin
        hwdata = items[index].data;
        index++;
        if (index == items.size())
          index = repeat_from;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    repeat (3) @(negedge hclk);
    bus_logging = 1'b0;
  endtask

  function automatic bus_item read_item(logic [11:0] address);
    return '{1'b0, address, 32'h0};
  endfunction

  function automatic bus_item write_item(logic [11:0] address, logic [31:0] data);
    return '{1'b1, address, data};
  endfunction

  // Edge counts
  // The first hclk edge after a moment is edge 1.
  function automatic int edge_number(longint edge_ps, longint moment_ps);
    if (edge_ps <= moment_ps)
      return -int'((moment_ps - edge_ps) / HCLK_PERIOD_PS);
    return int'((edge_ps - moment_ps + HCLK_PERIOD_PS - 1) / HCLK_PERIOD_PS);
  endfunction

  function automatic longint hclk_edge_after(longint moment_ps);
    return HCLK_RISE_PS + ((moment_ps - HCLK_RISE_PS) / HCLK_PERIOD_PS + 1) * HCLK_PERIOD_PS;
  endfunction

  function automatic real offset_ns(longint moment_ps, longint first_edge_ps, longint period_ps);
    return real'(((moment_ps - first_edge_ps) % period_ps + period_ps) % period_ps) / 1000.0;
  endfunction

  function automatic string lag_text(int lag);
    if (lag < 0)
      return $sformatf(">%0d", LAG_EDGES);
    return $sformatf("%0d", lag);
  endfunction

  // Core events with reads back to back
  task automatic lag_trial(int trial, output int frame_lag, output int done_lag, output int ready_lag,
                           output string row);
    bit ready;
    bit seen_clear;
    bit launch_seen;
    longint launch_ps;
    longint e0_ps;
    longint first_read_ps;
    longint accept_ps;
    longint write_end_ps;
    logic [31:0] count_before;
    logic [31:0] irq_before;
    logic [31:0] thresh;
    bus_item items[$];
    int accept_cycles;
    int launch_offset;

    restart();
    configure(window_value(0, 64, 0), CTRL_ENABLE, ready);
    if (!ready)
      fail("the core did not take the configuration");
    ahb_read(REG_FRAME_COUNT, count_before);
    ahb_read(REG_IRQ_STATUS, irq_before);
    if (irq_before !== 32'h0)
      fail($sformatf("IRQ_STATUS reads 0x%08h before the frame", irq_before));
    clear_records();

    // Place the pair at E0 and the reads from the next hclk edge
    // E0 is placed after the load of a status word if one comes within 40 clk edges, and after the 40th edge
    // otherwise, at least trial + 1 clk edges later and on the trial's clk edge of the 100 ns pattern. Where
    // the handshake sends words without a change, the trials so step E0 through its round trip as well as
    // through every phase against hclk.
    repeat (20) @(posedge clk);
    launch_seen = 1'b0;
    fork : find_launch
      begin
        @(posedge clk iff dut.u_cdc_status.launch);
        launch_seen = 1'b1;
      end
      repeat (40) @(posedge clk);
    join_any
    disable find_launch;
    launch_ps = now_ps();
    launch_offset = trial + 1;
    while (((launch_ps - CLK_RISE_PS) / CLK_PERIOD_PS + launch_offset) % 8 != trial % 8)
      launch_offset++;
    e0_ps = launch_ps + longint'(launch_offset) * CLK_PERIOD_PS;
    first_read_ps = hclk_edge_after(e0_ps);
    items = '{read_item(REG_FRAME_COUNT), read_item(REG_IRQ_STATUS)};
    fork
      begin
        repeat (launch_offset - 1) @(posedge clk);
        drive_pair({pixel_value(0, 1), pixel_value(0, 0)}, 1'b1, 1'b1, 1'b1);
        drive_idle(1);
      end
      begin
        wait_until_ps(first_read_ps - HCLK_HALF_PS - 1000);
        stream(items, 0, LAG_EDGES);
      end
    join

    // Find the trailer
    if (trailers.size() != 1)
      fail($sformatf("%0d trailers for the one-pair frame", trailers.size()));
    if (trailers[0][15:0] !== 16'(count_before + 1) || trailer_beats[0] != 0)
      flaw($sformatf("one-pair frame: trailer 0x%016h after %0d beats", trailers[0], trailer_beats[0]));
    accept_ps = trailer_ps[0];
    accept_cycles = int'((accept_ps - e0_ps) / CLK_PERIOD_PS);

    // Find the first new reads
    frame_lag = -1;
    done_lag = -1;
    foreach (bus_log[index]) begin
      if (bus_log[index].response != RESP_OKAY)
        flaw($sformatf("read 0x%03h answered %s", bus_log[index].address, response_name(bus_log[index].response)));
      if (bus_log[index].address == REG_FRAME_COUNT && frame_lag < 0) begin
        if (bus_log[index].rdata == count_before + 1)
          frame_lag = edge_number(bus_log[index].edge_ps, e0_ps) + 1;
        else if (bus_log[index].rdata != count_before)
          flaw($sformatf("FRAME_COUNT reads %0d, before the frame %0d", bus_log[index].rdata, count_before));
      end
      if (bus_log[index].address == REG_IRQ_STATUS && done_lag < 0 && bus_log[index].rdata[0]) begin
        done_lag = edge_number(bus_log[index].edge_ps, accept_ps) + 1;
        if (done_lag <= 1)
          flaw("profile_done reads set before the trailer is accepted");
      end
    end

    // Write THRESH and read STATUS from the end of its data phase
    write_end_ps = next_on_grid(HCLK_RISE_PS + (trial % 5) * HCLK_PERIOD_PS, now_ps() + 400000);
    thresh = THRESH_BASE + 32'(trial + 1);
    items = '{write_item(REG_THRESH, thresh), read_item(REG_STATUS)};
    wait_until_ps(write_end_ps - HCLK_PERIOD_PS - HCLK_HALF_PS - 1000);
    stream(items, 1, LAG_EDGES);

    // Count from the first read of core_ready clear
    // The read whose address phase is at W still sees the flag of the old set.
    ready_lag = -1;
    seen_clear = 1'b0;
    foreach (bus_log[index]) begin
      if (bus_log[index].write || ready_lag >= 0)
        continue;
      if (!bus_log[index].rdata[0])
        seen_clear = 1'b1;
      else if (seen_clear)
        ready_lag = int'((bus_log[index].edge_ps - write_end_ps) / HCLK_PERIOD_PS) + 1;
    end
    if (!seen_clear)
      flaw("STATUS.core_ready never reads clear after the THRESH write");

    row = $sformatf("  %5d  %10.2f ns  %12s  %12d clk  %11s  %12s  %8.2f ns  %10s", trial + 1,
                    offset_ns(e0_ps, HCLK_RISE_PS, HCLK_PERIOD_PS),
                    launch_seen ? $sformatf("%0d clk", launch_offset) : "no load", accept_cycles,
                    lag_text(frame_lag), lag_text(done_lag), offset_ns(write_end_ps, CLK_RISE_PS, CLK_PERIOD_PS),
                    lag_text(ready_lag));
  endtask

  task automatic test_register_lag();
    string rows[$];
    string row;
    int frame_lag;
    int done_lag;
    int ready_lag;
    int frame_worst;
    int done_worst;
    int ready_worst;

    note($sformatf("register_lag: %0d trials of a one-pair frame at E0, reads of FRAME_COUNT and IRQ_STATUS back to back",
                   LAG_TRIALS));
    frame_worst = 0;
    done_worst = 0;
    ready_worst = 0;
    for (int trial = 0; trial < LAG_TRIALS; trial++) begin
      lag_trial(trial, frame_lag, done_lag, ready_lag, row);
      note($sformatf("  trial %0d: FRAME_COUNT %s, profile_done %s, core_ready %s", trial + 1, lag_text(frame_lag),
                     lag_text(done_lag), lag_text(ready_lag)));
      rows.push_back(row);
      frame_worst = frame_lag < 0 || frame_worst < 0 ? -1 : (frame_lag > frame_worst ? frame_lag : frame_worst);
      done_worst = done_lag < 0 || done_worst < 0 ? -1 : (done_lag > done_worst ? done_lag : done_worst);
      ready_worst = ready_lag < 0 || ready_worst < 0 ? -1 : (ready_lag > ready_worst ? ready_lag : ready_worst);
    end

    $display("register_lag table, hclk edge that ends the data phase of the first read of the change, limit %0d:",
             LAG_LIMIT);
    $display("  trial  E0 after hclk  E0 after load  trailer after E0  FRAME_COUNT  profile_done  W after clk  core_ready");
    foreach (rows[index])
      $display("%s", rows[index]);
    $display("  worst  %13s  %13s  %16s  %11s  %12s  %11s  %10s", "", "", "", lag_text(frame_worst),
             lag_text(done_worst), "", lag_text(ready_worst));

    if (frame_worst < 0 || frame_worst > LAG_LIMIT)
      flaw($sformatf("FRAME_COUNT first reads new at hclk edge %s after the pair, limit %0d", lag_text(frame_worst),
                     LAG_LIMIT));
    if (done_worst < 0 || done_worst > LAG_LIMIT)
      flaw($sformatf("profile_done first reads set at hclk edge %s after the trailer is accepted, limit %0d",
                     lag_text(done_worst), LAG_LIMIT));
    if (ready_worst < 0 || ready_worst > LAG_LIMIT)
      flaw($sformatf("core_ready first reads set at hclk edge %s after the THRESH write, limit %0d",
                     lag_text(ready_worst), LAG_LIMIT));
  endtask

  // Reset rises at every ordering against both clocks
  // In zero delay only the order of edges matters, so each phase sits midway between two neighbouring clk or
  // hclk edges of the 100 ns pattern, with the clk edges also shifted by the reset's length for its fall.
  function automatic void reset_phases(ref longint phases[$]);
    longint edges[$];
    longint sorted[$];
    longint next_edge;
    edges.delete();
    for (int k = 0; k < 8; k++) begin
      edges.push_back((CLK_RISE_PS + k * CLK_PERIOD_PS) % GRID_PS);
      edges.push_back((CLK_RISE_PS + k * CLK_PERIOD_PS + hold_ps) % GRID_PS);
    end
    for (int k = 0; k < 5; k++)
      edges.push_back((HCLK_RISE_PS + k * HCLK_PERIOD_PS) % GRID_PS);
    edges.sort();
    sorted.delete();
    foreach (edges[index])
      if (sorted.size() == 0 || sorted[sorted.size() - 1] != edges[index])
        sorted.push_back(edges[index]);
    phases.delete();
    foreach (sorted[index]) begin
      next_edge = index + 1 < sorted.size() ? sorted[index + 1] : sorted[0] + GRID_PS;
      phases.push_back(((sorted[index] + next_edge) / 2) % GRID_PS);
    end
  endfunction

  function automatic string reset_name(bit ahb_side);
    return ahb_side ? "hresetn" : "rst_n";
  endfunction

  // HOST_CMD writes with go clear at every edge after the rise
  task automatic answer_trial(bit ahb_side, longint phase_ps, output string answers, output int first_okay,
                              output int late_errors);
    bit ready;
    longint rise_ps;
    bus_item items[$];
    int number;
    byte marks[ANSWER_EDGES];

    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration after the restart", ready);
    if (!ready)
      fail("the core is not configured and halted after the restart");

    rise_ps = next_on_grid(phase_ps, now_ps() + 200000);
    pulse_at(ahb_side, rise_ps - hold_ps, hold_ps);
    items = '{write_item(REG_HOST_CMD, 32'h0)};
    wait_until_ps(hclk_edge_after(rise_ps) - HCLK_HALF_PS - 1000);
    stream(items, 0, ANSWER_EDGES);
    if (pulse_rise_ps != rise_ps)
      fail($sformatf("%s rose at %0d ps, planned for %0d ps", reset_name(ahb_side), pulse_rise_ps, rise_ps));

    // Mark each edge
    foreach (marks[index])
      marks[index] = "-";
    first_okay = -1;
    late_errors = 0;
    foreach (bus_log[index]) begin
      number = edge_number(bus_log[index].edge_ps, rise_ps);
      if (number < 1 || number > ANSWER_EDGES)
        fail($sformatf("a HOST_CMD write sampled at hclk edge %0d after the rise", number));
      if (bus_log[index].in_reset)
        marks[number - 1] = "R";
      else if (bus_log[index].response == RESP_OKAY)
        marks[number - 1] = "O";
      else
        marks[number - 1] = "E";
      if (!bus_log[index].in_reset && bus_log[index].response == RESP_OKAY && first_okay < 0)
        first_okay = number;
      if (!bus_log[index].in_reset && bus_log[index].response != RESP_OKAY && number >= 3)
        late_errors++;
    end
    answers = "";
    foreach (marks[index])
      answers = {answers, string'(marks[index])};
  endtask

  // One HOST_CMD read with go set at the third edge after the rise
  task automatic command_trial(bit ahb_side, longint phase_ps, output string outcome, output bit good);
    bit ready;
    bit refused;
    bit busy_clear;
    longint rise_ps;
    longint command_ps;
    longint data_end_ps;
    logic [31:0] unused;
    logic [31:0] rdata;
    bus_item items[$];
    int response;
    int done_edge;
    int ready_edge;
    int number;

    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration after the restart", ready);
    if (!ready)
      fail("the core is not configured and halted after the restart");

    rise_ps = next_on_grid(phase_ps, now_ps() + 200000);
    pulse_at(ahb_side, rise_ps - hold_ps, hold_ps);
    command_ps = hclk_edge_after(rise_ps) + 2 * HCLK_PERIOD_PS;
    data_end_ps = command_ps + HCLK_PERIOD_PS;
    wait_until_ps(command_ps - HCLK_HALF_PS - 1000);
    ahb_transfer(1'b1, REG_HOST_CMD, HOST_CMD_READ, unused, response);

    // Read STATUS and IRQ_STATUS back to back
    items = '{read_item(REG_STATUS), read_item(REG_IRQ_STATUS)};
    stream(items, 0, COMMAND_LIMIT);
    refused = 1'b0;
    busy_clear = 1'b0;
    done_edge = -1;
    ready_edge = -1;
    foreach (bus_log[index]) begin
      number = int'((bus_log[index].edge_ps - data_end_ps) / HCLK_PERIOD_PS) + 1;
      if (bus_log[index].address == REG_STATUS) begin
        refused |= bus_log[index].rdata[3];
        if (bus_log[index].rdata[0] && ready_edge < 0)
          ready_edge = number;
        if (done_edge >= 0 && !bus_log[index].rdata[2])
          busy_clear = 1'b1;
      end else if (bus_log[index].rdata[6] && done_edge < 0) begin
        done_edge = number;
      end
    end
    ahb_read(REG_HOST_RDATA, rdata);

    good = response == RESP_OKAY && !refused && done_edge >= 0 && busy_clear && rdata === HOST_PATTERN;
    outcome = $sformatf("%-6s  %-7s  %-9s  %-10s  %s", response_name(response), refused ? "yes" : "no",
                        done_edge < 0 ? $sformatf(">%0d", COMMAND_LIMIT) : $sformatf("W+%0d", done_edge),
                        ready_edge < 0 ? $sformatf(">%0d", COMMAND_LIMIT) : $sformatf("W+%0d", ready_edge),
                        rdata === HOST_PATTERN ? "word" : $sformatf("0x%08h", rdata));
    if (response != RESP_OKAY)
      flaw($sformatf("HOST_CMD read at the third hclk edge after %s rose answered %s", reset_name(ahb_side),
                     response_name(response)));
    else if (refused)
      flaw($sformatf("HOST_CMD read at the third hclk edge after %s rose was refused", reset_name(ahb_side)));
    else if (done_edge < 0 || !busy_clear)
      flaw($sformatf("HOST_CMD read at the third hclk edge after %s rose did not complete within %0d hclk cycles",
                     reset_name(ahb_side), COMMAND_LIMIT));
    else if (rdata !== HOST_PATTERN)
      flaw($sformatf("HOST_CMD read after %s returned 0x%08h, the word holds 0x%08h", reset_name(ahb_side), rdata,
                     HOST_PATTERN));
  endtask

  task automatic test_host_cmd_after_reset();
    longint phases[$];
    string answers;
    string outcome;
    string rows[$];
    bit ready;
    bit done;
    bit good;
    int first_okay;
    int late_errors;
    logic [31:0] rdata;

    // Load bank 0 word 0, where HOST_ADDR points after either reset
    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration", ready);
    ahb_write(REG_HOST_ADDR, 32'h0);
    ahb_write(REG_HOST_WDATA, HOST_PATTERN);
    host_command(HOST_CMD_WRITE, done, rdata);
    host_command(HOST_CMD_READ, done, rdata);
    if (!done || rdata !== HOST_PATTERN)
      fail($sformatf("bank 0 word 0 reads 0x%08h after writing 0x%08h", rdata, HOST_PATTERN));

    reset_phases(phases);
    for (int side = 0; side < 2; side++) begin
      note($sformatf("host_cmd_after_reset: %s held %0.1f ns, rising at %0d phases of the 100 ns pattern",
                     reset_name(side[0]), real'(hold_ps) / 1000.0, phases.size()));
      rows.delete();
      foreach (phases[index]) begin
        answer_trial(side[0], phases[index], answers, first_okay, late_errors);
        if (first_okay != 3)
          flaw($sformatf("after %s rising %0.3f ns past an hclk edge, the first OKAY HOST_CMD write is at edge %s",
                         reset_name(side[0]), offset_ns(phases[index], HCLK_RISE_PS, HCLK_PERIOD_PS),
                         first_okay < 0 ? "none" : $sformatf("%0d", first_okay)));
        if (late_errors != 0)
          flaw($sformatf("after %s rising %0.3f ns past an hclk edge, %0d HOST_CMD writes from edge 3 on answered ERROR",
                         reset_name(side[0]), offset_ns(phases[index], HCLK_RISE_PS, HCLK_PERIOD_PS), late_errors));
        command_trial(side[0], phases[index], outcome, good);
        rows.push_back($sformatf("  %12.2f ns  %6.2f ns  %s  %10s  %s", offset_ns(phases[index], HCLK_RISE_PS,
                                 HCLK_PERIOD_PS), offset_ns(phases[index], CLK_RISE_PS, CLK_PERIOD_PS), answers,
                                 first_okay < 0 ? "none" : $sformatf("%0d", first_okay), outcome));
        note($sformatf("  phase %0d of %0d: %s, first OKAY at edge %0d, read at edge 3 %s", index + 1, phases.size(),
                       answers, first_okay, good ? "completed" : "FAILED"));
      end
      $display("host_cmd_after_reset table, %s held %0.1f ns, answers to HOST_CMD writes at hclk edges 1 to %0d after the rise (R in reset, E ERROR, O OKAY, - not sampled), then a read at edge 3 with its data phase ending at W:",
               reset_name(side[0]), real'(hold_ps) / 1000.0, ANSWER_EDGES);
      $display("  rise after hclk  after clk  %-16s  first OKAY  answer  refused  host_done  core_ready  HOST_RDATA",
               "answers");
      foreach (rows[index])
        $display("%s", rows[index]);
    end
  endtask

  // Command completion after a reset
  localparam int BUSY_LIMIT = 15;
  localparam int BUSY_READS = 40;
  localparam int FIRST_COMMAND_EDGE = 3;
  localparam int LAST_COMMAND_EDGE = 12;

  // Check the bank writes of one command to a given word
  task automatic check_word_writes(bit write, logic [11:0] target, logic [31:0] data, output bit written);
    written = 1'b0;
    foreach (bank_touched[bank, address]) begin
      if (!bank_touched[bank][address])
        continue;
      if (!write || bank != target[11:9] || address != target[8:0])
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

  function automatic string command_name(bit write);
    return choose(write, "write", "read");
  endfunction

  // Run one HOST_CMD with go set at the k-th hclk edge after the rise, then read STATUS at every edge
  task automatic completion_trial(bit ahb_side, bit write, int command_edge, longint phase_ps, int index,
                                  output int busy_edge);
    bit ready;
    bit done;
    bit written;
    bit rewrite;
    bit seen_busy;
    bit stop;
    longint rise_ps;
    longint first_ps;
    longint data_end_ps;
    logic [11:0] target;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] irq_status;
    logic [31:0] rdata;
    logic [31:0] word;
    bus_item items[$];
    int command_at;
    int number;
    string where;

    // Choose the word
    // hresetn clears HOST_ADDR and HOST_WDATA, so they are written again at the two edges ahead of the
    // command. The slave serves nothing before edge 3, so commands at edges 3 and 4 take the reset values
    // (bank 0 word 0, data 0).
    rewrite = ahb_side && command_edge >= FIRST_COMMAND_EDGE + 2;
    target = ahb_side && !rewrite ? 12'h000 : HOST_TARGET;
    old_word = 32'hA500_0000 | 32'(index);
    new_word = ahb_side && !rewrite ? 32'h0 : 32'h5B00_0000 | 32'(index);
    where = $sformatf("%s %s at edge %0d, rise %0.2f ns after hclk", reset_name(ahb_side), command_name(write),
                      command_edge, offset_ns(phase_ps, HCLK_RISE_PS, HCLK_PERIOD_PS));
    busy_edge = -1;

    restart();
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED, STATUS_CORE_READY | STATUS_HALTED, 400,
                  "configuration after the restart", ready);
    if (!ready)
      fail("the core is not configured and halted after the restart");

    // Load the old word and set up the command
    ahb_write(REG_HOST_ADDR, 32'(target));
    ahb_write(REG_HOST_WDATA, old_word);
    host_command(HOST_CMD_WRITE, done, rdata);
    if (!done)
      fail($sformatf("bank %0d word 0x%03h was not loaded before the reset", target[11:9], target[8:0]));
    ahb_write(REG_HOST_WDATA, new_word);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    clear_records();

    // Place the reset and the command
    rise_ps = next_on_grid(phase_ps, now_ps() + 200000);
    pulse_at(ahb_side, rise_ps - hold_ps, hold_ps);
    items.delete();
    if (rewrite) begin
      items.push_back(write_item(REG_HOST_ADDR, 32'(target)));
      items.push_back(write_item(REG_HOST_WDATA, new_word));
    end
    items.push_back(write_item(REG_HOST_CMD, write ? HOST_CMD_WRITE : HOST_CMD_READ));
    items.push_back(read_item(REG_STATUS));
    first_ps = hclk_edge_after(rise_ps) + longint'(command_edge - 1 - (rewrite ? 2 : 0)) * HCLK_PERIOD_PS;
    wait_until_ps(first_ps - HCLK_HALF_PS - 1000);
    stream(items, items.size() - 1, items.size() - 1 + BUSY_READS);
    if (pulse_rise_ps != rise_ps)
      fail($sformatf("%s rose at %0d ps, planned for %0d ps", reset_name(ahb_side), pulse_rise_ps, rise_ps));

    // Find the command and its answer
    command_at = -1;
    foreach (bus_log[position]) begin
      if (command_at >= 0)
        continue;
      if (bus_log[position].write && bus_log[position].address == REG_HOST_CMD)
        command_at = position;
      else if (bus_log[position].in_reset || bus_log[position].response != RESP_OKAY)
        flaw($sformatf("%s: write 0x%03h answered %s", where, bus_log[position].address,
                       choose(bus_log[position].in_reset, "in reset", response_name(bus_log[position].response))));
    end
    if (command_at < 0)
      fail($sformatf("%s: the HOST_CMD write was never sampled", where));
    number = edge_number(bus_log[command_at].edge_ps, rise_ps);
    if (number != command_edge)
      fail($sformatf("%s: the HOST_CMD write was sampled at hclk edge %0d", where, number));
    if (bus_log[command_at].in_reset || bus_log[command_at].response != RESP_OKAY) begin
      flaw($sformatf("%s: the HOST_CMD write answered %s", where,
                     choose(bus_log[command_at].in_reset, "in reset", response_name(bus_log[command_at].response))));
      return;
    end
    data_end_ps = bus_log[command_at].edge_ps + HCLK_PERIOD_PS;

    // Find the first read of host_busy clear
    // The read whose address phase is at W still shows STATUS from before the command, so the count
    // starts at W+1, where host_busy must read set.
    seen_busy = 1'b0;
    stop = 1'b0;
    foreach (bus_log[position]) begin
      if (stop || position <= command_at || bus_log[position].address != REG_STATUS)
        continue;
      number = int'((bus_log[position].edge_ps - data_end_ps) / HCLK_PERIOD_PS);
      if (number < 1)
        continue;
      if (bus_log[position].response != RESP_OKAY || $isunknown(bus_log[position].rdata[3:0])) begin
        flaw($sformatf("%s: STATUS read at W+%0d answered %s with 0x%08h", where, number,
                       response_name(bus_log[position].response), bus_log[position].rdata));
        stop = 1'b1;
      end else if (bus_log[position].rdata[3]) begin
        flaw($sformatf("%s: STATUS.host_refused reads set at W+%0d", where, number));
        stop = 1'b1;
      end else if (bus_log[position].rdata[2]) begin
        seen_busy = 1'b1;
      end else if (!seen_busy) begin
        flaw($sformatf("%s: STATUS.host_busy reads clear at W+%0d without reading set", where, number));
        stop = 1'b1;
      end else begin
        busy_edge = number;
        stop = 1'b1;
      end
    end
    if (busy_edge < 0 && !stop)
      flaw($sformatf("%s: STATUS.host_busy still set after %0d reads", where, BUSY_READS));
    else if (busy_edge > BUSY_LIMIT)
      flaw($sformatf("%s: STATUS.host_busy first reads clear at W+%0d, limit W+%0d", where, busy_edge, BUSY_LIMIT));

    // Check the word that the command moved
    ahb_read(REG_IRQ_STATUS, irq_status);
    ahb_read(REG_HOST_RDATA, rdata);
    if (irq_status[6] !== 1'b1)
      flaw($sformatf("%s: IRQ_STATUS reads 0x%08h, host_done not set", where, irq_status));
    if (!write && rdata !== old_word)
      flaw($sformatf("%s: HOST_RDATA reads 0x%08h, the word holds 0x%08h", where, rdata, old_word));
    check_word_writes(write, target, new_word, written);
    if (write) begin
      if (!written)
        flaw($sformatf("%s: bank %0d word 0x%03h was not written", where, target[11:9], target[8:0]));
      host_command(HOST_CMD_READ, done, word);
      if (!done || word !== new_word)
        flaw($sformatf("%s: the word reads back as 0x%08h (host_done %0d), written 0x%08h", where, word, done,
                       new_word));
    end
  endtask

  task automatic test_host_cmd_completion_after_reset();
    longint phases[$];
    string cells[LAST_COMMAND_EDGE + 1][4];
    int busy_edge;
    int lowest;
    int highest;
    int missed;
    int index;
    int column;

    // Sweep each reset, command and edge over every phase
    reset_phases(phases);
    index = 0;
    for (int side = 0; side < 2; side++)
      for (int kind = 0; kind < 2; kind++) begin
        column = 2 * side + kind;
        note($sformatf("host_cmd_completion_after_reset: %s held %0.1f ns at %0d phases, HOST_CMD %s at hclk edges %0d to %0d after the rise",
                       reset_name(side[0]), real'(hold_ps) / 1000.0, phases.size(), command_name(kind[0]),
                       FIRST_COMMAND_EDGE, LAST_COMMAND_EDGE));
        for (int command_edge = FIRST_COMMAND_EDGE; command_edge <= LAST_COMMAND_EDGE; command_edge++) begin
          lowest = 1000;
          highest = -1;
          missed = 0;
          foreach (phases[position]) begin
            completion_trial(side[0], kind[0], command_edge, phases[position], index, busy_edge);
            index++;
            if (busy_edge < 0) begin
              missed++;
            end else begin
              lowest = busy_edge < lowest ? busy_edge : lowest;
              highest = busy_edge > highest ? busy_edge : highest;
            end
          end
          if (highest < 0)
            cells[command_edge][column] = "none";
          else if (lowest == highest)
            cells[command_edge][column] = $sformatf("W+%0d", lowest);
          else
            cells[command_edge][column] = $sformatf("W+%0d to %0d", lowest, highest);
          if (missed != 0)
            cells[command_edge][column] = $sformatf("%s, %0d none", cells[command_edge][column], missed);
          note($sformatf("  %s %s at edge %0d: host_busy clear at %s over %0d phases%s", reset_name(side[0]),
                         command_name(kind[0]), command_edge, cells[command_edge][column], phases.size(),
                         choose(highest > BUSY_LIMIT || missed != 0, ", FAIL", "")));
        end
      end

    // Print the range of each k
    $display("host_cmd_completion_after_reset table, resets held %0.1f ns at %0d phases, HOST_CMD with go set sampled at hclk edge k after the rise, address phase of the first STATUS read with host_busy clear, from W (the edge that ends the command's data phase), limit W+%0d:",
             real'(hold_ps) / 1000.0, phases.size(), BUSY_LIMIT);
    $display("  %2s  %-16s  %-16s  %-16s  %-16s", "k", "rst_n read", "rst_n write", "hresetn read", "hresetn write");
    for (int command_edge = FIRST_COMMAND_EDGE; command_edge <= LAST_COMMAND_EDGE; command_edge++)
      $display("  %2d  %-16s  %-16s  %-16s  %-16s", command_edge, cells[command_edge][0], cells[command_edge][1],
               cells[command_edge][2], cells[command_edge][3]);
  endtask
