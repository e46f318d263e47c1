// Reset-domain crossing case without a synchronizer

module rdc_case (
  input  wire clk,
  input  wire rst_n,
  input  wire hclk,
  input  wire hresetn,
  input  wire test_mode,
  input  wire scan_en,
  input  wire scan_in,
  input  wire command,
  output wire taken,
  output wire status
);

  wire high;
  wire core_stage1;
  wire core_stage2;
  wire core_rst_n;
  wire ahb_stage1;
  wire ahb_stage2;
  wire ahb_rst_n;
  wire command_q;
  wire sync_stage1;
  wire sync_stage2;
  wire enable_q;
  wire gated_clk;
  wire taken_d;
  wire status_d;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO());

  // Reset synchronizers
  sky130_fd_sc_hd__dfrtp_1 core_reset_stage1 (.CLK(clk), .D(high), .RESET_B(rst_n), .Q(core_stage1));
  sky130_fd_sc_hd__dfrtp_1 core_reset_stage2 (.CLK(clk), .D(core_stage1), .RESET_B(rst_n), .Q(core_stage2));
  sky130_fd_sc_hd__mux2_1 core_reset_select (.A0(core_stage2), .A1(rst_n), .S(test_mode), .X(core_rst_n));
  sky130_fd_sc_hd__dfrtp_1 ahb_reset_stage1 (.CLK(hclk), .D(high), .RESET_B(hresetn), .Q(ahb_stage1));
  sky130_fd_sc_hd__dfrtp_1 ahb_reset_stage2 (.CLK(hclk), .D(ahb_stage1), .RESET_B(hresetn), .Q(ahb_stage2));
  sky130_fd_sc_hd__mux2_1 ahb_reset_select (.A0(ahb_stage2), .A1(hresetn), .S(test_mode), .X(ahb_rst_n));

  // Command register
  sky130_fd_sc_hd__dfrtp_1 command_reg (.CLK(hclk), .D(command), .RESET_B(ahb_rst_n), .Q(command_q));

  // Command synchronizer
  sky130_fd_sc_hd__dfrtp_1 u_sync_stage1_q (.CLK(clk), .D(command_q), .RESET_B(core_rst_n), .Q(sync_stage1));
  sky130_fd_sc_hd__dfrtp_1 u_sync_stage2_q (.CLK(clk), .D(sync_stage1), .RESET_B(core_rst_n), .Q(sync_stage2));

  // Gated clock
  sky130_fd_sc_hd__dfrtp_1 enable_reg (.CLK(clk), .D(sync_stage2), .RESET_B(core_rst_n), .Q(enable_q));
  sky130_fd_sc_hd__sdlclkp_1 clock_gate (.CLK(clk), .GATE(enable_q), .SCE(test_mode), .GCLK(gated_clk));

  // Taken flag, straight from the hclk domain
  sky130_fd_sc_hd__nand2_1 taken_logic (.A(command_q), .B(enable_q), .Y(taken_d));
  sky130_fd_sc_hd__sdfrtp_1 taken_reg (.CLK(gated_clk), .D(taken_d), .SCD(scan_in), .SCE(scan_en),
                                       .RESET_B(core_rst_n), .Q(taken));

  // Status, straight from the clk domain
  sky130_fd_sc_hd__inv_1 status_logic (.A(taken), .Y(status_d));
  sky130_fd_sc_hd__sdfrtp_1 status_reg (.CLK(hclk), .D(status_d), .SCD(taken), .SCE(scan_en),
                                        .RESET_B(ahb_rst_n), .Q(status));

endmodule
