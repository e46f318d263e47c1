// Four-state reset testbench

`timescale 1ns/1ps

module fourstate_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [19:0] pix_data = '0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        res_last;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

  lpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Run the clocks
  always #6.25 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // Control outputs, top ports first, then each lane's ports
  localparam int OUTPUTS = 5 + 4 * 6;

  `define LANE_PORTS(k) dut.u_lane``k.rd0_valid, dut.u_lane``k.rd1_valid, dut.u_lane``k.wr0_valid, \
    dut.u_lane``k.wr1_valid, dut.u_lane``k.stat_busy, dut.u_lane``k.stat_error

  wire [OUTPUTS-1:0] outputs = {`LANE_PORTS(3), `LANE_PORTS(2), `LANE_PORTS(1), `LANE_PORTS(0),
                                irq, hresp, hreadyout, res_last, res_valid};

  function automatic string output_name(int index);
    string lane_ports[6] = '{"stat_error", "stat_busy", "wr1_valid", "wr0_valid", "rd1_valid", "rd0_valid"};
    string top_ports[5] = '{"res_valid", "res_last", "hreadyout", "hresp", "irq"};
    if (index < 5) begin
      return top_ports[index];
    end
    return $sformatf("u_lane%0d.%s", (index - 5) / 6, lane_ports[(index - 5) % 6]);
  endfunction

  // Only stat_error may stay low, as it pulses on a beat that meets a busy interface
  function automatic bit must_move(int index);
    return index < 5 || (index - 5) % 6 != 0;
  endfunction

  // Check every control output at every clock edge once reset is asserted
  bit          armed = 1'b0;
  int          samples = 0;
  int          unknowns = 0;
  logic [OUTPUTS-1:0] seen_low = '0;
  logic [OUTPUTS-1:0] seen_high = '0;

  always @(clk or hclk) begin
    if (armed) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(outputs[index])) begin
          if (unknowns < 20) begin
            $display("fourstate: %s is %b at %0.1f ns", output_name(index), outputs[index], $realtime);
          end
          unknowns++;
        end else if (outputs[index]) begin
          seen_high[index] = 1'b1;
        end else begin
          seen_low[index] = 1'b1;
        end
      end
    end
  end

  // Stop with the verdict and a failing exit status
  task automatic fail(input string reason);
    if (unknowns > 0) begin
      $display("fourstate: %0d unknown values seen before this", unknowns);
    end
    $display("fourstate: FAIL, %s", reason);
    $fatal(1);
  endtask

  // AHB write or read, zero wait states expected
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    error = 1'b0;
    while (!hreadyout) begin
      error = error | hresp;
      @(negedge hclk);
    end
    error = error | hresp;
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_access(1'b1, address, data, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("write of 0x%03h answered ERROR", address));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < 200; poll++) begin
      ahb_access(1'b0, 12'h01C, '0, 3'd2, status, error);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.core_ready never set");
  endtask

  // Send one frame of W = 64, with a bright line over rows 4 to 8
  task automatic send_frame(input int rows);
    for (int row = 0; row < rows; row++) begin
      for (int pair = 0; pair < 32; pair++) begin
        @(negedge clk);
        pix_valid = 1'b1;
        pix_sof = row == 0 && pair == 0;
        pix_eol = pair == 31;
        pix_eof = row == rows - 1 && pair == 31;
        for (int half = 0; half < 2; half++) begin
          int level;
          level = 10 + (row * 7 + pair * 3 + half) % 9;
          if (row >= 4 && row <= 8) begin
            level += 600 - 120 * (row > 6 ? row - 6 : 6 - row);
          end
          pix_data[10*half +: 10] = 10'(level);
        end
      end
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eol = 1'b0;
    pix_eof = 1'b0;
  endtask

  // Count result beats
  int beats = 0;
  int trailers = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) begin
      beats++;
      if (res_last === 1'b1) begin
        trailers++;
      end
    end
  end

  task automatic wait_trailers(input int count);
    for (int cycle = 0; cycle < 5000 && trailers < count; cycle++) begin
      @(posedge clk);
    end
    if (trailers < count) begin
      fail($sformatf("trailer %0d never came", count));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          moved;
    int          idle;

    // Reset both domains from an unknown state
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #1;
    armed = 1'b1;
    $display("fourstate: resets asserted, %0d control outputs checked at every clock edge from now", OUTPUTS);
    #98;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    // Configure a W = 64 window and a seeding dark frame
    $display("fourstate: configuring at %0.1f ns", $realtime);
    ahb_write(12'h008, 32'h0040_0000);
    ahb_write(12'h024, 32'h0000_0001);
    ahb_write(12'h004, 32'h0000_0007);
    wait_core_ready();

    // Send the dark frame, then a light one
    $display("fourstate: dark frame at %0.1f ns", $realtime);
    send_frame(2);
    wait_trailers(1);
    repeat (40) @(posedge clk);
    ahb_write(12'h004, 32'h0000_0001);
    wait_core_ready();
    repeat (40) @(posedge clk);
    $display("fourstate: light frame at %0.1f ns", $realtime);
    send_frame(12);
    wait_trailers(2);
    $display("fourstate: %0d result beats received", beats);

    // Clear the interrupt and make one access that answers ERROR
    ahb_write(12'h020, 32'h0000_00FF);
    ahb_access(1'b0, 12'h0FC, '0, 3'd2, rdata, error);
    if (!error) begin
      fail("an access to an unmapped address did not answer ERROR");
    end
    repeat (20) @(posedge hclk);

    // Report
    armed = 1'b0;
    moved = 0;
    idle = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen_low[index] && seen_high[index]) begin
        moved++;
      end else if (must_move(index)) begin
        $display("fourstate: %s never took both values, so the run does not exercise it", output_name(index));
        idle++;
      end
    end
    $display("fourstate: %0d samples, %0d of %0d outputs took both values, %0d unknown values", samples, moved,
             OUTPUTS, unknowns);
    if (unknowns != 0 || idle != 0 || samples == 0) begin
      fail($sformatf("%0d unknown values and %0d outputs never moved", unknowns, idle));
    end
    $display("fourstate: PASS, no control output was X or Z after reset");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    fail($sformatf("time-out at %0.1f ns", $realtime));
  end

endmodule
