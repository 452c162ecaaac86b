`timescale 1ns/1ps
module bench;
  reg clk = 0;
  always #6 clk = ~clk;
  reg rst_n = 0;
  reg scan_en = 0;

  reg plane_start = 0;
  reg plane_active = 0;
  reg plane_abort = 0;
  reg [11:0] cfg_out_width = 0;
  reg [10:0] cfg_out_height = 0;
  reg [11:0] cfg_src_width = 0;
  reg [10:0] cfg_src_height = 0;
  reg [23:0] cfg_list_beats = 0;
  reg [127:0] cfg_camera_base;
  reg [3:0] cfg_lookahead = 2;

  reg [63:0] list_mem [0:8191];
  reg [63:0] ring [0:255];
  reg [8:0] list_write_count = 0;
  integer list_written = 0;
  wire list_read_enable;
  wire [7:0] list_read_address;
  wire [8:0] list_read_count;
  reg [63:0] read_stage_1, read_stage_2, list_read_data;

  wire tile_request_valid;
  reg tile_request_ready = 0;
  wire [4:0] tile_request_slot;
  wire [31:0] tile_request_address;
  wire [6:0] tile_request_beats;
  reg tile_done_valid = 0;
  reg [4:0] tile_done_slot = 0;

  wire block_valid;
  reg block_ready = 0;
  wire [127:0] block_corners;
  wire [5:0] block_tile_x0, block_tile_y0;
  wire [79:0] block_slot_map;
  wire [15:0] block_map_valid;
  wire [4:0] block_rows;
  wire block_last;
  reg release_valid = 0;
  reg [31:0] release_mask = 0;
  wire error_list, prefetch_idle;

  wire lookup_valid;
  wire [13:0] lookup_tag;
  wire lookup_hit;
  wire [4:0] lookup_hit_slot;
  wire [7:0] lookup_hit_use_count;
  wire lookup_free;
  wire [4:0] lookup_free_slot;
  wire update_allocate, update_use;
  wire [4:0] update_slot;
  wire [13:0] update_tag;
  wire [7:0] update_use_count;
  wire [31:0] slot_ready;
  wire uses_left, block_released;

  prefetcher u_prefetcher (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .plane_start(plane_start), .plane_active(plane_active), .plane_abort(plane_abort),
    .cfg_out_width(cfg_out_width), .cfg_out_height(cfg_out_height),
    .cfg_src_width(cfg_src_width), .cfg_src_height(cfg_src_height),
    .cfg_list_beats(cfg_list_beats), .cfg_camera_base(cfg_camera_base), .cfg_lookahead(cfg_lookahead),
    .list_write_count(list_write_count), .list_read_enable(list_read_enable),
    .list_read_address(list_read_address), .list_read_data(list_read_data), .list_read_count(list_read_count),
    .tile_request_valid(tile_request_valid), .tile_request_ready(tile_request_ready),
    .tile_request_slot(tile_request_slot), .tile_request_address(tile_request_address),
    .tile_request_beats(tile_request_beats),
    .block_valid(block_valid), .block_ready(block_ready), .block_corners(block_corners),
    .block_tile_x0(block_tile_x0), .block_tile_y0(block_tile_y0), .block_slot_map(block_slot_map),
    .block_map_valid(block_map_valid), .block_rows(block_rows), .block_last(block_last),
    .lookup_valid(lookup_valid), .lookup_tag(lookup_tag), .lookup_hit(lookup_hit),
    .lookup_hit_slot(lookup_hit_slot), .lookup_hit_use_count(lookup_hit_use_count), .lookup_free(lookup_free), .lookup_free_slot(lookup_free_slot),
    .update_allocate(update_allocate), .update_use(update_use), .update_slot(update_slot),
    .update_tag(update_tag), .update_use_count(update_use_count),
    .slot_ready(slot_ready), .uses_left(uses_left), .block_released(block_released),
    .error_list(error_list), .prefetch_idle(prefetch_idle));

  slot_table u_slot_table (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .plane_start(plane_start),
    .lookup_valid(lookup_valid), .lookup_tag(lookup_tag), .lookup_hit(lookup_hit),
    .lookup_hit_slot(lookup_hit_slot), .lookup_hit_use_count(lookup_hit_use_count), .lookup_free(lookup_free), .lookup_free_slot(lookup_free_slot),
    .update_allocate(update_allocate), .update_use(update_use), .update_slot(update_slot),
    .update_tag(update_tag), .update_use_count(update_use_count),
    .tile_done_valid(tile_done_valid), .tile_done_slot(tile_done_slot),
    .release_valid(release_valid), .release_mask(release_mask),
    .slot_ready(slot_ready), .uses_left(uses_left), .block_released(block_released));

  integer failures = 0;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*64-1:0] what);
    begin
      failures = failures + 1;
      $display("BENCH FAIL at cycle %0d: %0s", cycle, what);
    end
  endtask

  function [31:0] camera_base(input integer c);
    camera_base = 32'h1000_fff8 + c * 32'h1000_0000;
  endfunction

  // list walker and ring
  integer plane_running = 0;
  integer walker_stall = 4;
  always @(posedge clk) begin
    if (plane_running && list_written < cfg_list_beats
        && ((list_write_count - list_read_count) & 9'h1ff) < 256 && ($urandom % walker_stall) != 0) begin
      ring[list_write_count[7:0]] <= list_mem[list_written];
      list_write_count <= list_write_count + 1;
      list_written <= list_written + 1;
    end
  end

  // list buffer read: data in the third clock after the request
  always @(posedge clk) begin
    if (list_read_enable) begin
      if (((list_read_address - list_read_count) & 9'h1ff) >= ((list_write_count - list_read_count) & 9'h1ff))
        fail("list read of a beat not yet written");
      read_stage_1 <= ring[list_read_address];
    end else begin
      read_stage_1 <= 64'bx;
    end
    read_stage_2 <= read_stage_1;
    list_read_data <= read_stage_2;
  end

  // tile reader and decoder: in order, with latency
  reg [4:0] pend_slot [0:63];
  integer pend_due [0:63];
  integer pend_head = 0, pend_tail = 0, last_due = 0;
  reg [15:0] content_tag [0:31];
  reg content_ready [0:31];
  integer hold_done = 0;
  integer latency_max = 30;
  integer always_ready = 0;
  reg [31:0] bank_mask = 0;
  integer bank_busy = 0;
  integer t_camera, t_id, t_due;

  always @(posedge clk) begin
    tile_request_ready <= always_ready || ($urandom % 4) != 0;
    tile_done_valid <= 0;
    if (tile_request_valid && tile_request_ready && !plane_abort) begin
      t_camera = (tile_request_address - camera_base(0)) >> 28;
      t_id = ((tile_request_address - camera_base(t_camera)) >> 3) >> 6;
      if (tile_request_beats != 6 + ((t_id % 64) + (t_id / 64)) % 65)
        fail("tile request beats");
      if (bank_busy && bank_mask[tile_request_slot])
        begin $display("slot %0d mask %h", tile_request_slot, bank_mask); fail("slot requested while a block reads it"); end
      content_tag[tile_request_slot] <= {t_camera[1:0], t_id[13:0]};
      content_ready[tile_request_slot] <= 0;
      t_due = cycle + 3 + ($urandom % latency_max);
      if (t_due <= last_due)
        t_due = last_due + 1;
      last_due = t_due;
      pend_slot[pend_tail % 64] <= tile_request_slot;
      pend_due[pend_tail % 64] <= t_due;
      pend_tail <= pend_tail + 1;
    end
    if (pend_head != pend_tail && pend_due[pend_head % 64] <= cycle && !hold_done) begin
      tile_done_valid <= 1;
      tile_done_slot <= pend_slot[pend_head % 64];
      if (!plane_abort)
        content_ready[pend_slot[pend_head % 64]] <= 1;
      pend_head <= pend_head + 1;
    end
  end

  // bank address generator: takes the head, reads it for a while, releases its slots
  integer hold_min = 4, hold_max = 40;
  integer bank_count = 0;
  integer blocks_taken = 0;
  integer record_pointer = 0;
  integer block_total = 0;
  integer block_rows_last = 16;
  integer n, k, e_tx, e_ty, min_x, min_y, index, slot;
  reg [63:0] head, entry;
  reg [15:0] expect_valid;
  reg [31:0] mask;
  integer release_meets_use = 0, release_meets_lookup = 0;

  always @(posedge clk) begin
    release_valid <= 0;
    if (release_valid && update_use && release_mask[update_slot])
      release_meets_use = release_meets_use + 1;
    if (release_valid && lookup_valid && u_prefetcher.blocks_open == 1)
      release_meets_lookup = release_meets_lookup + 1;
    if (plane_abort) begin
      bank_busy = 0;
      block_ready <= 0;
    end else if (block_valid && block_ready) begin
      head = list_mem[record_pointer];
      n = head[4:0];
      if (block_corners !== {list_mem[record_pointer + 2], list_mem[record_pointer + 1]})
        fail("block corners");
      min_x = 63;
      min_y = 63;
      for (k = 0; k < n; k = k + 1) begin
        entry = list_mem[record_pointer + 3 + k];
        if (entry[5:0] < min_x) min_x = entry[5:0];
        if (entry[11:6] < min_y) min_y = entry[11:6];
      end
      if (block_tile_x0 !== min_x || block_tile_y0 !== min_y)
        fail("block origin");
      expect_valid = 0;
      mask = 0;
      for (k = 0; k < n; k = k + 1) begin
        entry = list_mem[record_pointer + 3 + k];
        e_tx = entry[5:0];
        e_ty = entry[11:6];
        index = (e_ty - min_y) * 4 + (e_tx - min_x);
        expect_valid[index] = 1;
        slot = block_slot_map[index*5 +: 5];
        mask[slot] = 1;
        if (!content_ready[slot] || !slot_ready[slot])
          fail("block slot not ready");
        if (content_tag[slot] !== {head[6:5], 14'(e_ty * 64 + e_tx)})
          fail("block slot holds another tile");
      end
      if (block_map_valid !== expect_valid)
        fail("block map valid");
      if (block_rows !== ((blocks_taken / (cfg_out_width / 32) == (block_total - 1) / (cfg_out_width / 32)) ? block_rows_last : 16))
        fail("block rows");
      if (block_last !== (blocks_taken == block_total - 1))
        fail("block last");
      record_pointer = record_pointer + 3 + n;
      blocks_taken = blocks_taken + 1;
      bank_mask = mask;
      bank_busy = 1;
      bank_count = hold_min + ($urandom % (hold_max - hold_min + 1));
      block_ready <= 0;
    end else if (bank_busy) begin
      if (bank_count == 0) begin
        release_valid <= 1;
        release_mask <= bank_mask;
        bank_busy = 0;
        block_ready <= 1;
      end else begin
        bank_count = bank_count - 1;
      end
    end else begin
      block_ready <= 1;
    end
  end

  // plane sequence
  integer file, code, planes = 0;
  reg [8*16-1:0] word;
  integer p_ow, p_oh, p_sw, p_sh, p_look, p_beats, p_expect, p_hmin, p_hmax, p_late;
  integer watchdog, saw_error, i;
  reg [8*256-1:0] run_name;

  initial begin
    cfg_camera_base = {camera_base(3), camera_base(2), camera_base(1), camera_base(0)};
    for (i = 0; i < 32; i = i + 1) begin
      content_ready[i] = 0;
      content_tag[i] = 16'hffff;
    end
    if (!$value$plusargs("run=%s", run_name))
      run_name = "run_random.txt";
    if (!$value$plusargs("latency=%d", latency_max))
      latency_max = 30;
    if ($test$plusargs("always_ready"))
      always_ready = 1;
    file = $fopen(run_name, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no run file");
      $finish;
    end
    repeat (5) @(posedge clk);
    if (^{block_valid, tile_request_valid, error_list, prefetch_idle, list_read_enable, list_read_count,
          lookup_valid, update_allocate, update_use, uses_left, slot_ready} === 1'bx)
      fail("control output unknown in reset");
    #1 rst_n = 1;
    repeat (3) @(posedge clk);
    if (^{block_valid, tile_request_valid, error_list, prefetch_idle, list_read_enable, list_read_count,
          lookup_valid, update_allocate, update_use, uses_left, slot_ready} === 1'bx)
      fail("control output unknown after reset");

    while (1) begin
      code = $fscanf(file, "%s", word);
      if (code != 1 || word == "end")
        break;
      code = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", p_ow, p_oh, p_sw, p_sh, p_look, p_beats, p_expect,
                     p_hmin, p_hmax, p_late);
      for (i = 0; i < p_beats; i = i + 1)
        code = $fscanf(file, "%h", list_mem[i]);
      planes = planes + 1;

      @(posedge clk);
      #1;
      cfg_out_width = p_ow;
      cfg_out_height = p_oh;
      cfg_src_width = p_sw;
      cfg_src_height = p_sh;
      cfg_lookahead = p_look;
      cfg_list_beats = p_beats;
      hold_min = p_hmin;
      hold_max = p_hmax;
      block_total = (p_ow / 32) * ((p_oh + 15) / 16);
      block_rows_last = p_oh - 16 * ((p_oh + 15) / 16 - 1);
      record_pointer = 0;
      blocks_taken = 0;
      list_write_count = 0;
      list_written = 0;
      plane_start = 1;
      plane_active = 1;
      @(posedge clk);
      #1;
      plane_start = 0;
      plane_running = 1;
      if (hold_done) begin
        hold_done = 0;
      end

      saw_error = 0;
      watchdog = 0;
      while (!saw_error && !(blocks_taken == block_total && !bank_busy && !release_valid && prefetch_idle)
             && watchdog < 200000) begin
        @(posedge clk);
        #1;
        watchdog = watchdog + 1;
        if (error_list)
          saw_error = 1;
      end
      if (watchdog >= 200000)
        fail("plane hangs");
      if (saw_error != p_expect) begin
        $display("plane %0d: error %0d, expected %0d, blocks %0d of %0d", planes, saw_error, p_expect,
                 blocks_taken, block_total);
        fail("plane outcome");
      end

      if (saw_error) begin
        plane_abort = 1;
        if (p_late)
          hold_done = 1;
        watchdog = 0;
        while (!(prefetch_idle && (pend_head == pend_tail || p_late)) && watchdog < 1000) begin
          @(posedge clk);
          #1;
          watchdog = watchdog + 1;
        end
        @(posedge clk);
        #1;
        plane_abort = 0;
      end else begin
        repeat (2) @(posedge clk);
        #1;
        if (uses_left)
          fail("uses left after a clean plane");
        if (u_prefetcher.blocks_open != 0)
          fail("blocks open after a clean plane");
        if (u_slot_table.free_now != 32'hffffffff)
          fail("slots held after a clean plane");
      end
      plane_active = 0;
      plane_running = 0;
      repeat (3) @(posedge clk);
    end

    $display("planes %0d, release meets use %0d, release meets the last open block's lookup %0d", planes, release_meets_use,
             release_meets_lookup);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
