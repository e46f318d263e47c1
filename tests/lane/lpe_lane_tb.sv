// Column lane testbench

`timescale 1ns/1ps

module lpe_lane_tb;

  localparam int TAPS = lpe_pkg::TAPS;
  localparam real CLK_PERIOD = 12.5;

  // Ports
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              pix_frame = 1'b0;
  logic              pix_valid = 1'b0;
  logic              pix_port = 1'b0;
  logic [9:0]        pix_data = '0;
  logic [8:0]        pix_col = '0;
  logic [9:0]        pix_row = '0;
  logic [6*TAPS-1:0] cfg_coef;
  logic [1:0]        rd_valid;
  logic [1:0][8:0]   rd_addr;
  logic [1:0][31:0]  rd_data = '0;
  logic [1:0]        wr_valid;
  logic [1:0][8:0]   wr_addr;
  logic [1:0][31:0]  wr_data;
  logic              stat_busy;
  logic              stat_error;
  logic              scan_out;

  lpe_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       (scan_out),
    .pix_frame      (pix_frame),
    .pix_valid      (pix_valid),
    .pix_port       (pix_port),
    .pix_data       (pix_data),
    .pix_col        (pix_col),
    .pix_row        (pix_row),
    .cfg_dark       (1'b0),
    .cfg_seed       (1'b0),
    .cfg_coef       (cfg_coef),
    .cfg_gain       (8'h40),
    .cfg_offset     (10'h010),
    .cfg_bg_shift   (3'd3),
    .cfg_noise_shift(3'd3),
    .rd0_valid      (rd_valid[0]),
    .rd1_valid      (rd_valid[1]),
    .rd0_addr       (rd_addr[0]),
    .rd1_addr       (rd_addr[1]),
    .rd0_data       (rd_data[0]),
    .rd1_data       (rd_data[1]),
    .wr0_valid      (wr_valid[0]),
    .wr1_valid      (wr_valid[1]),
    .wr0_addr       (wr_addr[0]),
    .wr1_addr       (wr_addr[1]),
    .wr0_data       (wr_data[0]),
    .wr1_data       (wr_data[1]),
    .stat_busy      (stat_busy),
    .stat_error     (stat_error)
  );

  // Run options
  string       test_name = "";
  int unsigned seed = 1;
  real         clk_period = CLK_PERIOD;
  int unsigned random_state = 32'h6C07_8965;

  // Bench state
  bit     failed = 1'b0;
  bit     armed = 1'b0;
  longint edge_count = 0;
  int     beats_taken = 0;
  int     columns_written = 0;
  int     records_written = 0;
  int     resets = 0;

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

  // Columns in the lane
  typedef struct {
    longint beat;
    bit     port;
    int     column;
    int     row;
    longint slot;
    bit [7:0] words;
  } column_t;

  column_t columns[$];

  // Bank model, one per interface. A read registered at edge E reads the SRAM at E+3 and reaches the lane's
  // input register at E+6, and a write registered at E is written at E+3.
  typedef struct {
    longint due;
    bit     write;
    int     address;
    logic [31:0] data;
  } access_t;

  logic [31:0] bank [2][512];
  access_t     accesses[2][$];
  access_t     returns[2][$];

  // Inputs at the last edge
  bit        beat_at_edge = 1'b0;
  bit        port_at_edge = 1'b0;
  int        column_at_edge = 0;
  int        row_at_edge = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    beat_at_edge <= pix_valid && rst_n;
    port_at_edge <= pix_port;
    column_at_edge <= pix_col;
    row_at_edge <= pix_row;
  end

  // Drop everything in flight, as the lane and the banks' stations do
  always @(negedge rst_n) begin
    columns.delete();
    for (int j = 0; j < 2; j++) begin
      accesses[j].delete();
      returns[j].delete();
    end
  end

  // Run the banks
  task automatic serve_banks();
    for (int j = 0; j < 2; j++) begin
      access_t access;
      if (rst_n && rd_valid[j]) begin
        access.due = edge_count + 3;
        access.write = 1'b0;
        access.address = rd_addr[j];
        access.data = '0;
        accesses[j].push_back(access);
      end
      if (rst_n && wr_valid[j]) begin
        access.due = edge_count + 3;
        access.write = 1'b1;
        access.address = wr_addr[j];
        access.data = wr_data[j];
        accesses[j].push_back(access);
      end

      // Read before write within one edge
      foreach (accesses[j][index])
        if (accesses[j][index].due == edge_count && !accesses[j][index].write) begin
          access = accesses[j][index];
          access.due = edge_count + 2;
          access.data = bank[j][access.address];
          returns[j].push_back(access);
        end
      foreach (accesses[j][index])
        if (accesses[j][index].due == edge_count && accesses[j][index].write)
          bank[j][accesses[j][index].address] = accesses[j][index].data;
      while (accesses[j].size() > 0 && accesses[j][0].due <= edge_count)
        void'(accesses[j].pop_front());

      // Drive read data for the next edge, and noise when no read returns
      rd_data[j] = 32'(random_next());
      while (returns[j].size() > 0 && returns[j][0].due <= edge_count) begin
        if (returns[j][0].due == edge_count)
          rd_data[j] = returns[j][0].data;
        void'(returns[j].pop_front());
      end
    end
  endtask

  // Check the outputs of the last edge against the interface
  task automatic check_outputs();
    bit busy_expected;
    bit found;
    int word;

    if (!rst_n) begin
      if (rd_valid != 2'b00 || wr_valid != 2'b00 || stat_busy || stat_error)
        fail($sformatf("requests or status while rst_n is low: rd_valid %b, wr_valid %b, stat_busy %0d, stat_error %0d",
                       rd_valid, wr_valid, stat_busy, stat_error));
      return;
    end

    // Take the beat of this edge
    if (beat_at_edge) begin
      column_t entry;
      entry.beat = edge_count;
      entry.port = port_at_edge;
      entry.column = column_at_edge >> 3;
      entry.row = row_at_edge;
      entry.slot = -1;
      entry.words = '0;
      columns.push_back(entry);
      beats_taken++;
    end

    // Reads LB0, LB1, ST0 and ST1 on edges B+1 to B+4
    for (int j = 0; j < 2; j++) begin
      found = 1'b0;
      foreach (columns[index])
        if (columns[index].port == j && edge_count > columns[index].beat && edge_count <= columns[index].beat + 4) begin
          found = 1'b1;
          if (!rd_valid[j] || rd_addr[j] !== 9'(8 * columns[index].column + int'(edge_count - columns[index].beat - 1)))
            fail($sformatf("interface %0d: read valid %0d address 0x%03h at edge B+%0d of the beat of column %0d, expected address 0x%03h",
                           j, rd_valid[j], rd_addr[j], edge_count - columns[index].beat, columns[index].column,
                           8 * columns[index].column + int'(edge_count - columns[index].beat - 1)));
        end
      if (!found && rd_valid[j])
        fail($sformatf("interface %0d: read of address 0x%03h with no beat that asks for it", j, rd_addr[j]));
    end

    // Writes in a four-cycle slot per column: one LB word, ST0, ST1 and at most one record
    for (int j = 0; j < 2; j++)
      if (wr_valid[j]) begin
        found = 1'b0;
        word = wr_addr[j][2:0];
        foreach (columns[index])
          if (!found && columns[index].port == j && columns[index].column == int'(wr_addr[j] >> 3)
              && edge_count > columns[index].beat + 4) begin
            found = 1'b1;
            if (columns[index].slot < 0) begin
              foreach (columns[other])
                if (other != index && columns[other].port == j && columns[other].slot >= 0
                    && edge_count <= columns[other].slot + 3)
                  fail($sformatf("interface %0d: the write slot of column %0d starts inside that of column %0d",
                                 j, columns[index].column, columns[other].column));
              columns[index].slot = edge_count;
            end
            if (edge_count > columns[index].slot + 3)
              fail($sformatf("interface %0d: write of address 0x%03h outside the four-cycle slot of its column", j, wr_addr[j]));
            if (columns[index].words[word] || (word >= 4 && (columns[index].words[7:4] != 0)))
              fail($sformatf("interface %0d: second write of word %0d of column %0d", j, word, columns[index].column));
            if (word < 2 && word != ((columns[index].row % 6) >= 3 ? 1 : 0))
              fail($sformatf("interface %0d: row %0d of column %0d writes LB%0d", j, columns[index].row,
                             columns[index].column, word));
            if (word < 2 && wr_data[j][31:30] != 2'b00)
              fail($sformatf("interface %0d: LB%0d written with bits 31:30 set (0x%08h)", j, word, wr_data[j]));
            columns[index].words[word] = 1'b1;
          end
        if (!found)
          fail($sformatf("interface %0d: write of address 0x%03h with no column that owns it", j, wr_addr[j]));
      end

    // stat_busy from each beat to its last write request
    busy_expected = columns.size() > 0;
    if (stat_busy !== busy_expected)
      fail($sformatf("stat_busy %0d with %0d columns in the lane", stat_busy, columns.size()));
    if (stat_error)
      fail("stat_error with every beat legal");

    // Retire complete columns
    while (columns.size() > 0) begin
      if (columns[0].slot >= 0 && edge_count >= columns[0].slot + 3) begin
        if (columns[0].words[3:2] != 2'b11 || columns[0].words[1:0] == 2'b00)
          fail($sformatf("column %0d ends its slot with words 0b%08b written", columns[0].column, columns[0].words));
        columns_written++;
        if (columns[0].words[7:4] != 0)
          records_written++;
        void'(columns.pop_front());
      end else if (edge_count > columns[0].beat + 40) begin
        fail($sformatf("column %0d of edge %0d has no complete write slot after 40 edges", columns[0].column, columns[0].beat));
      end else begin
        break;
      end
    end
  endtask

  // Advance one cycle
  task automatic cycle();
    @(negedge clk);
    if (armed) begin
      check_outputs();
      serve_banks();
    end
  endtask

  // Beat scheduling: ports alternate, and each interface gets a beat at most every four cycles
  longint last_beat [2] = '{-100, -100};
  bit     next_port = 1'b0;

  function automatic bit column_free(bit port, int column);
    foreach (columns[index])
      if (columns[index].port == port && columns[index].column == column)
        return 1'b0;
    return 1'b1;
  endfunction

  // Drive the inputs for the next edge
  task automatic drive(bit beat, bit port);
    int column;
    pix_valid = beat;
    pix_port = beat ? port : 1'(random_next());
    pix_data = 10'(random_next());
    pix_row = 10'(random_below(1024));
    column = random_below(512);
    if (beat)
      while (!column_free(port, column >> 3))
        column = random_below(512);
    pix_col = 9'(column);
    if (beat) begin
      last_beat[port] = edge_count + 1;
      next_port = !port;
    end
  endtask

  // Drive legal traffic. Density 0 to 3: the chance in four of a beat whenever one is allowed.
  task automatic traffic(int cycles, int density);
    pix_frame = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      if (edge_count + 1 - last_beat[next_port] >= 4 && random_below(4) <= density)
        drive(1'b1, next_port);
      else
        drive(1'b0, 1'b0);
      cycle();
    end
    drive(1'b0, 1'b0);
    cycle();
    pix_frame = 1'b0;
    repeat (24) begin
      drive(1'b0, 1'b0);
      cycle();
    end
  endtask

  // Beats on the two interfaces in consecutive cycles, in both orders
  task automatic test_ports();
    note("beats on alternate interfaces in consecutive cycles");
    pix_frame = 1'b1;
    repeat (40) begin
      drive(1'b1, 1'b0);
      cycle();
      drive(1'b1, 1'b1);
      cycle();
      drive(1'b0, 1'b0);
      cycle();
      drive(1'b0, 1'b0);
      cycle();
    end
    repeat (40) begin
      drive(1'b1, 1'b0);
      cycle();
      drive(1'b0, 1'b0);
      cycle();
      drive(1'b0, 1'b0);
      cycle();
      drive(1'b1, 1'b1);
      cycle();
    end
    traffic(0, 0);

    note("random legal traffic");
    for (int burst = 0; burst < 6; burst++)
      traffic(200 + random_below(200), burst % 4);
  endtask

  // Assert rst_n under traffic, at each cycle and half cycle after a beat, with pixels at every edge inside
  // the reset and a beat at the first edge after its release
  task automatic reset_pulse(int edges, real offset);
    bit port;
    drive(1'b0, 1'b0);
    #(offset);
    rst_n = 1'b0;
    resets++;
    repeat (edges) begin
      drive(1'b1, 1'(random_next()));
      cycle();
    end

    // Release just after the edge, as the top's synchronizer does
    port = 1'(random_next());
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    last_beat = '{-100, -100};
    drive(1'b1, port);
    cycle();
  endtask

  task automatic test_reset();
    for (int step = 0; step < 16; step++) begin
      note($sformatf("rst_n %0d cycles after a beat, in the %s half of the cycle", step % 4,
                     step[2] ? "high" : "low"));
      pix_frame = 1'b1;
      while (edge_count + 1 - last_beat[next_port] < 4) begin
        drive(1'b0, 1'b0);
        cycle();
      end
      drive(1'b1, next_port);
      cycle();
      repeat (step % 4) begin
        drive(1'b0, 1'b0);
        cycle();
      end
      reset_pulse(2 + random_below(4), step[2] ? 0.5 + clk_period / 2.0 : 0.5);
      cycle();
      traffic(60 + random_below(60), 3);
    end

    note("pixels held through a long reset");
    #1.0;
    rst_n = 1'b0;
    resets++;
    repeat (60) begin
      pix_frame = 1'(random_next());
      drive(1'b1, 1'(random_next()));
      cycle();
    end
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    last_beat = '{-100, -100};
    drive(1'b0, 1'b0);
    cycle();
    traffic(100, 2);
  endtask

  // Clock
  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : main
    $timeformat(-6, 3, " us", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    for (int k = 0; k < TAPS; k++)
      cfg_coef[6 * k +: 6] = 6'(k < TAPS / 2 + 1 ? k + 1 : TAPS - k);
    for (int j = 0; j < 2; j++)
      for (int address = 0; address < 512; address++)
        bank[j][address] = 32'(random_next());
    note($sformatf("test %s, seed %0d, clk %0.3f ns, TAPS %0d", test_name, seed, clk_period, TAPS));

    fork
      begin
        #(200_000.0);
        fail("watchdog: no verdict after 200 us");
      end
    join_none

    // Apply the reset
    #1;
    rst_n = 1'b0;
    armed = 1'b1;
    repeat (3) cycle();
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    cycle();

    case (test_name)
      "ports": test_ports();
      "reset": test_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    note($sformatf("%0d beats taken, %0d columns written, %0d with a record, %0d resets",
                   beats_taken, columns_written, records_written, resets));
    if (columns.size() != 0)
      fail($sformatf("%0d columns still in the lane at the end", columns.size()));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
