// AHB-Lite master

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_WINDOW      = 12'h008;
  localparam logic [11:0] REG_THRESH      = 12'h00C;
  localparam logic [11:0] REG_AVG         = 12'h010;
  localparam logic [11:0] REG_COEF0       = 12'h014;
  localparam logic [11:0] REG_COEF1       = 12'h018;
  localparam logic [11:0] REG_STATUS      = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h028;
  localparam logic [11:0] REG_HOST_ADDR   = 12'h030;
  localparam logic [11:0] REG_HOST_WDATA  = 12'h034;
  localparam logic [11:0] REG_HOST_CMD    = 12'h038;
  localparam logic [11:0] REG_HOST_RDATA  = 12'h03C;

  // STATUS bits
  localparam logic [31:0] STATUS_CORE_READY     = 32'h01;
  localparam logic [31:0] STATUS_HALTED         = 32'h02;
  localparam logic [31:0] STATUS_HOST_BUSY      = 32'h04;
  localparam logic [31:0] STATUS_HOST_REFUSED   = 32'h08;
  localparam logic [31:0] STATUS_FRAME_ACTIVE   = 32'h10;
  localparam logic [31:0] STATUS_READOUT_ACTIVE = 32'h20;

  // IRQ_STATUS and IRQ_ENABLE bits
  localparam logic [31:0] IRQ_PROFILE_DONE = 32'h01;
  localparam logic [31:0] IRQ_WINDOW_ERROR = 32'h02;
  localparam logic [31:0] IRQ_ROW_ERROR    = 32'h04;
  localparam logic [31:0] IRQ_OVERRUN      = 32'h08;
  localparam logic [31:0] IRQ_EARLY_START  = 32'h10;
  localparam logic [31:0] IRQ_LANE_ERROR   = 32'h20;
  localparam logic [31:0] IRQ_HOST_DONE    = 32'h40;
  localparam logic [31:0] IRQ_DROPPED      = 32'h80;

  // CTRL and HOST_CMD bits
  localparam logic [31:0] CTRL_ENABLE    = 32'h1;
  localparam logic [31:0] CTRL_DARK      = 32'h2;
  localparam logic [31:0] CTRL_SEED      = 32'h4;
  localparam logic [31:0] HOST_CMD_READ  = 32'h1;
  localparam logic [31:0] HOST_CMD_WRITE = 32'h3;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        error;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_rdata[$];
  bit           ahb_pending = 1'b0;

  // Data of the last accepted read, which hrdata must keep until the next one
  logic [31:0]  hrdata_held = '0;
  bit           hrdata_known = 1'b0;

  function automatic ahb_request_t ahb_request(logic write, logic [11:0] address, logic [31:0] wdata = '0,
                                               logic error = 1'b0, logic [2:0] size = 3'd2);
    ahb_request_t request;
    request.select  = 1'b1;
    request.trans   = TRANS_NONSEQ;
    request.write   = write;
    request.address = address;
    request.size    = size;
    request.wdata   = wdata;
    request.error   = error;
    return request;
  endfunction

  function automatic string ahb_text(ahb_request_t request);
    string kind;
    kind = request.write ? $sformatf("write 0x%03h = 0x%08h", request.address, request.wdata)
                         : $sformatf("read 0x%03h", request.address);
    return $sformatf("%s (hsel %0d, htrans %0d, hsize %0d)", kind, request.select, request.trans, request.size);
  endfunction

  function automatic bit ahb_accepted_read(ahb_request_t request);
    return request.select && request.trans[1] && !request.write && !request.error;
  endfunction

  // Check that hrdata still shows the last accepted read
  function automatic void check_hrdata_held(string what);
    if (hrdata_known && hrdata !== hrdata_held)
      fail($sformatf("hrdata shows 0x%08h %s, the last accepted read returned 0x%08h", hrdata, what, hrdata_held));
  endfunction

  // Drive the address bus
  function automatic void ahb_drive(ahb_request_t request);
    hsel   = request.select;
    htrans = request.trans;
    hwrite = request.write;
    haddr  = request.address;
    hsize  = request.size;
  endfunction

  // Drive an idle bus
  function automatic void ahb_drive_idle();
    hsel   = 1'b0;
    htrans = 2'(random_next());
    hwrite = 1'(random_next());
    haddr  = 12'(random_next());
    hsize  = 3'(random_next());
  endfunction

  // Run queued requests back to back
  task automatic ahb_execute();
    int total;
    int next;
    int address_slot;
    int data_slot;
    bit error_started;
    ahb_request_t request;

    total = ahb_requests.size();
    next = 0;
    address_slot = -1;
    data_slot = -1;
    error_started = 1'b0;
    ahb_rdata.delete();
    repeat (total) ahb_rdata.push_back('0);

    // Drive and sample at the falling edge, where outputs have settled and the next rising edge takes the inputs.
    @(negedge hclk);
    while (next < total || address_slot >= 0 || data_slot >= 0) begin
      // Check the data phase
      if (data_slot >= 0) begin
        request = ahb_requests[data_slot];
        hwdata = request.write ? request.wdata : 32'(random_next());
        if (hreadyout) begin
          if (hresp && !request.error)
            fail($sformatf("ERROR response to %s", ahb_text(request)));
          if (!hresp && request.error)
            fail($sformatf("OKAY response where ERROR is expected, to %s", ahb_text(request)));
          if (hresp && !error_started)
            fail($sformatf("one-cycle ERROR response to %s", ahb_text(request)));
          ahb_rdata[data_slot] = hrdata;
          if (ahb_accepted_read(request)) begin
            hrdata_held = hrdata;
            hrdata_known = ahb_release_cycles > 4;
          end else begin
            check_hrdata_held($sformatf("in the last data-phase cycle of %s", ahb_text(request)));
          end
        end else if (hresp) begin
          if (error_started)
            fail($sformatf("ERROR response with more than one low cycle, to %s", ahb_text(request)));
          error_started = 1'b1;
          check_hrdata_held($sformatf("in the first ERROR cycle of %s", ahb_text(request)));
        end else begin
          fail($sformatf("wait state on %s", ahb_text(request)));
        end
      end

      // Drive the address phase
      if (address_slot < 0 && next < total) begin
        address_slot = next;
        next++;
      end
      if (address_slot >= 0)
        ahb_drive(ahb_requests[address_slot]);
      else
        ahb_drive_idle();

      // Advance the pipeline
      if (hreadyout) begin
        data_slot = address_slot;
        address_slot = -1;
        error_started = 1'b0;
      end
      if (next < total || address_slot >= 0 || data_slot >= 0)
        @(negedge hclk);
    end
    ahb_requests.delete();
  endtask

  // Run the engine in its own process, because Verilator would otherwise copy it into every caller.
  initial begin : ahb_master
    forever begin
      wait (ahb_pending);
      ahb_execute();
      ahb_pending = 1'b0;
    end
  end

  task automatic ahb_run();
    if (ahb_pending)
      fail("two threads drive the AHB master at once");
    ahb_pending = 1'b1;
    wait (!ahb_pending);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b1, address, data));
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(1'b0, address));
    ahb_run();
    data = ahb_rdata[0];
  endtask

  // Expect the two-cycle ERROR response
  task automatic ahb_refused(logic write, logic [11:0] address, logic [31:0] data = '0, logic [2:0] size = 3'd2);
    ahb_requests.delete();
    ahb_requests.push_back(ahb_request(write, address, data, 1'b1, size));
    ahb_run();
  endtask

  task automatic ahb_check(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected & mask, mask));
  endtask

  // Poll a register
  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                               int timeout_cycles, string what);
    logic [31:0] data;
    longint start;
    start = clk_cycle;
    forever begin
      ahb_read(address, data);
      if ((data & mask) == (value & mask))
        break;
      if (clk_cycle - start > timeout_cycles)
        fail($sformatf("%s: register 0x%03h still reads 0x%08h after %0d core cycles, waiting for 0x%08h under mask 0x%08h",
                       what, address, data, timeout_cycles, value & mask, mask));
    end
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask
