module column_filter (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             filter_valid,
  input      [4:0]  filter_py,
  input      [7:0]  filter_row_order,
  input      [2:0]  filter_lane,
  input             filter_block_end,
  input             filter_plane_end,
  input      [55:0] row_sums,
  output            y_read,
  output     [4:0]  y_phase,
  input      [31:0] y_taps,
  output reg        sample_valid,
  output reg [7:0]  sample,
  output reg [2:0]  sample_lane,
  output reg        sample_block_end,
  output reg        sample_plane_end
);

  wire               gated_clk;
  reg         [4:0]  stage_valid;
  reg         [4:0]  py_2;
  reg         [4:0]  py_3;
  reg         [4:0]  py_4;
  reg         [7:0]  order_2;
  reg         [7:0]  order_3;
  reg         [7:0]  order_4;
  reg         [4:0]  flags_2;
  reg         [4:0]  flags_3;
  reg         [4:0]  flags_4;
  reg         [4:0]  flags_5;
  reg         [4:0]  flags_6;
  reg  signed [14:0] high_product_0;
  reg  signed [14:0] high_product_1;
  reg  signed [14:0] high_product_2;
  reg  signed [14:0] high_product_3;
  reg  signed [14:0] low_product_0;
  reg  signed [14:0] low_product_1;
  reg  signed [14:0] low_product_2;
  reg  signed [14:0] low_product_3;
  wire signed [13:0] row_sum_0;
  wire signed [13:0] row_sum_1;
  wire signed [13:0] row_sum_2;
  wire signed [13:0] row_sum_3;
  reg  signed [13:0] tap_sum_0;
  reg  signed [13:0] tap_sum_1;
  reg  signed [13:0] tap_sum_2;
  reg  signed [13:0] tap_sum_3;
  wire signed [23:0] total;
  wire signed [15:0] rounded;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (filter_valid | (|stage_valid) | sample_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // position flags travel with the samples from edge 2 to edge 7
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 5'd0;
    else
      stage_valid <= {stage_valid[3:0], filter_valid};
  end

  always @(posedge gated_clk) begin
    py_2 <= filter_py;
    py_3 <= py_2;
    py_4 <= py_3;
    order_2 <= filter_row_order;
    order_3 <= order_2;
    order_4 <= order_3;
    flags_2 <= {filter_plane_end, filter_block_end, filter_lane};
    flags_3 <= flags_2;
    flags_4 <= flags_3;
    flags_5 <= flags_4;
    flags_6 <= flags_5;
  end

  // the y taps are read at edge 5 for the products of edge 6
  assign y_read = stage_valid[2];
  assign y_phase = py_4;

  // row results in tap order, tap m taking bank row ym mod 4 (edge 5)
  assign row_sum_0 = row_sums[13:0];
  assign row_sum_1 = row_sums[27:14];
  assign row_sum_2 = row_sums[41:28];
  assign row_sum_3 = row_sums[55:42];

  function signed [13:0] row_pick;
    input        [1:0]  row;
    input signed [13:0] sum_0;
    input signed [13:0] sum_1;
    input signed [13:0] sum_2;
    input signed [13:0] sum_3;
    begin
      case (row)
        2'd0: row_pick = sum_0;
        2'd1: row_pick = sum_1;
        2'd2: row_pick = sum_2;
        default: row_pick = sum_3;
      endcase
    end
  endfunction

  always @(posedge gated_clk) begin
    tap_sum_0 <= row_pick(order_4[1:0], row_sum_0, row_sum_1, row_sum_2, row_sum_3);
    tap_sum_1 <= row_pick(order_4[3:2], row_sum_0, row_sum_1, row_sum_2, row_sum_3);
    tap_sum_2 <= row_pick(order_4[5:4], row_sum_0, row_sum_1, row_sum_2, row_sum_3);
    tap_sum_3 <= row_pick(order_4[7:6], row_sum_0, row_sum_1, row_sum_2, row_sum_3);
  end

  // vertical products in two halves of the row result, each no larger than the row filters' products (edge 6)
  always @(posedge gated_clk) begin
    high_product_0 <= $signed(y_taps[7:0]) * $signed(tap_sum_0[13:7]);
    high_product_1 <= $signed(y_taps[15:8]) * $signed(tap_sum_1[13:7]);
    high_product_2 <= $signed(y_taps[23:16]) * $signed(tap_sum_2[13:7]);
    high_product_3 <= $signed(y_taps[31:24]) * $signed(tap_sum_3[13:7]);
    low_product_0 <= $signed(y_taps[7:0]) * $signed({1'b0, tap_sum_0[6:0]});
    low_product_1 <= $signed(y_taps[15:8]) * $signed({1'b0, tap_sum_1[6:0]});
    low_product_2 <= $signed(y_taps[23:16]) * $signed({1'b0, tap_sum_2[6:0]});
    low_product_3 <= $signed(y_taps[31:24]) * $signed({1'b0, tap_sum_3[6:0]});
  end

  // vertical sum, rounding and clamping (edge 7)
  assign total = {{2{high_product_0[14]}}, high_product_0, 7'd0} + {{2{high_product_1[14]}}, high_product_1, 7'd0}
               + {{2{high_product_2[14]}}, high_product_2, 7'd0} + {{2{high_product_3[14]}}, high_product_3, 7'd0}
               + {{9{low_product_0[14]}}, low_product_0} + {{9{low_product_1[14]}}, low_product_1}
               + {{9{low_product_2[14]}}, low_product_2} + {{9{low_product_3[14]}}, low_product_3} + 24'd128;
  assign rounded = total[23:8];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= stage_valid[4];
  end

  always @(posedge gated_clk) begin
    if (rounded < 16'sd0)
      sample <= 8'd0;
    else if (rounded > 16'sd255)
      sample <= 8'd255;
    else
      sample <= rounded[7:0];
    sample_lane <= flags_6[2:0];
    sample_block_end <= flags_6[3];
    sample_plane_end <= flags_6[4];
  end

endmodule
