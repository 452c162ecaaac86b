module coeff_table (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             coeff_write,
  input      [4:0]  coeff_phase,
  input      [31:0] coeff_data,
  input             x_read,
  input      [4:0]  x_phase,
  input             y_read,
  input      [4:0]  y_phase,
  output reg [31:0] x_taps,
  output reg [31:0] y_taps
);

  wire          gated_clk;
  wire [31:0]   phase_clk;
  wire [31:0]   phase_write;
  wire [1023:0] phase_taps;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (coeff_write | x_read | y_read),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // one gate per phase replaces 1,024 load multiplexers
  assign phase_write = coeff_write ? (32'd1 << coeff_phase) : 32'd0;

  genvar p;
  generate
    for (p = 0; p < 32; p = p + 1) begin : g_phase
      reg [31:0] taps;

      clock_gate u_phase_gate (
        .clk       (clk),
        .enable    (phase_write[p]),
        .scan_en   (scan_en),
        .gated_clk (phase_clk[p])
      );

      always @(posedge phase_clk[p] or negedge rst_n) begin
        if (!rst_n)
          taps <= 32'd0;
        else
          taps <= coeff_data;
      end

      assign phase_taps[32*p+31:32*p] = taps;
    end
  endgenerate

  // reads for the row filters and the column filter
  always @(posedge gated_clk) begin
    x_taps <= phase_taps[32*x_phase +: 32];
    y_taps <= phase_taps[32*y_phase +: 32];
  end

endmodule
