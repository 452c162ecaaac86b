module slot_table (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         plane_start,
  input         lookup_valid,
  input  [13:0] lookup_tag,
  output        lookup_hit,
  output [4:0]  lookup_hit_slot,
  output [7:0]  lookup_hit_use_count,
  output        lookup_free,
  output [4:0]  lookup_free_slot,
  input         update_allocate,
  input         update_use,
  input  [4:0]  update_slot,
  input  [13:0] update_tag,
  input  [7:0]  update_use_count,
  input         tile_done_valid,
  input  [4:0]  tile_done_slot,
  input         release_valid,
  input  [31:0] release_mask,
  output [31:0] slot_ready,
  output        uses_left,
  output        block_released
);

  localparam STATE_FREE    = 2'd0;
  localparam STATE_LOADING = 2'd1;
  localparam STATE_READY   = 2'd2;

  wire        gated_clk;
  wire        clock_enable;
  reg  [63:0] state;
  reg  [447:0] tag;
  reg  [255:0] use_count;
  reg  [127:0] queued;
  reg  [31:0] match_vector;
  reg         hit_any;
  reg  [4:0]  hit_slot;
  reg         free_any;
  reg  [4:0]  free_slot;
  wire [31:0] match_now;
  wire [31:0] free_now;
  wire [31:0] used;
  wire [31:0] allocate_here;
  wire [31:0] use_here;
  wire [31:0] done_here;
  reg  [4:0]  hit_encoded;
  reg  [4:0]  free_encoded;
  reg  [7:0]  hit_use_count;
  integer     i;

  assign clock_enable = plane_start | lookup_valid | update_allocate | update_use | tile_done_valid | release_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // per-slot conditions
  genvar s;
  generate
    for (s = 0; s < 32; s = s + 1) begin : g_slot
      assign used[s] = state[s*2 +: 2] != STATE_FREE && |use_count[s*8 +: 8];
      assign match_now[s] = used[s] && tag[s*14 +: 14] == lookup_tag;
      assign free_now[s] = state[s*2 +: 2] == STATE_FREE
                        || (state[s*2 +: 2] == STATE_READY && !used[s] && queued[s*4 +: 4] == 4'd0);
      assign slot_ready[s] = state[s*2 +: 2] == STATE_READY;
      assign allocate_here[s] = update_allocate && update_slot == s;
      assign use_here[s] = update_use && update_slot == s;
      assign done_here[s] = tile_done_valid && tile_done_slot == s;
    end
  endgenerate

  // at most one used slot holds a tag, so the hit encoder only ORs
  always @(*) begin
    hit_encoded = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (match_now[i])
        hit_encoded = hit_encoded | i[4:0];
    end
  end

  always @(*) begin
    free_encoded = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (free_now[i])
        free_encoded = i[4:0];
    end
  end

  // lookup results are registered in the lookup clock, so the compare tree has a clock of its own
  // and the update clock starts from flip-flops
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_vector <= 32'd0;
      hit_any <= 1'b0;
      hit_slot <= 5'd0;
      free_any <= 1'b0;
      free_slot <= 5'd0;
    end else if (lookup_valid) begin
      match_vector <= match_now;
      hit_any <= |match_now;
      hit_slot <= hit_encoded;
      free_any <= |free_now;
      free_slot <= free_encoded;
    end
  end

  // the hit slot's use count, read in the update clock
  always @(*) begin
    hit_use_count = 8'd0;
    for (i = 0; i < 32; i = i + 1) begin
      if (match_vector[i])
        hit_use_count = hit_use_count | use_count[i*8 +: 8];
    end
  end

  assign lookup_hit = hit_any;
  assign lookup_hit_slot = hit_slot;
  assign lookup_hit_use_count = hit_use_count;
  assign lookup_free = free_any;
  assign lookup_free_slot = free_slot;

  // slot state; a completion for a slot that is not loading is ignored
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 64'd0;
    end else begin
      for (i = 0; i < 32; i = i + 1) begin
        if (plane_start)
          state[i*2 +: 2] <= STATE_FREE;
        else if (allocate_here[i])
          state[i*2 +: 2] <= STATE_LOADING;
        else if (done_here[i] && state[i*2 +: 2] == STATE_LOADING)
          state[i*2 +: 2] <= STATE_READY;
      end
    end
  end

  always @(posedge gated_clk) begin
    for (i = 0; i < 32; i = i + 1) begin
      if (allocate_here[i])
        tag[i*14 +: 14] <= update_tag;
    end
  end

  // counts of a free slot are never read, so they are loaded at allocation and hold no reset;
  // a use writes the count that the prefetcher lowered; a release and a use of one slot in one
  // clock both take effect
  always @(posedge gated_clk) begin
    for (i = 0; i < 32; i = i + 1) begin
      if (allocate_here[i] || use_here[i])
        use_count[i*8 +: 8] <= update_use_count;
      if (allocate_here[i]) begin
        queued[i*4 +: 4] <= 4'd1;
      end else begin
        if (use_here[i] && !(release_valid && release_mask[i]))
          queued[i*4 +: 4] <= queued[i*4 +: 4] + 4'd1;
        else if (!use_here[i] && release_valid && release_mask[i] && queued[i*4 +: 4] != 4'd0)
          queued[i*4 +: 4] <= queued[i*4 +: 4] - 4'd1;
      end
    end
  end

  assign uses_left = |used;
  assign block_released = release_valid;

endmodule
