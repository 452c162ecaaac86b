module prefetcher (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          plane_start,
  input          plane_active,
  input          plane_abort,
  input  [11:0]  cfg_out_width,
  input  [10:0]  cfg_out_height,
  input  [11:0]  cfg_src_width,
  input  [10:0]  cfg_src_height,
  input  [23:0]  cfg_list_beats,
  input  [127:0] cfg_camera_base,
  input  [3:0]   cfg_lookahead,
  input  [8:0]   list_write_count,
  output         list_read_enable,
  output [7:0]   list_read_address,
  input  [63:0]  list_read_data,
  output [8:0]   list_read_count,
  output reg     tile_request_valid,
  input          tile_request_ready,
  output reg [4:0]  tile_request_slot,
  output reg [31:0] tile_request_address,
  output reg [6:0]  tile_request_beats,
  output         block_valid,
  input          block_ready,
  output [127:0] block_corners,
  output [5:0]   block_tile_x0,
  output [5:0]   block_tile_y0,
  output [79:0]  block_slot_map,
  output [15:0]  block_map_valid,
  output [4:0]   block_rows,
  output         block_last,
  output         lookup_valid,
  output [13:0]  lookup_tag,
  input          lookup_hit,
  input  [4:0]   lookup_hit_slot,
  input  [7:0]   lookup_hit_use_count,
  input          lookup_free,
  input  [4:0]   lookup_free_slot,
  output         update_allocate,
  output         update_use,
  output [4:0]   update_slot,
  output [13:0]  update_tag,
  output [7:0]   update_use_count,
  input  [31:0]  slot_ready,
  input          uses_left,
  input          block_released,
  output reg     error_list,
  output         prefetch_idle
);

  localparam PHASE_IDLE   = 4'd0;
  localparam PHASE_RECORD = 4'd1;
  localparam PHASE_HEADER = 4'd2;
  localparam PHASE_SCAN   = 4'd3;
  localparam PHASE_WINDOW = 4'd4;
  localparam PHASE_ENTRY  = 4'd5;
  localparam PHASE_LOOKUP = 4'd6;
  localparam PHASE_DECIDE = 4'd7;
  localparam PHASE_CLOSE  = 4'd8;

  wire        gated_clk;
  wire        clock_enable;

  reg  [3:0]  phase;
  reg         halted;

  // plane geometry, taken at plane_start
  reg  [6:0]  tiles_x;
  reg  [6:0]  tiles_y;
  reg  [5:0]  last_block_x;
  reg  [5:0]  last_block_y;
  reg  [4:0]  last_rows;
  wire [4:0]  last_row_start;

  // list ring reads
  reg  [8:0]  read_next;
  reg  [8:0]  read_end;
  reg  [2:0]  read_pipe;
  reg  [5:0]  read_kind;
  reg  [1:0]  beat_count;
  reg  [63:0] beat_0;
  reg  [63:0] beat_1;
  wire [2:0]  outstanding;
  wire        read_request;
  wire        corner_request;
  wire [7:0]  corner_address;
  wire        beat_valid;
  wire        beat_take;
  wire [5:0]  beat_tx;
  wire [5:0]  beat_ty;

  // record
  reg  [23:0] list_remaining;
  reg  [8:0]  record_base;
  reg  [5:0]  parse_x;
  reg  [5:0]  parse_y;
  reg  [1:0]  record_camera;
  reg  [4:0]  record_count;
  reg  [1:0]  header_beat;
  reg  [4:0]  entry_number;
  reg  [5:0]  min_tx;
  reg  [5:0]  max_tx;
  reg  [5:0]  min_ty;
  reg  [5:0]  max_ty;
  reg  [1:0]  origin_tx;
  reg  [1:0]  origin_ty;
  reg  [15:0] building_valid;
  wire        parse_last;
  wire        record_start;
  wire [5:0]  record_length;
  wire        header_bad;
  wire        scan_bad;
  wire        window_bad;

  // entry under lookup
  reg  [5:0]  entry_tx;
  reg  [5:0]  entry_ty;
  reg         entry_fetch;
  reg  [7:0]  entry_uses;
  reg  [6:0]  entry_beats;
  reg  [3:0]  entry_index;
  reg  [34:0] entry_byte_sums;
  reg  [31:0] entry_address;
  wire [2:0]  byte_carry;
  reg         entry_duplicate;
  reg         lookup_open_zero;
  reg  [31:0] entry_base;
  wire        entry_load;
  wire        entry_error;
  wire        entry_wait;
  wire        entry_done;
  wire [4:0]  entry_slot;
  wire        request_free;

  // block queue; the head's corners are read again from the ring
  reg  [71:0]   queue_base;
  reg  [47:0]   queue_x0;
  reg  [47:0]   queue_y0;
  reg  [639:0]  queue_map;
  reg  [127:0]  queue_valid;
  reg  [127:0]  head_corners;
  reg  [1:0]  corner_issued;
  reg         corner_loaded;
  reg  [2:0]  queue_head;
  reg  [2:0]  queue_tail;
  reg  [3:0]  queue_count;
  reg  [3:0]  blocks_open;
  reg  [5:0]  head_x;
  reg  [5:0]  head_y;
  wire [8:0]  head_base;
  wire [79:0] head_map;
  wire [15:0] head_valid;
  wire [15:0] head_tile_ready;
  reg  [15:0] head_tiles_seen;
  reg         head_ready;
  wire        block_take;
  wire        block_join;
  genvar      q;
  genvar      k;

  assign clock_enable = plane_start | plane_active | plane_abort | block_released | tile_request_valid
                      | (|read_pipe) | (phase != PHASE_IDLE) | error_list;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // plane geometry
  assign last_row_start = {last_block_y[0], 4'd0};

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_x <= 7'd0;
      tiles_y <= 7'd0;
      last_block_x <= 6'd0;
      last_block_y <= 6'd0;
    end else if (plane_start) begin
      tiles_x <= cfg_src_width[11:5];
      tiles_y <= cfg_src_height[10:4];
      last_block_x <= cfg_out_width[10:5] - 6'd1;
      last_block_y <= cfg_out_height[9:4] - {5'd0, cfg_out_height[3:0] == 4'd0};
    end
  end

  // the last block row may be short; taken one clock after the row count
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      last_rows <= 5'd16;
    else
      last_rows <= cfg_out_height[4:0] - last_row_start;
  end

  // list ring reads: two beats in flight or waiting, read data registered on arrival
  assign outstanding = {2'd0, read_pipe[0]} + {2'd0, read_pipe[1]} + {2'd0, read_pipe[2]} + {1'd0, beat_count};
  assign read_request = !halted && !plane_abort && !corner_request && read_next != read_end
                     && list_write_count != read_next && outstanding < 3'd2;
  assign list_read_enable = read_request || corner_request;
  assign list_read_address = corner_request ? corner_address : read_next[7:0];
  assign beat_valid = beat_count != 2'd0;
  assign beat_tx = beat_0[5:0];
  assign beat_ty = beat_0[11:6];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      beat_count <= 2'd0;
    end else if (plane_start || plane_abort) begin
      read_pipe <= 3'd0;
      beat_count <= 2'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_request};
      beat_count <= beat_count + {1'b0, read_pipe[2]} - {1'b0, beat_take};
    end
  end

  // head corners: two reads that take the port ahead of the parser
  assign corner_request = !halted && !plane_abort && queue_count != 4'd0 && !corner_loaded && corner_issued != 2'd2;
  assign corner_address = head_base[7:0] + {6'd0, corner_issued} + 8'd1;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_kind <= 6'd0;
      corner_issued <= 2'd0;
      corner_loaded <= 1'b0;
    end else if (plane_start || plane_abort || block_take) begin
      read_kind <= 6'd0;
      corner_issued <= 2'd0;
      corner_loaded <= 1'b0;
    end else begin
      read_kind <= {read_kind[3:0], corner_request && corner_issued == 2'd1, corner_request && corner_issued == 2'd0};
      if (corner_request)
        corner_issued <= corner_issued + 2'd1;
      if (read_kind[5])
        corner_loaded <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (read_kind[4])
      head_corners[63:0] <= list_read_data;
    if (read_kind[5])
      head_corners[127:64] <= list_read_data;
  end

  always @(posedge gated_clk) begin
    if (beat_take && beat_count == 2'd2)
      beat_0 <= beat_1;
    if (read_pipe[2] && (beat_count == 2'd0 || (beat_count == 2'd1 && beat_take)))
      beat_0 <= list_read_data;
    if (read_pipe[2] && ((beat_count == 2'd1 && !beat_take) || beat_count == 2'd2))
      beat_1 <= list_read_data;
  end

  // record checks
  assign record_start = phase == PHASE_RECORD && plane_active && blocks_open < cfg_lookahead;
  assign record_length = {1'b0, record_count} + 6'd3;
  assign parse_last = parse_x == last_block_x && parse_y == last_block_y;
  assign header_bad = beat_0[4:0] == 5'd0 || beat_0[4:0] > 5'd16
                   || beat_0[21:16] != parse_x || beat_0[27:22] != parse_y
                   || (list_remaining[23:6] == 18'd0 && list_remaining[5:0] < {1'b0, beat_0[4:0]} + 6'd3);
  assign scan_bad = {1'b0, beat_tx} >= tiles_x || {1'b0, beat_ty} >= tiles_y;
  assign window_bad = max_tx - min_tx > 6'd3 || max_ty - min_ty > 6'd3;

  // entry decision
  assign entry_error = entry_duplicate
                    || (entry_fetch && (entry_uses == 8'd0 || lookup_hit || (!lookup_free && lookup_open_zero)))
                    || (!entry_fetch && !lookup_hit);
  assign request_free = !tile_request_valid || tile_request_ready;
  assign entry_wait = entry_fetch && (!lookup_free || !request_free);
  assign entry_done = phase == PHASE_DECIDE && !halted && !entry_error && !entry_wait;
  assign entry_slot = entry_fetch ? lookup_free_slot : lookup_hit_slot;
  assign entry_load = beat_valid
                   && (phase == PHASE_ENTRY || (entry_done && entry_number != record_count - 5'd1));

  assign beat_take = beat_valid && (phase == PHASE_HEADER || phase == PHASE_SCAN || entry_load);

  assign lookup_valid = phase == PHASE_LOOKUP;
  assign lookup_tag = {record_camera, entry_ty, entry_tx};
  assign update_allocate = entry_done && entry_fetch;
  assign update_use = entry_done && !entry_fetch;
  assign update_slot = entry_slot;
  assign update_tag = lookup_tag;
  assign update_use_count = (entry_fetch ? entry_uses : lookup_hit_use_count) - 8'd1;

  // parse sequence
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      halted <= 1'b0;
      error_list <= 1'b0;
      read_next <= 9'd0;
      read_end <= 9'd0;
      list_remaining <= 24'd0;
      record_base <= 9'd0;
      parse_x <= 6'd0;
      parse_y <= 6'd0;
      record_camera <= 2'd0;
      record_count <= 5'd0;
      header_beat <= 2'd0;
      entry_number <= 5'd0;
      building_valid <= 16'd0;
    end else if (plane_start) begin
      phase <= PHASE_RECORD;
      halted <= 1'b0;
      error_list <= 1'b0;
      read_next <= 9'd0;
      read_end <= 9'd0;
      list_remaining <= cfg_list_beats;
      record_base <= 9'd0;
      parse_x <= 6'd0;
      parse_y <= 6'd0;
    end else if (plane_abort || halted) begin
      phase <= PHASE_IDLE;
      halted <= 1'b1;
      error_list <= 1'b0;
      read_end <= read_next;
    end else begin
      error_list <= 1'b0;
      if (read_request)
        read_next <= read_next + 9'd1;

      case (phase)
        PHASE_RECORD: begin
          if (record_start) begin
            if (list_remaining < 24'd3) begin
              error_list <= 1'b1;
              halted <= 1'b1;
            end else begin
              read_end <= record_base + 9'd3;
              header_beat <= 2'd0;
              building_valid <= 16'd0;
              phase <= PHASE_HEADER;
            end
          end
        end

        PHASE_HEADER: begin
          if (beat_valid) begin
            header_beat <= header_beat + 2'd1;
            if (header_beat == 2'd0) begin
              record_count <= beat_0[4:0];
              record_camera <= beat_0[6:5];
              read_end <= read_end + {4'd0, beat_0[4:0]};
              if (header_bad) begin
                error_list <= 1'b1;
                halted <= 1'b1;
              end
            end
            if (header_beat == 2'd2) begin
              entry_number <= 5'd0;
              phase <= PHASE_SCAN;
            end
          end
        end

        PHASE_SCAN: begin
          if (beat_valid) begin
            entry_number <= entry_number + 5'd1;
            if (scan_bad) begin
              error_list <= 1'b1;
              halted <= 1'b1;
            end
            if (entry_number == record_count - 5'd1)
              phase <= PHASE_WINDOW;
          end
        end

        PHASE_WINDOW: begin
          if (window_bad) begin
            error_list <= 1'b1;
            halted <= 1'b1;
          end else begin
            read_next <= record_base + 9'd3;
            entry_number <= 5'd0;
            phase <= PHASE_ENTRY;
          end
        end

        PHASE_ENTRY: begin
          if (entry_load)
            phase <= PHASE_LOOKUP;
        end

        PHASE_LOOKUP: begin
          phase <= PHASE_DECIDE;
        end

        PHASE_DECIDE: begin
          if (entry_error) begin
            error_list <= 1'b1;
            halted <= 1'b1;
          end else if (entry_wait) begin
            phase <= PHASE_LOOKUP;
          end else begin
            building_valid <= building_valid | (16'd1 << entry_index);
            entry_number <= entry_number + 5'd1;
            if (entry_number == record_count - 5'd1)
              phase <= PHASE_CLOSE;
            else if (entry_load)
              phase <= PHASE_LOOKUP;
            else
              phase <= PHASE_ENTRY;
          end
        end

        PHASE_CLOSE: begin
          list_remaining <= list_remaining - {18'd0, record_length};
          record_base <= record_base + {3'd0, record_length};
          if (parse_x == last_block_x) begin
            parse_x <= 6'd0;
            parse_y <= parse_y + 6'd1;
          end else begin
            parse_x <= parse_x + 6'd1;
          end
          if (!parse_last) begin
            phase <= PHASE_RECORD;
          end else if (uses_left || list_remaining != {18'd0, record_length}) begin
            error_list <= 1'b1;
            halted <= 1'b1;
          end else begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // window origin
  always @(posedge gated_clk) begin
    if (phase == PHASE_HEADER) begin
      min_tx <= 6'd63;
      max_tx <= 6'd0;
      min_ty <= 6'd63;
      max_ty <= 6'd0;
    end else if (phase == PHASE_SCAN && beat_valid) begin
      if (beat_tx < min_tx)
        min_tx <= beat_tx;
      if (beat_tx > max_tx)
        max_tx <= beat_tx;
      if (beat_ty < min_ty)
        min_ty <= beat_ty;
      if (beat_ty > max_ty)
        max_ty <= beat_ty;
    end
    if (phase == PHASE_WINDOW) begin
      origin_tx <= min_tx[1:0];
      origin_ty <= min_ty[1:0];
    end
  end

  // entry registers; the camera's base is taken with the record, and the tile address is added
  // bytewise when the entry is loaded and its carries resolved in the lookup clock
  assign byte_carry[0] = entry_byte_sums[8];
  assign byte_carry[1] = entry_byte_sums[17] || (entry_byte_sums[16:9] == 8'hff && byte_carry[0]);
  assign byte_carry[2] = entry_byte_sums[26] || (entry_byte_sums[25:18] == 8'hff && byte_carry[1]);

  always @(posedge gated_clk) begin
    if (phase == PHASE_SCAN)
      entry_base <= cfg_camera_base[record_camera*32 +: 32];
    if (entry_load) begin
      entry_tx <= beat_tx;
      entry_ty <= beat_ty;
      entry_fetch <= beat_0[12];
      entry_uses <= beat_0[20:13];
      entry_beats <= beat_0[27:21];
      entry_index <= {beat_ty[1:0] - origin_ty, beat_tx[1:0] - origin_tx};
      entry_byte_sums[8:0] <= {1'b0, entry_base[7:0]} + {1'b0, beat_0[39:35], 3'd0};
      entry_byte_sums[17:9] <= {1'b0, entry_base[15:8]} + {1'b0, beat_0[47:40]};
      entry_byte_sums[26:18] <= {1'b0, entry_base[23:16]} + {1'b0, beat_0[55:48]};
      entry_byte_sums[34:27] <= entry_base[31:24] + beat_0[63:56];
    end
    if (phase == PHASE_LOOKUP) begin
      entry_address[7:0] <= entry_byte_sums[7:0];
      entry_address[15:8] <= entry_byte_sums[16:9] + {7'd0, byte_carry[0]};
      entry_address[23:16] <= entry_byte_sums[25:18] + {7'd0, byte_carry[1]};
      entry_address[31:24] <= entry_byte_sums[34:27] + {7'd0, byte_carry[2]};
      entry_duplicate <= building_valid[entry_index];
      lookup_open_zero <= blocks_open == 4'd0;
    end
  end

  // tile request register
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_request_valid <= 1'b0;
    end else if (plane_start || plane_abort || halted) begin
      tile_request_valid <= 1'b0;
    end else if (update_allocate) begin
      tile_request_valid <= 1'b1;
    end else if (tile_request_ready) begin
      tile_request_valid <= 1'b0;
    end
  end

  always @(posedge gated_clk) begin
    if (update_allocate) begin
      tile_request_slot <= entry_slot;
      tile_request_address <= entry_address;
      tile_request_beats <= entry_beats;
    end
  end

  // block queue: the record under parse is built in the tail entry, which is written only in the
  // clock that starts the record, because a parser that waits at lookahead 8 has its tail on the head
  assign block_join = phase == PHASE_CLOSE && !halted && !plane_abort && !plane_start;
  assign block_take = block_valid && block_ready;
  assign head_base = queue_base[queue_head*9 +: 9];
  assign head_map = queue_map[queue_head*80 +: 80];
  assign head_valid = queue_valid[queue_head*16 +: 16];

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_tile
      assign head_tile_ready[k] = !head_valid[k] || slot_ready[head_map[k*5 +: 5]];
    end
  endgenerate

  // the head's readiness is registered twice, so it runs two clocks behind the slot table; a slot
  // of a queued block cannot lose its ready state, and a new head waits longer for its corners
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_tiles_seen <= 16'd0;
      head_ready <= 1'b0;
    end else if (plane_start || plane_abort || block_take) begin
      head_tiles_seen <= 16'd0;
      head_ready <= 1'b0;
    end else begin
      head_tiles_seen <= head_tile_ready;
      head_ready <= queue_count != 4'd0 && &head_tiles_seen;
    end
  end

  assign block_valid = queue_count != 4'd0 && !halted && !plane_abort && corner_loaded && head_ready;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      blocks_open <= 4'd0;
      head_x <= 6'd0;
      head_y <= 6'd0;
    end else if (plane_start || plane_abort) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
      blocks_open <= 4'd0;
      head_x <= 6'd0;
      head_y <= 6'd0;
    end else begin
      if (block_join)
        queue_tail <= queue_tail + 3'd1;
      if (block_take)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, block_join} - {3'd0, block_take};
      blocks_open <= blocks_open + {3'd0, block_join} - {3'd0, block_released};
      if (block_take) begin
        if (head_x == last_block_x) begin
          head_x <= 6'd0;
          head_y <= head_y + 6'd1;
        end else begin
          head_x <= head_x + 6'd1;
        end
      end
    end
  end

  // entries hold no reset: only entries below queue_count are read
  generate
    for (q = 0; q < 8; q = q + 1) begin : g_entry
      always @(posedge gated_clk) begin
        if (queue_tail == q && record_start)
          queue_base[q*9 +: 9] <= record_base;
        if (queue_tail == q && phase == PHASE_WINDOW) begin
          queue_x0[q*6 +: 6] <= min_tx;
          queue_y0[q*6 +: 6] <= min_ty;
        end
      end

      for (k = 0; k < 16; k = k + 1) begin : g_index
        always @(posedge gated_clk) begin
          if (queue_tail == q && entry_done && entry_index == k)
            queue_map[q*80 + k*5 +: 5] <= entry_slot;
          if (queue_tail == q && record_start)
            queue_valid[q*16 + k] <= 1'b0;
          else if (queue_tail == q && entry_done && entry_index == k)
            queue_valid[q*16 + k] <= 1'b1;
        end
      end
    end
  endgenerate

  assign block_corners = head_corners;
  assign block_tile_x0 = queue_x0[queue_head*6 +: 6];
  assign block_tile_y0 = queue_y0[queue_head*6 +: 6];
  assign block_slot_map = head_map;
  assign block_map_valid = head_valid;
  assign block_rows = head_y == last_block_y ? last_rows : 5'd16;
  assign block_last = head_x == last_block_x && head_y == last_block_y;

  assign list_read_count = queue_count != 4'd0 ? head_base : record_base;
  assign prefetch_idle = (phase == PHASE_IDLE || halted) && read_pipe == 3'd0 && !tile_request_valid;

endmodule
