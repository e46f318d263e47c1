// Reset edge bench drivers and monitors

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_WINDOW      = 12'h008;
  localparam logic [11:0] REG_THRESH      = 12'h00C;
  localparam logic [11:0] REG_STATUS      = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h028;
  localparam logic [11:0] REG_HOST_ADDR   = 12'h030;
  localparam logic [11:0] REG_HOST_WDATA  = 12'h034;
  localparam logic [11:0] REG_HOST_CMD    = 12'h038;
  localparam logic [11:0] REG_HOST_RDATA  = 12'h03C;

  localparam logic [31:0] STATUS_CORE_READY     = 32'h01;
  localparam logic [31:0] STATUS_HALTED         = 32'h02;
  localparam logic [31:0] STATUS_HOST_BUSY      = 32'h04;
  localparam logic [31:0] STATUS_HOST_REFUSED   = 32'h08;
  localparam logic [31:0] STATUS_FRAME_ACTIVE   = 32'h10;
  localparam logic [31:0] STATUS_READOUT_ACTIVE = 32'h20;

  localparam logic [31:0] IRQ_PROFILE_DONE = 32'h01;
  localparam logic [31:0] IRQ_HOST_DONE    = 32'h40;

  localparam logic [31:0] CTRL_ENABLE    = 32'h1;
  localparam logic [31:0] CTRL_DARK      = 32'h2;
  localparam logic [31:0] HOST_CMD_READ  = 32'h1;
  localparam logic [31:0] HOST_CMD_WRITE = 32'h3;

  // Trailer flags, bits 21:16
  localparam logic [5:0] FLAG_NONE        = 6'b000000;
  localparam logic [5:0] FLAG_EARLY_START = 6'b001000;
  localparam logic [5:0] FLAG_DARK        = 6'b010000;

  // Transfer outcomes
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_BAD   = 2;
  localparam int RESP_RESET = 3;

  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_BAD:   return "BAD";
      default:    return "in reset";
    endcase
  endfunction

  function automatic logic [31:0] window_value(int start, int width, bit mirror);
    return {mirror, 5'd0, 10'(width), 6'd0, 10'(start)};
  endfunction

  function automatic logic [63:0] trailer_value(int count, logic [5:0] flags, int rows);
    return {21'd0, 11'(rows), 10'd0, flags, 16'(count)};
  endfunction

  // Track hresetn for the transfers
  longint hresetn_low_ps = -1;
  bit     hresetn_dipped = 1'b0;

  always @(negedge hresetn) begin
    hresetn_low_ps = now_ps();
    hresetn_dipped = 1'b1;
  end

  // Check every response
  // A zero-wait slave only drops hreadyout in the first ERROR cycle, and hresp rises only in that pair of cycles.
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;

  always @(negedge hclk) begin
    if (!checks_armed) begin
      last_ready = 1'b1;
      last_resp = 1'b0;
    end else if (!hresetn || hresetn_dipped) begin
      if (!hresetn && now_ps() > hresetn_low_ps && (hreadyout !== 1'b1 || hresp !== 1'b0))
        flaw($sformatf("hreadyout %b, hresp %b while hresetn is low", hreadyout, hresp));
      last_ready = 1'b1;
      last_resp = 1'b0;
      hresetn_dipped = !hresetn;
    end else begin
      if ((hreadyout ^ hresp) === 1'bx)
        flaw("hreadyout or hresp is unknown");
      else if (!hreadyout && !hresp)
        flaw("wait state with OKAY");
      else if (hreadyout && hresp && !(!last_ready && last_resp))
        flaw("hresp high with hreadyout high and no first ERROR cycle before it");
      else if (!last_ready && last_resp && !(hreadyout && hresp))
        flaw($sformatf("first ERROR cycle followed by hreadyout %b, hresp %b", hreadyout, hresp));
      last_ready = hreadyout;
      last_resp = hresp;
    end
  end

  // One transfer at the next edge
  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output int response);
    longint started;
    rdata = '0;
    @(negedge hclk);
    started = now_ps();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    if (!hresetn || hresetn_low_ps >= started) begin
      response = RESP_RESET;
    end else if (hreadyout && !hresp) begin
      response = RESP_OKAY;
      rdata = hrdata;
    end else if (!hreadyout && hresp) begin
      @(negedge hclk);
      if (!hresetn || hresetn_low_ps >= started)
        response = RESP_RESET;
      else if (hreadyout && hresp)
        response = RESP_ERROR;
      else
        response = RESP_BAD;
    end else begin
      response = RESP_BAD;
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_transfer(1'b1, address, data, unused, response);
    if (response != RESP_OKAY)
      fail($sformatf("write 0x%03h = 0x%08h answered %s", address, data, response_name(response)));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(1'b0, address, '0, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read 0x%03h answered %s", address, response_name(response)));
  endtask

  // Poll a register
  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit,
                               string what, output bit reached);
    logic [31:0] data;
    int polls;
    reached = 1'b0;
    polls = 0;
    while (!reached && polls * 2 < limit) begin
      ahb_read(address, data);
      reached = (data & mask) == (value & mask);
      polls++;
    end
    if (!reached)
      flaw($sformatf("%s: register 0x%03h still reads 0x%08h after %0d hclk cycles, waiting for 0x%08h under 0x%08h",
                     what, address, data, limit, value & mask, mask));
  endtask

  task automatic read_id();
    logic [31:0] id;
    ahb_read(REG_ID, id);
    if (id[31:4] != 28'h4C5_0451)
      fail($sformatf("ID reads 0x%08h", id));
    note($sformatf("ID 0x%08h", id));
  endtask

  // Configure and wait
  task automatic configure(logic [31:0] window, logic [31:0] ctrl, output bit ready);
    ahb_write(REG_WINDOW, window);
    ahb_write(REG_CTRL, ctrl);
    repeat (12) @(negedge hclk);
    wait_register(REG_STATUS, STATUS_CORE_READY | STATUS_HALTED,
                  ctrl[0] ? STATUS_CORE_READY : STATUS_CORE_READY | STATUS_HALTED, 400, "configuration", ready);
  endtask

  // Pixel pairs
  function automatic logic [9:0] pixel_value(int row, int column);
    return 10'(((row * 53 + column * 29) % 97) + 8);
  endfunction

  task automatic drive_pair(logic [19:0] data, logic sof, logic eol, logic eof);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    pix_eof = eof;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_sof = 1'b0;
      pix_eol = 1'b0;
      pix_eof = 1'b0;
    end
  endtask

  task automatic send_frame(int pairs, int rows);
    bit last;
    for (int row = 0; row < rows; row++)
      for (int pair = 0; pair < pairs; pair++) begin
        last = pair == pairs - 1;
        drive_pair({pixel_value(row, 2 * pair + 1), pixel_value(row, 2 * pair)}, row == 0 && pair == 0, last,
                   last && row == rows - 1);
      end
    drive_idle(1);
  endtask

  // Collect result beats
  logic [63:0] trailers[$];
  int          trailer_beats[$];
  longint      trailer_ps[$];
  int          profile_beats = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (res_last) begin
        trailers.push_back(res_data);
        trailer_beats.push_back(profile_beats);
        trailer_ps.push_back(now_ps());
        profile_beats = 0;
      end else begin
        profile_beats++;
      end
    end
  end

  // Watch the bank write ports
  logic [31:0] bank_shadow [8][512];
  bit          bank_touched [8][512];
  int          bank_writes = 0;
  string       bank_first_write = "";

  function automatic void bank_written(int bank, logic [8:0] address, logic [31:0] data);
    bank_shadow[bank][address] = data;
    bank_touched[bank][address] = 1'b1;
    if (bank_writes == 0)
      bank_first_write = $sformatf("bank %0d word 0x%03h = 0x%08h", bank, address, data);
    bank_writes++;
  endfunction

  always @(posedge clk) if (dut.u_bank0.u_ram.wr_en) bank_written(0, dut.u_bank0.u_ram.wr_addr, dut.u_bank0.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank1.u_ram.wr_en) bank_written(1, dut.u_bank1.u_ram.wr_addr, dut.u_bank1.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank2.u_ram.wr_en) bank_written(2, dut.u_bank2.u_ram.wr_addr, dut.u_bank2.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank3.u_ram.wr_en) bank_written(3, dut.u_bank3.u_ram.wr_addr, dut.u_bank3.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank4.u_ram.wr_en) bank_written(4, dut.u_bank4.u_ram.wr_addr, dut.u_bank4.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank5.u_ram.wr_en) bank_written(5, dut.u_bank5.u_ram.wr_addr, dut.u_bank5.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank6.u_ram.wr_en) bank_written(6, dut.u_bank6.u_ram.wr_addr, dut.u_bank6.u_ram.wr_data);
  always @(posedge clk) if (dut.u_bank7.u_ram.wr_en) bank_written(7, dut.u_bank7.u_ram.wr_addr, dut.u_bank7.u_ram.wr_data);

  function automatic void clear_records();
    trailers.delete();
    trailer_beats.delete();
    trailer_ps.delete();
    profile_beats = 0;
    bank_writes = 0;
    bank_first_write = "";
    foreach (bank_touched[bank, address])
      bank_touched[bank][address] = 1'b0;
  endfunction
