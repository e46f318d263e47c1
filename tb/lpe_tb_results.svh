// Result bus monitor

  // Trailer flag bits
  localparam int TRAILER_OVERRUN   = 16;
  localparam int TRAILER_ROW_ERROR = 18;

  // A beat with a zero mask matches any record pair. A prefix entry marks a profile that may be cut short.
  typedef struct packed {
    logic        prefix;
    logic        last;
    logic [63:0] data;
    logic [63:0] mask;
  } expected_beat_t;

  expected_beat_t expected_beats[$];

  int     beats_accepted = 0;
  int     profiles_received = 0;
  int     profiles_cut = 0;
  int     profile_beat = 0;
  logic [63:0] last_trailer = '0;
  bit     prefix_active = 1'b0;
  bit     prefix_must_cut = 1'b0;
  logic [15:0] prefix_count = '0;

  // Ready control
  bit     hold_ready = 1'b0;
  bit     random_ready = 1'b0;
  int     ready_low_run = 0;
  int     ready_budget = -1;
  bit     cut_readout_seen = 1'b0;

  // Figures
  longint drain_marks[$];
  longint drain_worst = -1;

  logic        beat_waiting = 1'b0;
  logic [64:0] beat_held = '0;

  function automatic void expect_beat(logic last, logic [63:0] data, logic [63:0] mask = '1);
    expected_beat_t beat;
    beat.prefix = 1'b0;
    beat.last   = last;
    beat.data   = data;
    beat.mask   = mask;
    expected_beats.push_back(beat);
  endfunction

  // Bit 16 of a prefix entry demands that the profile be cut
  function automatic void expect_prefix(logic [15:0] count, bit must_cut = 1'b0);
    expected_beat_t beat;
    beat = '0;
    beat.prefix = 1'b1;
    beat.data[15:0] = count;
    beat.data[16] = must_cut;
    expected_beats.push_back(beat);
  endfunction

  function automatic logic [63:0] trailer(logic [15:0] count, logic [5:0] flags, logic [10:0] rows);
    return {21'd0, rows, 10'd0, flags, count};
  endfunction

  function automatic string beat_text(logic last, logic [63:0] data);
    if (last)
      return $sformatf("trailer 0x%016h (count %0d, flags 0b%06b, rows %0d)", data, data[15:0], data[21:16], data[42:32]);
    return $sformatf("records 0x%08h 0x%08h", data[63:32], data[31:0]);
  endfunction

  // Flush on core reset
  function automatic void flush_results();
    expected_beats.delete();
    prefix_active = 1'b0;
    profile_beat = 0;
    drain_marks.delete();
    beat_waiting = 1'b0;
  endfunction

  function automatic void accept_beat(logic last, logic [63:0] data);
    expected_beat_t head;
    bit cut;
    cut = 1'b0;
    beats_accepted++;
    if (expected_beats.size() == 0)
      fail($sformatf("unexpected beat after profile %0d: %s", profiles_received, beat_text(last, data)));
    head = expected_beats.pop_front();

    // Open a prefix profile
    if (head.prefix) begin
      prefix_active = 1'b1;
      prefix_count = head.data[15:0];
      prefix_must_cut = head.data[16];
      if (expected_beats.size() == 0)
        fail("prefix entry with no expected beats after it");
      head = expected_beats.pop_front();
    end

    // Skip to the trailer
    if (prefix_active && last && !head.last) begin
      while (!head.last) begin
        if (expected_beats.size() == 0)
          fail("cut profile with no trailer in the expected beats");
        head = expected_beats.pop_front();
      end
      head.data[TRAILER_OVERRUN] = 1'b1;
      cut = 1'b1;
    end else if (prefix_active && last) begin
      if (prefix_must_cut)
        fail($sformatf("profile %0d was sent whole, but the next frame started before its readout could finish",
                       profiles_received));
      head.mask[TRAILER_OVERRUN] = 1'b0;
    end

    if (last !== head.last || ((data ^ head.data) & head.mask) != 0)
      fail($sformatf("profile %0d beat %0d: expected %s under mask 0x%016h, seen %s",
                     profiles_received, profile_beat, beat_text(head.last, head.data), head.mask,
                     beat_text(last, data)));
    if (prefix_active && last && data[15:0] != prefix_count)
      fail($sformatf("cut profile carries count %0d, the case names %0d", data[15:0], prefix_count));

    profile_beat++;
    if (last) begin
      last_trailer = data;
      if (cut) begin
        profiles_cut++;
        note($sformatf("profile %0d cut after %0d beats, trailer has overrun", profiles_received, profile_beat - 1));
      end
      profiles_received++;
      profile_beat = 0;
      prefix_active = 1'b0;
      if (drain_marks.size() > 0) begin
        longint drain;
        drain = clk_cycle - drain_marks.pop_front();
        if (drain > drain_worst)
          drain_worst = drain;
      end
    end
  endfunction

  function automatic bit next_ready();
    bit ready;
    ready = 1'b1;
    if (random_ready) begin
      if (ready_low_run > 0) begin
        ready = 1'b0;
        ready_low_run--;
      end else if (random_below(64) == 0) begin
        ready = 1'b0;
        ready_low_run = 1 + random_below(48);
      end else begin
        ready = random_below(4) != 0;
      end
    end
    if (hold_ready || ready_budget == 0)
      ready = 1'b0;
    return ready;
  endfunction

  always @(negedge rst_n)
    beat_waiting = 1'b0;

  // Check and accept beats
  always @(negedge clk) begin : result_monitor
    bit ready;
    if (checks_armed) begin
      if ($isunknown({res_valid, res_last}))
        fail("res_valid or res_last is unknown");
      if (res_valid && (!rst_n || core_release_cycles < 3))
        fail("res_valid is high while the core is in reset");
      if (beat_waiting && (!res_valid || {res_last, res_data} !== beat_held))
        fail($sformatf("beat changed before it was accepted: %s became valid %0d, %s",
                       beat_text(beat_held[64], beat_held[63:0]), res_valid, beat_text(res_last, res_data)));
    end

    if (ready_budget >= 0 && res_valid)
      cut_readout_seen = 1'b1;
    ready = next_ready();
    res_ready = ready;
    if (rst_n && res_valid && ready) begin
      accept_beat(res_last, res_data);
      if (ready_budget > 0)
        ready_budget--;
    end
    beat_waiting = rst_n && res_valid && !ready;
    beat_held = {res_last, res_data};
  end

  // Wait for expected beats
  task automatic wait_drain(int timeout_cycles, string what);
    longint start;
    start = clk_cycle;
    while (expected_beats.size() != 0 || prefix_active) begin
      if (clk_cycle - start > timeout_cycles)
        fail($sformatf("%s: %0d expected beats still missing after %0d core cycles (profile %0d, beat %0d)",
                       what, expected_beats.size(), timeout_cycles, profiles_received, profile_beat));
      drive_idle(1);
    end
  endtask
