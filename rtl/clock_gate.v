module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
