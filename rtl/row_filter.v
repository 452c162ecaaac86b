module row_filter (
  input             clk,
  input             rst_n,
  input             scan_en,
  input      [63:0] read_data,
  input             filter_valid,
  input             filter_row_enable,
  input      [11:0] filter_select,
  input      [31:0] x_taps,
  output     [13:0] row_sum
);

  wire               gated_clk;
  reg                select_valid;
  reg                sample_valid;
  reg                select_enable;
  reg         [11:0] select;
  reg         [31:0] sample;
  reg         [31:0] taps;
  reg  signed [16:0] product_0;
  reg  signed [16:0] product_1;
  reg  signed [16:0] product_2;
  reg  signed [16:0] product_3;
  wire signed [17:0] product_total;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (filter_valid | select_valid | sample_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      select_valid <= filter_valid;
      sample_valid <= select_valid;
    end
  end

  // tap selects, with the read data (edge 2)
  always @(posedge gated_clk) begin
    select_enable <= filter_row_enable;
    select <= filter_select;
  end

  // a row that no tap reads gives zeros, because its banks were not read (edge 3)
  always @(posedge gated_clk) begin
    sample[7:0] <= select_enable ? read_data[8*select[2:0] +: 8] : 8'd0;
    sample[15:8] <= select_enable ? read_data[8*select[5:3] +: 8] : 8'd0;
    sample[23:16] <= select_enable ? read_data[8*select[8:6] +: 8] : 8'd0;
    sample[31:24] <= select_enable ? read_data[8*select[11:9] +: 8] : 8'd0;
    taps <= x_taps;
  end

  // horizontal products (edge 4)
  always @(posedge gated_clk) begin
    product_0 <= $signed(taps[7:0]) * $signed({1'b0, sample[7:0]});
    product_1 <= $signed(taps[15:8]) * $signed({1'b0, sample[15:8]});
    product_2 <= $signed(taps[23:16]) * $signed({1'b0, sample[23:16]});
    product_3 <= $signed(taps[31:24]) * $signed({1'b0, sample[31:24]});
  end

  // rounded sum, registered at the column filter (edge 5)
  assign product_total = product_0 + product_1 + product_2 + product_3 + 18'sd8;
  assign row_sum = product_total[17:4];

endmodule
