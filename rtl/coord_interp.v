module coord_interp (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              block_load,
  input      [127:0] block_corners,
  input      [4:0]   block_rows,
  input              block_last,
  input              walk_advance,
  input              walk_flush,
  output             walk_busy,
  output reg         position_valid,
  output     [10:0]  position_ix,
  output     [4:0]   position_px,
  output     [10:0]  position_iy,
  output     [4:0]   position_py,
  output reg [2:0]   position_lane,
  output reg         position_block_first,
  output reg         position_block_end,
  output reg         position_plane_end
);

  wire        gated_clk;
  reg         next_full;
  reg  [3:0]  next_row_last;
  reg         next_plane_last;
  reg  [127:0] next_corners;
  wire [15:0] x00;
  wire [15:0] y00;
  wire [15:0] x10;
  wire [15:0] y10;
  wire [15:0] x01;
  wire [15:0] y01;
  wire [15:0] x11;
  wire [15:0] y11;

  reg         walk_active;
  reg  [4:0]  walk_column;
  reg  [3:0]  walk_row;
  reg  [3:0]  walk_row_last;
  reg         walk_plane_last;
  reg  [19:0] row_x_left;
  reg  [19:0] row_y_left;
  reg  [20:0] row_x_span;
  reg  [20:0] row_y_span;
  reg  [16:0] row_x_left_step;
  reg  [16:0] row_y_left_step;
  reg  [16:0] row_x_right_step;
  reg  [16:0] row_y_right_step;
  reg  [17:0] row_x_span_step;
  reg  [17:0] row_y_span_step;
  reg         row_step_high;
  reg  [3:0]  row_step_carry;
  wire        emit;
  wire        column_end;
  wire        block_end;
  wire        start_block;
  wire        start_emit;

  reg         low_valid;
  reg  [4:0]  low_column;
  reg         low_block_first;
  reg         low_block_end;
  reg         low_plane_end;
  reg  [8:0]  low_x;
  reg  [8:0]  low_y;
  reg         low_x_carry;
  reg         low_y_carry;

  reg  [15:0] position_x;
  reg  [15:0] position_y;
  reg  [11:0] high_x_step;
  reg  [11:0] high_y_step;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (block_load | walk_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign walk_busy = next_full | walk_active | low_valid | position_valid;

  // next block, taken as it stands so that the queue's wires end in flops
  assign x00 = next_corners[15:0];
  assign y00 = next_corners[31:16];
  assign x10 = next_corners[47:32];
  assign y10 = next_corners[63:48];
  assign x01 = next_corners[79:64];
  assign y01 = next_corners[95:80];
  assign x11 = next_corners[111:96];
  assign y11 = next_corners[127:112];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      next_full <= 1'b0;
    else if (walk_flush)
      next_full <= 1'b0;
    else if (block_load)
      next_full <= 1'b1;
    else if (start_block)
      next_full <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row_last <= 4'd0;
      next_plane_last <= 1'b0;
    end else if (block_load) begin
      next_row_last <= block_rows[3:0] - 4'd1;
      next_plane_last <= block_last;
    end
  end

  always @(posedge gated_clk) begin
    if (block_load)
      next_corners <= block_corners;
  end

  // position walk, raster order
  assign emit = walk_advance && walk_active;
  assign column_end = (walk_column == 5'd31);
  assign block_end = column_end && (walk_row == walk_row_last);
  assign start_block = next_full && (!walk_active || (emit && block_end));

  // from an idle walk, position (0, 0) leaves with the start, because its low part is a constant
  assign start_emit = start_block && !walk_active && walk_advance;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_column <= 5'd0;
      walk_row <= 4'd0;
      walk_row_last <= 4'd0;
      walk_plane_last <= 1'b0;
    end else if (walk_flush) begin
      walk_active <= 1'b0;
    end else if (start_block) begin
      walk_active <= 1'b1;
      walk_column <= {4'd0, start_emit};
      walk_row <= 4'd0;
      walk_row_last <= next_row_last;
      walk_plane_last <= next_plane_last;
    end else if (emit) begin
      walk_active <= !block_end;
      walk_column <= walk_column + 5'd1;
      walk_row <= walk_row + {3'd0, column_end};
    end
  end

  // row edges (L + 8 and R - L), low ten bits at the row step and the rest one clock later
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      row_step_high <= 1'b0;
    else
      row_step_high <= emit && column_end && !start_block;
  end

  always @(posedge gated_clk) begin
    if (start_block) begin
      row_x_left <= {x00, 4'b1000};
      row_y_left <= {y00, 4'b1000};
      row_x_span <= {({1'b0, x10} - {1'b0, x00}), 4'b0000};
      row_y_span <= {({1'b0, y10} - {1'b0, y00}), 4'b0000};
      row_x_left_step <= {1'b0, x01} - {1'b0, x00};
      row_y_left_step <= {1'b0, y01} - {1'b0, y00};
      row_x_right_step <= {1'b0, x11} - {1'b0, x10};
      row_y_right_step <= {1'b0, y11} - {1'b0, y10};
    end else if (emit && column_end) begin
      {row_step_carry[0], row_x_left[9:0]} <= {1'b0, row_x_left[9:0]} + {1'b0, row_x_left_step[9:0]};
      {row_step_carry[1], row_y_left[9:0]} <= {1'b0, row_y_left[9:0]} + {1'b0, row_y_left_step[9:0]};
      {row_step_carry[2], row_x_span[9:0]} <= {1'b0, row_x_span[9:0]} + {1'b0, row_x_span_step[9:0]};
      {row_step_carry[3], row_y_span[9:0]} <= {1'b0, row_y_span[9:0]} + {1'b0, row_y_span_step[9:0]};
    end else if (row_step_high) begin
      row_x_left[19:10] <= row_x_left[19:10] + {{3{row_x_left_step[16]}}, row_x_left_step[16:10]} + {9'd0, row_step_carry[0]};
      row_y_left[19:10] <= row_y_left[19:10] + {{3{row_y_left_step[16]}}, row_y_left_step[16:10]} + {9'd0, row_step_carry[1]};
      row_x_span[20:10] <= row_x_span[20:10] + {{3{row_x_span_step[17]}}, row_x_span_step[17:10]} + {10'd0, row_step_carry[2]};
      row_y_span[20:10] <= row_y_span[20:10] + {{3{row_y_span_step[17]}}, row_y_span_step[17:10]} + {10'd0, row_step_carry[3]};
    end
  end

  // settles one clock after the block starts, well before the first row step
  always @(posedge gated_clk) begin
    row_x_span_step <= {row_x_right_step[16], row_x_right_step} - {row_x_left_step[16], row_x_left_step};
    row_y_span_step <= {row_y_right_step[16], row_y_right_step} - {row_y_left_step[16], row_y_left_step};
  end

  // low nine bits of V + 256, with their carry into the high part
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else if (walk_flush)
      low_valid <= 1'b0;
    else if (walk_advance)
      low_valid <= walk_active || start_emit;
  end

  always @(posedge gated_clk) begin
    if (start_emit) begin
      low_column <= 5'd0;
      low_block_first <= 1'b1;
      low_block_end <= 1'b0;
      low_plane_end <= 1'b0;
      low_x <= 9'h100;
      low_y <= 9'h100;
      low_x_carry <= 1'b0;
      low_y_carry <= 1'b0;
    end else if (emit) begin
      low_column <= walk_column;
      low_block_first <= (walk_column == 5'd0) && (walk_row == 4'd0);
      low_block_end <= block_end;
      low_plane_end <= block_end && walk_plane_last;
      if (walk_column == 5'd0) begin
        low_x <= {row_x_left[3:0], 5'd0};
        low_y <= {row_y_left[3:0], 5'd0};
        low_x_carry <= 1'b0;
        low_y_carry <= 1'b0;
      end else begin
        {low_x_carry, low_x} <= {1'b0, low_x} + {1'b0, row_x_span[8:0]};
        {low_y_carry, low_y} <= {1'b0, low_y} + {1'b0, row_y_span[8:0]};
      end
    end
  end

  // high sixteen bits, the position in Q11.5
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      position_valid <= 1'b0;
    else if (walk_flush)
      position_valid <= 1'b0;
    else if (walk_advance)
      position_valid <= low_valid;
  end

  // the walk is still on the same row when its first position gets here, so the row registers are current
  always @(posedge gated_clk) begin
    if (walk_advance && low_valid) begin
      position_lane <= low_column[2:0];
      position_block_first <= low_block_first;
      position_block_end <= low_block_end;
      position_plane_end <= low_plane_end;
      if (low_column == 5'd0) begin
        position_x <= row_x_left[19:4];
        position_y <= row_y_left[19:4];
        high_x_step <= row_x_span[20:9];
        high_y_step <= row_y_span[20:9];
      end else begin
        position_x <= position_x + {{4{high_x_step[11]}}, high_x_step} + {15'd0, low_x_carry};
        position_y <= position_y + {{4{high_y_step[11]}}, high_y_step} + {15'd0, low_y_carry};
      end
    end
  end

  assign position_ix = position_x[15:5];
  assign position_px = position_x[4:0];
  assign position_iy = position_y[15:5];
  assign position_py = position_y[4:0];

endmodule
