// Karaj-LPE shared constants

package lpe_pkg;

  // FIR length, odd, 3 to 7
  localparam int TAPS = 7;

  localparam int LANES = 4;
  localparam int BANKS = 8;

  // Word index within a column
  localparam logic [2:0] WORD_LB0 = 3'd0;
  localparam logic [2:0] WORD_LB1 = 3'd1;
  localparam logic [2:0] WORD_ST0 = 3'd2;
  localparam logic [2:0] WORD_ST1 = 3'd3;
  localparam logic [2:0] WORD_REC0 = 3'd4;

endpackage
