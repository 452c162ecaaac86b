module bank_address (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             plane_start,
  input             plane_abort,
  input      [11:0] cfg_src_width,
  input      [10:0] cfg_src_height,
  input             block_valid,
  output            block_ready,
  input      [5:0]  block_tile_x0,
  input      [5:0]  block_tile_y0,
  input      [79:0] block_slot_map,
  input      [15:0] block_map_valid,
  output            block_load,
  output            walk_advance,
  output            walk_flush,
  input             walk_busy,
  input             position_valid,
  input      [10:0] position_ix,
  input      [4:0]  position_px,
  input      [10:0] position_iy,
  input      [4:0]  position_py,
  input      [2:0]  position_lane,
  input             position_block_first,
  input             position_block_end,
  input             position_plane_end,
  output reg        release_valid,
  output reg [31:0] release_mask,
  output reg [7:0]  bank_read_enable,
  output reg [71:0] bank_read_address,
  output            filter_valid,
  output     [4:0]  filter_px,
  output     [4:0]  filter_py,
  output     [11:0] filter_select,
  output     [3:0]  filter_row_enable,
  output     [7:0]  filter_row_order,
  output     [2:0]  filter_lane,
  output            filter_block_end,
  output            filter_plane_end,
  input      [4:0]  fifo_level,
  input             fifo_write_run,
  input             fifo_write,
  output reg        error_block,
  output            pipeline_idle
);

  wire        gated_clk;
  wire        clock_enable;
  reg         stopped;
  wire        flush;
  wire        transfer;
  wire        issue;
  wire        beat_start;
  wire        credit_ok;
  wire [5:0]  credit_total;
  wire        in_flight;

  reg         next_valid;
  reg  [5:0]  next_tile_x0;
  reg  [5:0]  next_tile_y0;
  reg  [79:0] next_slot_map;
  reg  [15:0] next_map_valid;
  reg         current_valid;
  reg  [5:0]  current_tile_x0;
  reg  [5:0]  current_tile_y0;
  reg  [79:0] current_slot_map;
  reg  [15:0] current_map_valid;
  reg         mask_busy;
  reg  [3:0]  mask_index;
  reg  [31:0] mask_build;

  wire [12:0] x_room;
  wire [11:0] y_room;
  wire        x_room_small;
  wire        y_room_small;
  wire [3:0]  x_inside;
  wire [3:0]  y_inside;
  wire [10:0] x_edge;
  wire [10:0] y_edge;
  wire        ix_zero;
  wire        iy_zero;
  wire [10:0] x_first;
  wire [10:0] x_final;
  wire [10:0] y_first;
  wire [10:0] y_final;
  wire [2:0]  ix_low;
  wire [1:0]  iy_low;
  wire [11:0] tap_select;
  wire [7:0]  row_order;

  reg         t_valid;
  reg  [8:0]  t_word_first;
  reg  [8:0]  t_word_final;
  reg  [10:0] t_y_first;
  reg  [10:0] t_y_final;
  reg  [11:0] t_select;
  reg  [7:0]  t_row_order;
  reg  [4:0]  t_px;
  reg  [4:0]  t_py;
  reg  [2:0]  t_lane;
  reg         t_block_end;
  reg         t_plane_end;
  reg  [10:0] t_ix;
  reg  [10:0] t_iy;

  wire [1:0]  parity_enable;
  wire [8:0]  word_even;
  wire [8:0]  word_odd;
  wire [6:0]  column_even;
  wire [6:0]  column_odd;
  wire [1:0]  column_inside;
  wire [1:0]  row_span;
  wire [7:0]  tile_row_first;
  wire [7:0]  tile_row_final;
  reg  [3:0]  row_enable;
  reg  [3:0]  row_inside;
  reg  [35:0] row_quad;
  reg  [7:0]  tile_row;
  reg  [79:0] map_row_slot;
  reg  [15:0] map_row_listed;
  reg  [7:0]  bank_enable;
  reg  [7:0]  bank_bad;
  reg  [71:0] bank_address_next;
  wire        bad;

  reg         i_valid;
  reg  [4:0]  i_px;
  reg  [4:0]  i_py;
  reg  [11:0] i_select;
  reg  [3:0]  i_row_enable;
  reg  [7:0]  i_row_order;
  reg  [2:0]  i_lane;
  reg         i_block_end;
  reg         i_plane_end;
  reg  [38:0] side_0;
  reg  [38:0] side_1;
  reg  [8:0]  flight_valid;
  reg  [9:0]  flight_beat;
  reg  [4:0]  pending;

  integer r;

  assign clock_enable = block_valid | next_valid | current_valid | mask_busy | position_valid | t_valid | in_flight
                      | (pending != 5'd0) | release_valid | error_block | plane_start;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // plane stop after an error of this unit or any other
  assign flush = plane_abort | stopped;
  assign walk_flush = flush;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      stopped <= 1'b0;
    else if (plane_start)
      stopped <= 1'b0;
    else if (issue && bad)
      stopped <= 1'b1;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      error_block <= 1'b0;
    else
      error_block <= issue && bad;
  end

  // block records, next from the queue and current for the address stage
  assign block_ready = flush || !next_valid;
  assign block_load = block_valid && !next_valid && !flush;
  assign transfer = walk_advance && position_valid && position_block_first && !flush;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (flush)
      next_valid <= 1'b0;
    else if (block_load)
      next_valid <= 1'b1;
    else if (transfer)
      next_valid <= 1'b0;
  end

  always @(posedge gated_clk) begin
    if (block_load) begin
      next_tile_x0 <= block_tile_x0;
      next_tile_y0 <= block_tile_y0;
      next_slot_map <= block_slot_map;
      next_map_valid <= block_map_valid;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      current_valid <= 1'b0;
    else if (flush)
      current_valid <= 1'b0;
    else if (transfer)
      current_valid <= 1'b1;
    else if (issue && t_block_end)
      current_valid <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_tile_x0 <= 6'd0;
      current_tile_y0 <= 6'd0;
      current_map_valid <= 16'd0;
    end else if (transfer) begin
      current_tile_x0 <= next_tile_x0;
      current_tile_y0 <= next_tile_y0;
      current_map_valid <= next_map_valid;
    end
  end

  always @(posedge gated_clk) begin
    if (transfer)
      current_slot_map <= next_slot_map;
  end

  // slot mask of the current block, one map entry per clock
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_busy <= 1'b0;
      mask_index <= 4'd0;
    end else if (flush) begin
      mask_busy <= 1'b0;
    end else if (transfer) begin
      mask_busy <= 1'b1;
      mask_index <= 4'd0;
    end else if (mask_busy) begin
      mask_busy <= (mask_index != 4'd15);
      mask_index <= mask_index + 4'd1;
    end
  end

  always @(posedge gated_clk) begin
    if (transfer)
      mask_build <= 32'd0;
    else if (mask_busy && current_map_valid[mask_index])
      mask_build[current_slot_map[5*mask_index +: 5]] <= 1'b1;
  end

  // first and last tap after clamping, and each tap's byte select and row
  assign x_room = {1'b0, cfg_src_width} - {2'b00, position_ix};
  assign y_room = {1'b0, cfg_src_height} - {1'b0, position_iy};
  assign x_room_small = (x_room[11:2] == 10'd0);
  assign y_room_small = (y_room[10:2] == 9'd0);
  assign x_inside[0] = !x_room[12];
  assign x_inside[1] = !x_room[12] && (!x_room_small || (x_room[1:0] != 2'd0));
  assign x_inside[2] = !x_room[12] && (!x_room_small || (x_room[1] == 1'b1));
  assign x_inside[3] = !x_room[12] && (!x_room_small || (x_room[1:0] == 2'd3));
  assign y_inside[0] = !y_room[11];
  assign y_inside[1] = !y_room[11] && (!y_room_small || (y_room[1:0] != 2'd0));
  assign y_inside[2] = !y_room[11] && (!y_room_small || (y_room[1] == 1'b1));
  assign y_inside[3] = !y_room[11] && (!y_room_small || (y_room[1:0] == 2'd3));
  assign x_edge = cfg_src_width[10:0] - 11'd1;
  assign y_edge = cfg_src_height - 11'd1;
  assign ix_zero = (position_ix == 11'd0);
  assign iy_zero = (position_iy == 11'd0);
  assign x_first = ix_zero ? 11'd0 : (x_inside[0] ? position_ix - 11'd1 : x_edge);
  assign x_final = x_inside[3] ? position_ix + 11'd2 : x_edge;
  assign y_first = iy_zero ? 11'd0 : (y_inside[0] ? position_iy - 11'd1 : y_edge);
  assign y_final = y_inside[3] ? position_iy + 11'd2 : y_edge;

  // plane widths are multiples of 32 and heights of 16, so a clamped tap sits in byte 3 of an odd word and row 3
  assign ix_low = position_ix[2:0];
  assign iy_low = position_iy[1:0];
  assign tap_select[2:0] = ix_zero ? 3'd0 : (x_inside[0] ? ix_low - 3'd1 : 3'd7);
  assign tap_select[5:3] = x_inside[1] ? ix_low : 3'd7;
  assign tap_select[8:6] = x_inside[2] ? ix_low + 3'd1 : 3'd7;
  assign tap_select[11:9] = x_inside[3] ? ix_low + 3'd2 : 3'd7;
  assign row_order[1:0] = iy_zero ? 2'd0 : (y_inside[0] ? iy_low - 2'd1 : 2'd3);
  assign row_order[3:2] = y_inside[1] ? iy_low : 2'd3;
  assign row_order[5:4] = y_inside[2] ? iy_low + 2'd1 : 2'd3;
  assign row_order[7:6] = y_inside[3] ? iy_low + 2'd2 : 2'd3;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      t_valid <= 1'b0;
    else if (flush)
      t_valid <= 1'b0;
    else if (walk_advance)
      t_valid <= position_valid;
  end

  always @(posedge gated_clk) begin
    if (walk_advance && position_valid) begin
      t_word_first <= x_first[10:2];
      t_word_final <= x_final[10:2];
      t_y_first <= y_first;
      t_y_final <= y_final;
      t_select <= tap_select;
      t_row_order <= row_order;
      t_px <= position_px;
      t_py <= position_py;
      t_lane <= position_lane;
      t_block_end <= position_block_end;
      t_plane_end <= position_plane_end;
      t_ix <= position_ix;
      t_iy <= position_iy;
    end
  end

  // the footprint spans at most two words and four rows, one of each parity and of each row mod 4
  assign parity_enable[0] = !t_word_first[0] || !t_word_final[0];
  assign parity_enable[1] = t_word_first[0] || t_word_final[0];
  assign word_even = t_word_first[0] ? t_word_final : t_word_first;
  assign word_odd = t_word_first[0] ? t_word_first : t_word_final;
  assign column_even = {1'b0, word_even[8:3]} - {1'b0, current_tile_x0};
  assign column_odd = {1'b0, word_odd[8:3]} - {1'b0, current_tile_x0};
  assign column_inside[0] = (column_even[6:2] == 5'd0);
  assign column_inside[1] = (column_odd[6:2] == 5'd0);
  assign row_span = t_y_final[1:0] - t_y_first[1:0];
  assign tile_row_first = {1'b0, t_y_first[10:4]} - {2'b00, current_tile_y0};
  assign tile_row_final = {1'b0, t_y_final[10:4]} - {2'b00, current_tile_y0};

  // tile-to-slot map, by tile row and then by tile column
  always @* begin
    for (r = 0; r < 4; r = r + 1) begin
      row_enable[r] = ((r[1:0] - t_y_first[1:0]) <= row_span);
      if (r[1:0] < t_y_first[1:0]) begin
        row_quad[9*r +: 9] = t_y_final[10:2];
        tile_row[2*r +: 2] = tile_row_final[1:0];
        row_inside[r] = (tile_row_final[7:2] == 6'd0);
      end else begin
        row_quad[9*r +: 9] = t_y_first[10:2];
        tile_row[2*r +: 2] = tile_row_first[1:0];
        row_inside[r] = (tile_row_first[7:2] == 6'd0);
      end
      map_row_slot[20*r +: 20] = current_slot_map[20*tile_row[2*r +: 2] +: 20];
      map_row_listed[4*r +: 4] = current_map_valid[4*tile_row[2*r +: 2] +: 4];
    end
    for (r = 0; r < 4; r = r + 1) begin
      bank_enable[2*r] = row_enable[r] && parity_enable[0];
      bank_enable[2*r+1] = row_enable[r] && parity_enable[1];
      bank_bad[2*r] = !(row_inside[r] && column_inside[0] && map_row_listed[4*r + {30'd0, column_even[1:0]}]);
      bank_bad[2*r+1] = !(row_inside[r] && column_inside[1] && map_row_listed[4*r + {30'd0, column_odd[1:0]}]);
      bank_address_next[18*r +: 9] = {map_row_slot[20*r + 5*column_even[1:0] +: 5], row_quad[9*r +: 2], word_even[2:1]};
      bank_address_next[18*r+9 +: 9] = {map_row_slot[20*r + 5*column_odd[1:0] +: 5], row_quad[9*r +: 2], word_odd[2:1]};
    end
  end

  assign bad = |(bank_enable & bank_bad);

  // issue only while the FIFO can take every beat that positions in flight will write
  assign credit_total = {1'b0, fifo_level} + {1'b0, pending} + {5'd0, t_lane == 3'd0};
  assign credit_ok = (credit_total <= 6'd16);
  assign issue = t_valid && credit_ok && fifo_write_run && !plane_abort && !stopped;
  assign walk_advance = !t_valid || issue;
  assign beat_start = issue && (t_lane == 3'd0);

  // bank addresses, registered at the centre
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
      bank_read_enable <= 8'd0;
    end else begin
      i_valid <= issue && !bad;
      bank_read_enable <= (issue && !bad) ? bank_enable : 8'd0;
    end
  end

  always @(posedge gated_clk) begin
    if (issue) begin
      bank_read_address <= bank_address_next;
      i_px <= t_px;
      i_py <= t_py;
      i_select <= t_select;
      i_row_enable <= row_enable;
      i_row_order <= t_row_order;
      i_lane <= t_lane;
      i_block_end <= t_block_end;
      i_plane_end <= t_plane_end;
    end
  end

  // release when the block's last address reaches the banks (edge 0)
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_mask <= 32'd0;
    end else begin
      release_valid <= i_valid && i_block_end;
      if (issue && t_block_end)
        release_mask <= mask_build;
    end
  end

  // position flags for the filters (edges 0 and 1)
  always @(posedge gated_clk) begin
    side_0 <= {i_plane_end, i_block_end, i_lane, i_row_order, i_row_enable, i_select, i_py, i_px};
    side_1 <= side_0;
  end

  assign filter_valid = flight_valid[1];
  assign filter_px = side_1[4:0];
  assign filter_py = side_1[9:5];
  assign filter_select = side_1[21:10];
  assign filter_row_enable = side_1[25:22];
  assign filter_row_order = side_1[33:26];
  assign filter_lane = side_1[36:34];
  assign filter_block_end = side_1[37];
  assign filter_plane_end = side_1[38];

  // positions and beats in flight, edge 0 to edge 9
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 9'd0;
      flight_beat <= 10'd0;
    end else begin
      flight_valid <= {flight_valid[7:0], i_valid};
      flight_beat <= {flight_beat[8:0], i_valid && (i_lane == 3'd7)};
    end
  end

  assign in_flight = i_valid | (|flight_valid) | (|flight_beat);

  // a beat leaves the count one clock after its FIFO write, when fifo_level holds it
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 5'd0;
    else if (flush && !in_flight)
      pending <= 5'd0;
    else if (beat_start && !flight_beat[9])
      pending <= pending + 5'd1;
    else if (!beat_start && flight_beat[9])
      pending <= pending - 5'd1;
  end

  assign pipeline_idle = !(walk_busy | t_valid | next_valid | current_valid | in_flight);

  // every FIFO write comes 9 clocks after its last sample's address reached the banks
  always @(posedge clk) begin
    if (rst_n && !plane_abort)
      assert (flight_beat[8] == fifo_write);
  end

  // every enabled bank read is a tap of the footprint in a listed tile
  reg  [7:0]  read_check;
  reg         tap_found;
  integer     bank;
  integer     k;
  integer     m;
  integer     tap_x;
  integer     tap_y;
  integer     tile_column;
  integer     tile_line;
  integer     entry;

  always @* begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
      tap_found = 1'b0;
      for (k = 0; k < 4; k = k + 1) begin
        for (m = 0; m < 4; m = m + 1) begin
          tap_x = {21'd0, t_ix};
          tap_y = {21'd0, t_iy};
          tap_x = tap_x - 1 + k;
          tap_y = tap_y - 1 + m;
          tap_x = (tap_x < 0) ? 0 : tap_x;
          tap_y = (tap_y < 0) ? 0 : tap_y;
          tap_x = (tap_x >= {20'd0, cfg_src_width}) ? {20'd0, cfg_src_width} - 1 : tap_x;
          tap_y = (tap_y >= {21'd0, cfg_src_height}) ? {21'd0, cfg_src_height} - 1 : tap_y;
          tile_column = tap_x / 32 - {26'd0, current_tile_x0};
          tile_line = tap_y / 16 - {26'd0, current_tile_y0};
          entry = (tile_line * 4 + tile_column) & 15;
          tap_found = tap_found | ((tap_y % 4 == bank / 2) && ((tap_x / 4) % 2 == bank % 2)
                    && (tile_column >= 0) && (tile_column < 4) && (tile_line >= 0) && (tile_line < 4)
                    && current_map_valid[entry]
                    && (bank_address_next[9*bank +: 9] == {current_slot_map[5*entry +: 5], tap_y[3:2], tap_x[4:3]}));
        end
      end
      read_check[bank] = !bank_enable[bank] || tap_found;
    end
  end

  always @(posedge clk) begin
    if (rst_n && issue && !bad)
      assert (read_check == 8'hff);
  end

endmodule
