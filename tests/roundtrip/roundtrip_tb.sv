// Bank round-trip testbench

`timescale 1ns/1ps

module roundtrip_tb;

  localparam int WIDTH = 64;
  localparam int ROUND_TRIP = 6;
  localparam int INTERFACES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [19:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  wire         res_valid;
  wire  [63:0] res_data;
  wire         res_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [7:0]  scan_out;

  lpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_last(res_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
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

  always #6.25 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // Tag every bank word with its bank and address
  localparam logic [14:0] TAG_MARK = 15'h5A3C;

  function automatic logic [31:0] bank_tag(input int bank, input int word);
    return {5'b11000, 3'(bank), 15'(TAG_MARK), 9'(word)};
  endfunction

  // Request registers and input registers of interface 4j + k, lane k
  wire [INTERFACES-1:0]    request_valid;
  wire [INTERFACES*9-1:0]  request_address;
  wire [INTERFACES*32-1:0] input_word;

  `include "probes.svh"

  // Track requests and their data, counting rising edges
  localparam int SLOTS = 64;

  int edge_count = 0;
  bit measuring = 1'b0;
  int request_edge [INTERFACES*SLOTS];
  int request_word [INTERFACES*SLOTS];
  int request_count [INTERFACES];
  int failures = 0;

  // Figures per frame and interface: requests, answered, fewest and most cycles, bank seen
  int answered [INTERFACES];
  int issued [INTERFACES];
  int fewest [INTERFACES];
  int most [INTERFACES];
  int bank_seen [INTERFACES];
  string rows [8*16];

  always @(posedge clk) begin
    edge_count++;
  end

  always @(negedge clk) begin
    if (measuring) begin
      for (int interface_index = 0; interface_index < INTERFACES; interface_index++) begin
        logic [31:0] word;
        word = input_word[interface_index*32 +: 32];

        // Match arriving data with the oldest request for its address
        if (word[31:27] === 5'b11000 && word[23:9] === TAG_MARK) begin
          int found;
          found = -1;
          for (int slot = 0; slot < request_count[interface_index]; slot++) begin
            if (found < 0 && request_word[interface_index*SLOTS + slot] == int'(word[8:0])) begin
              found = slot;
            end
          end
          if (found < 0) begin
            $display("roundtrip: interface %0d received word %0d of bank %0d with no request for it",
                     interface_index, word[8:0], word[26:24]);
            failures++;
          end else begin
            int cycles;
            cycles = edge_count - request_edge[interface_index*SLOTS + found];
            request_word[interface_index*SLOTS + found] = -1;
            answered[interface_index]++;
            fewest[interface_index] = cycles < fewest[interface_index] ? cycles : fewest[interface_index];
            most[interface_index] = cycles > most[interface_index] ? cycles : most[interface_index];
            if (bank_seen[interface_index] < 0) begin
              bank_seen[interface_index] = int'(word[26:24]);
            end else if (bank_seen[interface_index] != int'(word[26:24])) begin
              $display("roundtrip: interface %0d received data from banks %0d and %0d in one frame", interface_index,
                       bank_seen[interface_index], word[26:24]);
              failures++;
            end
          end
        end

        // Record the request registered at this edge
        if (request_valid[interface_index] === 1'b1) begin
          if (request_count[interface_index] < SLOTS) begin
            request_edge[interface_index*SLOTS + request_count[interface_index]] = edge_count;
            request_word[interface_index*SLOTS + request_count[interface_index]] =
              int'(request_address[interface_index*9 +: 9]);
            request_count[interface_index]++;
          end
          issued[interface_index]++;
        end else if (request_valid[interface_index] !== 1'b0) begin
          $display("roundtrip: interface %0d request valid is %b at edge %0d", interface_index,
                   request_valid[interface_index], edge_count);
          failures++;
        end
      end
    end
  end

  // Stop with the verdict and a failing exit status
  task automatic fail(input string reason);
    $display("roundtrip: FAIL, %s", reason);
    $fatal(1);
  endtask

  // AHB-Lite transfer
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    if (hresp !== 1'b0) begin
      fail($sformatf("AHB access to 0x%03h answered %b", address, hresp));
    end
    rdata = hrdata;
  endtask

  task automatic configure(input int start, input bit mirror);
    logic [31:0] status;
    ahb_access(1'b1, 12'h008, {mirror, 5'd0, 10'(WIDTH), 6'd0, 10'(start)}, status);
    for (int poll = 0; poll < 100; poll++) begin
      ahb_access(1'b0, 12'h01C, '0, status);
      if (status[0] === 1'b1 && status[4] === 1'b0) begin
        return;
      end
    end
    fail("STATUS.core_ready never set");
  endtask

  // Send a frame of one row
  task automatic send_row();
    for (int pair = 0; pair < WIDTH / 2; pair++) begin
      @(negedge clk);
      pix_valid = 1'b1;
      pix_sof = pair == 0;
      pix_eol = pair == WIDTH / 2 - 1;
      pix_eof = pair == WIDTH / 2 - 1;
      pix_data = {10'(40 + pair), 10'(30 + pair)};
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
  endtask

  // Count trailers
  int trailers = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_last === 1'b1) begin
      trailers++;
    end
  end

  // Measure one window setting
  task automatic measure(input int setting, input int start, input bit mirror);
    int expected_trailers;
    int bank;
    expected_trailers = trailers + 1;
    configure(start, mirror);

    // Tag the banks while no request is in flight
    load_banks();
    for (int interface_index = 0; interface_index < INTERFACES; interface_index++) begin
      request_count[interface_index] = 0;
      answered[interface_index] = 0;
      issued[interface_index] = 0;
      fewest[interface_index] = 1000;
      most[interface_index] = -1;
      bank_seen[interface_index] = -1;
    end
    measuring = 1'b1;
    send_row();
    for (int cycle = 0; cycle < 2000 && trailers < expected_trailers; cycle++) begin
      @(posedge clk);
    end
    if (trailers < expected_trailers) begin
      fail($sformatf("no trailer for the frame at offset %0d, mirror %0d", start, mirror));
    end
    repeat (20) @(posedge clk);
    measuring = 1'b0;

    // Judge each interface against the mapping of the window
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        int interface_index;
        string verdict;
        string cycles_text;
        interface_index = 4 * port + lane;
        bank = mirror ? (start + WIDTH - 1 - lane - 4 * port) % 8 : (start + lane + 4 * port) % 8;
        verdict = "";
        if (issued[interface_index] != 4 * WIDTH / 8) begin
          verdict = $sformatf("%0d requests, expected %0d", issued[interface_index], 4 * WIDTH / 8);
        end else if (answered[interface_index] != issued[interface_index]) begin
          verdict = $sformatf("%0d of %0d requests answered", answered[interface_index], issued[interface_index]);
        end else if (bank_seen[interface_index] != bank) begin
          verdict = $sformatf("data from bank %0d", bank_seen[interface_index]);
        end else if (fewest[interface_index] != ROUND_TRIP || most[interface_index] != ROUND_TRIP) begin
          verdict = $sformatf("%0d to %0d cycles, not %0d", fewest[interface_index], most[interface_index],
                              ROUND_TRIP);
        end
        if (most[interface_index] == fewest[interface_index]) begin
          cycles_text = $sformatf("%0d", most[interface_index]);
        end else begin
          cycles_text = $sformatf("%0d-%0d", fewest[interface_index], most[interface_index]);
        end
        if (verdict != "") begin
          failures++;
          verdict = $sformatf("MISS: %s", verdict);
        end
        rows[16 * bank + setting] = $sformatf("%4d %6d %6d %4d %9d %6s  %s", bank, start, mirror, lane, port,
                                              cycles_text, verdict);
      end
    end
  endtask

  initial begin
    logic [31:0] rdata;

    // Reset both domains
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #99;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    // Take dark frames, which make bank requests and no readout
    ahb_access(1'b1, 12'h004, 32'h0000_0007, rdata);

    for (int mirror = 0; mirror < 2; mirror++) begin
      for (int start = 0; start < 8; start++) begin
        $display("roundtrip: window start %0d, width %0d, mirror %0d", start, WIDTH, mirror);
        measure(8 * mirror + start, start, 1'(mirror));
      end
    end

    // Print the table by bank
    $display("roundtrip: %4s %6s %6s %4s %9s %6s", "bank", "offset", "mirror", "lane", "interface", "cycles");
    for (int index = 0; index < 8 * 16; index++) begin
      $display("roundtrip: %s", rows[index]);
    end
    if (failures != 0) begin
      fail($sformatf("%0d misses", failures));
    end
    $display("roundtrip: PASS, %0d interfaces in 16 window settings took exactly %0d cycles, every bank met",
             8 * 16, ROUND_TRIP);
    $finish;
  end

  initial begin
    #5ms;
    fail($sformatf("time-out at %0.1f ns", $realtime));
  end

endmodule
