// Case file player

  localparam int CASE_DEPTH = 1 << 18;

  localparam logic [7:0] OP_AHB_WRITE     = 8'h01;
  localparam logic [7:0] OP_AHB_CHECK     = 8'h02;
  localparam logic [7:0] OP_WAIT_STATUS   = 8'h03;
  localparam logic [7:0] OP_PAIR          = 8'h10;
  localparam logic [7:0] OP_IDLE          = 8'h11;
  localparam logic [7:0] OP_EXPECT        = 8'h20;
  localparam logic [7:0] OP_EXPECT_PREFIX = 8'h21;
  localparam logic [7:0] OP_WAIT_DRAIN    = 8'h30;
  localparam logic [7:0] OP_MARK          = 8'h31;
  localparam logic [7:0] OP_END           = 8'hFF;

  // Lines that the file does not fill keep this opcode, which makes a file without END fail.
  localparam logic [95:0] CASE_UNFILLED = {8'hEE, 88'd0};

  logic [95:0] case_commands [0:CASE_DEPTH-1];
  string       case_folder = "tests/cases";

  // Player options
  logic [15:0] case_count_offset = '0;
  bit          case_force_seed = 1'b0;
  bit          case_wait_before_sof = 1'b0;
  bit          case_cut_prefix = 1'b0;

  // Throughput records
  int     frame_pixels[$];
  longint frame_cycles[$];
  int     pairs_in_frame = 0;
  longint frame_first_cycle = 0;
  longint last_pair_cycle = 0;
  int     frames_sent = 0;

  task automatic drive_pair(logic [19:0] data, logic sof, logic eol, logic eof);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    pix_eof = eof;
    last_pair_cycle = clk_cycle;
  endtask

  // Drive idle cycles with random data and flags, which the core must ignore.
  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_data = 20'(random_next());
      {pix_sof, pix_eol, pix_eof} = 3'(random_next());
    end
  endtask

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pixels_quiet();
    if (pix_valid)
      drive_idle(1);
  endtask

  function automatic void record_pair(logic sof, logic eof);
    if (sof) begin
      pairs_in_frame = 0;
      frame_first_cycle = last_pair_cycle;
    end
    pairs_in_frame++;
    if (eof) begin
      frame_pixels.push_back(2 * pairs_in_frame);
      frame_cycles.push_back(last_pair_cycle - frame_first_cycle + 1);
      frames_sent++;
    end
  endfunction

  // Drop res_ready after a few beats of the next profile to make the frame after it overrun the readout.
  task automatic cut_next_profile();
    ready_budget = random_below(96);
    cut_readout_seen = 1'b0;
    note($sformatf("res_ready drops after %0d beats of the next profile, until the frame after it starts", ready_budget));
  endtask

  // Release the overrun hold
  task automatic release_cut();
    ready_budget = -1;
    fork
      begin
        clk_wait(16);
        hold_ready = 1'b0;
      end
    join_none
    hold_ready = 1'b1;
  endtask

  // Stretch the gap until the earlier profiles are in. This relies on every frame of the case making a profile.
  task automatic wait_profiles(int count, string what);
    longint start;
    start = clk_cycle;
    while (profiles_received < count) begin
      if (clk_cycle - start > 100000)
        fail($sformatf("%s: %0d of %0d profiles after 100000 core cycles", what, profiles_received, count));
      drive_idle(1);
    end
  endtask

  task automatic load_case(string path, output int length);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("case file %s cannot be read", path));
    $fclose(file);
    for (int index = 0; index < CASE_DEPTH; index++)
      case_commands[index] = CASE_UNFILLED;
    $readmemh(path, case_commands);
    length = 0;
    while (length < CASE_DEPTH && case_commands[length][95:88] != OP_END) begin
      if (case_commands[length] == CASE_UNFILLED)
        fail($sformatf("%s ends at command %0d without END", path, length));
      length++;
    end
    if (length == CASE_DEPTH)
      fail($sformatf("%s has no END within %0d commands", path, CASE_DEPTH));
  endtask

  function automatic void check_unused(string path, int index, logic [87:0] body, logic [87:0] used);
    if ((body & ~used) != 0)
      fail($sformatf("%s command %0d: bits outside the fields of opcode 0x%02h are set (0x%022h)",
                     path, index, case_commands[index][95:88], body));
  endfunction

  task automatic play_case_body(string name);
    string path;
    int length;
    int pairs;
    int profiles_base;
    int frames_base;
    int prefixes;
    bit seed_forced;
    logic [95:0] command;
    logic [31:0] data;
    logic [63:0] beat;

    path = {case_folder, "/", name, ".hex"};
    load_case(path, length);
    note($sformatf("case %s: %0d commands, frame counts offset by %0d", name, length, case_count_offset));
    pairs = 0;
    profiles_base = profiles_received;
    frames_base = frames_sent;
    prefixes = 0;
    seed_forced = 1'b0;

    for (int index = 0; index < length; index++) begin
      command = case_commands[index];
      case (command[95:88])
        OP_AHB_WRITE: begin
          check_unused(path, index, command[87:0], {12'd0, 12'hFFF, 32'd0, 32'hFFFF_FFFF});
          data = command[31:0];
          // Force the first dark frame of a replay to seed, because the core may have seen dark frames since rst_n.
          if (case_force_seed && !seed_forced && command[75:64] == REG_CTRL && data[1]) begin
            data = data | CTRL_SEED;
            seed_forced = 1'b1;
          end
          pixels_quiet();
          note($sformatf("case %s: write 0x%03h = 0x%08h", name, command[75:64], data));
          ahb_write(command[75:64], data);
        end

        OP_AHB_CHECK: begin
          check_unused(path, index, command[87:0], {12'd0, 12'hFFF, 64'hFFFF_FFFF_FFFF_FFFF});
          data = command[31:0];
          if (command[75:64] == REG_FRAME_COUNT)
            data[15:0] = data[15:0] + case_count_offset;
          pixels_quiet();
          ahb_check(command[75:64], command[63:32], data, $sformatf("case %s command %0d", name, index));
        end

        OP_WAIT_STATUS: begin
          check_unused(path, index, command[87:0], {24'd0, 64'hFFFF_FFFF_FFFF_FFFF});
          pixels_quiet();
          note($sformatf("case %s: waiting for STATUS 0x%08h under mask 0x%08h", name, command[31:0], command[63:32]));
          wait_register(REG_STATUS, command[63:32], command[31:0], 20000,
                        $sformatf("case %s command %0d", name, index));
        end

        OP_PAIR: begin
          check_unused(path, index, command[87:0], {65'd0, 23'h7F_FFFF});
          if (command[20] && case_wait_before_sof)
            wait_profiles(profiles_base + frames_sent - frames_base, $sformatf("case %s: profiles before frame %0d", name, frames_sent));
          drive_pair(command[19:0], command[20], command[21], command[22]);
          record_pair(command[20], command[22]);
          pairs++;
          if (command[20] && ready_budget >= 0 && cut_readout_seen)
            release_cut();
          if (command[22])
            note($sformatf("case %s: frame %0d sent", name, frames_sent));
        end

        OP_IDLE: begin
          check_unused(path, index, command[87:0], {56'd0, 32'hFFFF_FFFF});
          drive_idle(command[31:0]);
        end

        OP_EXPECT: begin
          check_unused(path, index, command[87:0], {23'd0, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF});
          beat = command[63:0];
          if (command[64])
            beat[15:0] = beat[15:0] + case_count_offset;
          expect_beat(command[64], beat);
        end

        // Read the first cut profile at full speed, so that the cut meets columns in flight
        OP_EXPECT_PREFIX: begin
          check_unused(path, index, command[87:0], {56'd0, 32'hFFFF_FFFF});
          expect_prefix(command[15:0] + case_count_offset);
          if (case_cut_prefix && prefixes > 0)
            cut_next_profile();
          prefixes++;
        end

        OP_WAIT_DRAIN: begin
          check_unused(path, index, command[87:0], {56'd0, 32'hFFFF_FFFF});
          if (ready_budget >= 0) begin
            note("the profile was not overrun before the case drains it");
            ready_budget = -1;
          end
          wait_drain(command[31:0], $sformatf("case %s command %0d", name, index));
          note($sformatf("case %s: %0d profiles received", name, profiles_received));
        end

        OP_MARK: begin
          check_unused(path, index, command[87:0], {56'd0, 32'hFFFF_FFFF});
          if (command[31:0] == 1)
            drain_marks.push_back(last_pair_cycle);
        end

        default:
          fail($sformatf("%s command %0d: unknown opcode 0x%02h", path, index, command[95:88]));
      endcase
    end

    // Drain the last profiles
    pixels_quiet();
    wait_drain(30000, $sformatf("case %s end", name));
    drive_idle(200);
    note($sformatf("case %s: done, %0d pairs, %0d profiles received so far", name, pairs, profiles_received));
  endtask

  string case_name = "";
  bit    case_pending = 1'b0;

  // Run the player in its own process, as for the AHB engine.
  initial begin : case_player
    forever begin
      wait (case_pending);
      play_case_body(case_name);
      case_pending = 1'b0;
    end
  end

  task automatic play_case(string name);
    case_name = name;
    case_pending = 1'b1;
    wait (!case_pending);
  endtask
