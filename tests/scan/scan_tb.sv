// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 25.0;
  localparam real HCLK_HALF_PERIOD = 35.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold test mode and scan enable high, with both resets released
`ifdef SCAN_TOP_LEVEL
  lpe_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pix_valid(1'b0),
    .pix_data(20'd0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_eof(1'b0),
    .res_ready(1'b0),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  lpe_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in[0]),
    .scan_out(scan_out[0])
  );
`endif

  // Run clk at the shift period and hclk slower
  // A chain that changes clock then drops or repeats bits, also where the change is at one of its ends.
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HCLK_HALF_PERIOD) hclk = ~hclk;
  end

  // Drive pattern bit k after rising edge k and sample scan_out at the same time
  // Bit k must come out after rising edge k plus the chain length. Each chain shifts for twice its
  // bound plus the margin, where the bound is its length, or for a measured chain the flop count of
  // its clock.
  localparam int CYCLES = 2 * LONGEST + MARGIN;

  function automatic int chain_cycles(input int chain);
    return 2 * chain_bound(chain) + MARGIN;
  endfunction

  logic [CHAINS-1:0] pattern [0:CYCLES];
  logic [CHAINS-1:0] observed [0:CYCLES];
  bit                start = 1'b0;
  int                finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_shift
    initial begin
      wait (start);
      for (int edge_count = 1; edge_count <= chain_cycles(chain); edge_count++) begin
        if (ON_HCLK[chain]) begin
          @(negedge hclk);
        end else begin
          @(negedge clk);
        end
        observed[edge_count][chain] = scan_out[chain];
        scan_in[chain] = pattern[edge_count][chain];
      end
      finished++;
    end
  end

  // Find the delay that the output follows in every compared bit
  // Returns 0 where no delay up to the bound fits. The sign of the result tells an inverting chain.
  function automatic int measured_delay(input int chain);
    int bound;
    bit same;
    bit inverted;
    bound = chain_bound(chain);
    for (int delay = 1; delay <= bound; delay++) begin
      same = 1'b1;
      inverted = 1'b1;
      for (int edge_count = bound + 1; edge_count <= chain_cycles(chain) && (same || inverted); edge_count++) begin
        same &= observed[edge_count][chain] === pattern[edge_count - delay][chain];
        inverted &= observed[edge_count][chain] === ~pattern[edge_count - delay][chain];
      end
      if (same) begin
        return delay;
      end
      if (inverted) begin
        return -delay;
      end
    end
    return 0;
  endfunction

  // Report the delay that the output follows best, to help find a break
  task automatic report_best_delay(input int chain);
    int best_delay;
    int best_same;
    int same;
    best_delay = 0;
    best_same = 0;
    for (int delay = 1; delay <= chain_cycles(chain) - MARGIN; delay++) begin
      same = 0;
      for (int edge_count = delay + 1; edge_count <= delay + MARGIN; edge_count++) begin
        same += observed[edge_count][chain] === pattern[edge_count - delay][chain];
      end
      if (same > best_same) begin
        best_same = same;
        best_delay = delay;
      end
    end
    $display("scan: chain %0d output follows the input best at a delay of %0d edges (%0d of %0d bits)", chain,
             best_delay, best_same, MARGIN);
  endtask

  initial begin
    int failed;
    int clk_flops;
    int hclk_flops;
    logic [31:0] state;

    // Draw a pseudo-random pattern for every chain
    failed = 0;
    clk_flops = 0;
    hclk_flops = 0;
    state = 32'h1D87_2B41;
    for (int index = 0; index <= CYCLES; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[index][chain] = state[7];
      end
    end

    // Shift every chain at once
    $display("scan: %0d chains, shifting up to %0d cycles, clk at %0.0f ns and hclk at %0.0f ns", CHAINS, CYCLES,
             2 * HALF_PERIOD, 2 * HCLK_HALF_PERIOD);
    start = 1'b1;
    wait (finished == CHAINS);

    // Compare each output with its input, delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int same;
      int inverted;
      int first_miss;
      int unknown;
      logic expected;
      logic output_bit;
      length = chain_length(chain);
      compared = 0;
      same = 0;
      inverted = 0;
      first_miss = -1;
      unknown = 0;
      if (chain_bound(chain) == 0) begin
        $display("scan: chain %0d FAIL, the netlist has no scan flop for it", chain);
        failed++;
      end else if (length == 0) begin
        length = measured_delay(chain);
        if (length == 0) begin
          $display("scan: chain %0d FAIL, its output follows its input at no delay up to %0d edges", chain,
                   chain_bound(chain));
          report_best_delay(chain);
          failed++;
        end else begin
          if (length < 0) begin
            length = -length;
            $display("scan: chain %0d shifts through %0d flops, inverting, %0d bits compared", chain, length,
                     chain_cycles(chain) - chain_bound(chain));
          end else begin
            $display("scan: chain %0d shifts through %0d flops, %0d bits compared", chain, length,
                     chain_cycles(chain) - chain_bound(chain));
          end
          if (ON_HCLK[chain]) begin
            hclk_flops += length;
          end else begin
            clk_flops += length;
          end
          if (length > LANE_CHAIN) begin
            $display("scan: chain %0d FAIL, %0d flops, longer than a lane chain of %0d", chain, length, LANE_CHAIN);
            failed++;
          end
        end
      end else begin
        for (int edge_count = length + 1; edge_count <= chain_cycles(chain); edge_count++) begin
          expected = pattern[edge_count - length][chain];
          compared++;

          // Copy the bit first, as Icarus misreads $isunknown on an indexed array word
          output_bit = observed[edge_count][chain];
          unknown += $isunknown(output_bit);
          if (output_bit === expected) begin
            same++;
          end else if (output_bit === ~expected) begin
            inverted++;
          end
          if (first_miss < 0 && output_bit !== expected) begin
            first_miss = edge_count;
          end
        end
        if (same == compared) begin
          $display("scan: chain %0d PASS, %0d flops, %0d bits compared", chain, length, compared);
        end else if (inverted == compared) begin
          $display("scan: chain %0d PASS, %0d flops, inverting, %0d bits compared", chain, length, compared);
        end else begin
          $display("scan: chain %0d FAIL, %0d of %0d bits differ from a %0d-flop delay (%0d unknown)", chain,
                   compared - same, compared, length, unknown);
          $display("scan: chain %0d first differs after edge %0d", chain, first_miss);
          report_best_delay(chain);
          failed++;
        end
      end
    end

`ifdef SCAN_TOP_LEVEL
    // Check that the measured chains hold every top-level scan flop of their clock
    if (clk_flops != TOP_CLK_FLOPS || hclk_flops != TOP_HCLK_FLOPS) begin
      $display("scan: FAIL, the top's chains hold %0d of %0d flops on clk and %0d of %0d on hclk", clk_flops,
               TOP_CLK_FLOPS, hclk_flops, TOP_HCLK_FLOPS);
      failed++;
    end else begin
      $display("scan: the top's chains hold all %0d flops on clk and all %0d on hclk", clk_flops, hclk_flops);
    end
`endif

    if (failed != 0) begin
      $display("scan: FAIL, %0d chain or count checks missed over %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS, %0d chains shifted through", CHAINS);
    $finish;
  end

endmodule
