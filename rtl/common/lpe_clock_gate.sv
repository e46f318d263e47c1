// Clock gate wrapper

module lpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
