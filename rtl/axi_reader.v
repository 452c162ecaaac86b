module axi_reader (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             plane_abort,

  output reg        m_axi_arvalid,
  input             m_axi_arready,
  output reg [31:0] m_axi_araddr,
  output reg [7:0]  m_axi_arlen,
  input             m_axi_rvalid,
  output reg        m_axi_rready,
  input      [63:0] m_axi_rdata,
  input      [1:0]  m_axi_rresp,
  input             m_axi_rlast,

  input             list_request_valid,
  output            list_request_ready,
  input      [31:0] list_request_address,
  input      [2:0]  list_request_beats,
  output            list_beat_valid,
  output     [63:0] list_beat_data,

  input             tile_request_valid,
  output            tile_request_ready,
  input      [4:0]  tile_request_slot,
  input      [31:0] tile_request_address,
  input      [6:0]  tile_request_beats,
  output reg        tile_header_valid,
  input             tile_header_ready,
  output reg [4:0]  tile_header_slot,
  output reg [6:0]  tile_header_beats,
  output            tile_beat_valid,
  input             tile_beat_ready,
  output     [63:0] tile_beat_data,

  output reg        error_axi,
  output            axi_idle
);

  localparam KIND_LIST = 1'b0;
  localparam KIND_TILE = 1'b1;
  // a registered ready needs three skid entries; seven let a backed-up burst complete
  // sooner, so the next tile's first burst is requested earlier
  localparam SKID_DEPTH = 7;
  localparam [3:0] SKID_LIMIT = SKID_DEPTH;

  wire        gated_clk;
  wire        unit_enable;

  // bursts committed and not yet completed, oldest at queue_read
  reg  [3:0]  burst_kind;
  reg  [15:0] burst_length;
  reg  [1:0]  queue_write;
  reg  [1:0]  queue_read;
  reg  [2:0]  queue_count;

  reg         next_valid;
  reg  [31:0] next_address;
  reg  [3:0]  next_length;

  reg         tile_active;
  reg  [31:0] tile_address;
  reg  [6:0]  tile_remaining;
  reg         last_was_list;

  reg         capture_valid;
  reg  [63:0] capture_data;
  reg  [1:0]  capture_resp;
  reg         capture_last;
  reg  [3:0]  beat_count;

  reg  [64*SKID_DEPTH-1:0] skid_data;
  reg  [2:0]  skid_count;

  // burst arbitration
  wire burst_free = !next_valid && queue_count != 3'd4 && !plane_abort;
  wire list_turn = !tile_active || !last_was_list;
  assign list_request_ready = burst_free && list_turn;
  wire commit_list = list_request_valid && list_request_ready;
  wire commit_tile = burst_free && tile_active && !commit_list;
  wire commit = commit_list || commit_tile;

  // tile split at 16 beats and 4 KB
  wire       tile_near_boundary = &tile_address[11:7];
  wire [4:0] tile_boundary_beats = 5'd16 - {1'b0, tile_address[6:3]};
  wire [4:0] tile_limit = tile_near_boundary ? tile_boundary_beats : 5'd16;
  wire       tile_tail = tile_remaining < {2'b00, tile_limit};
  wire [4:0] tile_burst_beats = tile_tail ? tile_remaining[4:0] : tile_limit;

  // a burst never crosses 4 KB, so the page number only steps when a burst ends on the boundary
  wire [9:0]  tile_offset_next = {1'b0, tile_address[11:3]} + {5'd0, tile_burst_beats};
  wire [19:0] tile_page_next = tile_offset_next[9] ? tile_address[31:12] + 20'd1 : tile_address[31:12];

  wire [2:0] list_length = list_request_beats - 3'd1;
  wire [3:0] tile_length = tile_burst_beats[3:0] - 4'd1;
  wire [3:0] commit_length = commit_list ? {1'b0, list_length} : tile_length;

  assign tile_request_ready = !tile_active && !tile_header_valid && !plane_abort;
  wire tile_accept = tile_request_valid && tile_request_ready;

  // the pin register takes the next burst with only arready in front of it
  wire address_load = next_valid && (!m_axi_arvalid || m_axi_arready) && !plane_abort;
  wire next_drop = next_valid && plane_abort;

  // read beat checks; a burst ends by its own count, and rlast is only checked against it
  wire       queue_empty = queue_count == 3'd0;
  wire       head_kind = burst_kind[queue_read];
  wire [3:0] head_length = burst_length[{queue_read, 2'b00} +: 4];
  wire       expected_last = beat_count == head_length;
  wire       beat_known = capture_valid && !queue_empty;
  wire       burst_end = beat_known && expected_last;
  wire       beat_error = capture_valid && (capture_resp != 2'b00 || queue_empty || capture_last != expected_last);

  assign list_beat_valid = beat_known && head_kind == KIND_LIST && !plane_abort;
  assign list_beat_data = capture_data;

  // skid buffer toward the decoder, head in entry 0
  wire       skid_push = beat_known && head_kind == KIND_TILE && !plane_abort;
  wire       skid_pop = tile_beat_valid && tile_beat_ready;
  wire [2:0] skid_kept = skid_count - {2'b00, skid_pop};
  wire [3:0] path_load = {1'b0, skid_kept} + {3'b000, skid_push} + {3'b000, m_axi_rready};

  assign tile_beat_valid = skid_count != 3'd0;
  assign tile_beat_data = skid_data[63:0];

  assign axi_idle = queue_empty && !tile_active && !tile_header_valid && !capture_valid && skid_count == 3'd0;

  assign unit_enable = m_axi_rvalid || capture_valid || skid_count != 3'd0 || !queue_empty || next_valid
                    || m_axi_arvalid || tile_active || tile_header_valid || list_request_valid
                    || tile_request_valid || plane_abort || error_axi || !m_axi_rready;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // burst queue
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      queue_write <= 2'd0;
    else if (commit)
      queue_write <= queue_write + 2'd1;
    else if (next_drop)
      queue_write <= queue_write - 2'd1;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      queue_read <= 2'd0;
    else if (burst_end)
      queue_read <= queue_read + 2'd1;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'b00, commit} - {2'b00, burst_end} - {2'b00, next_drop};
  end

  // one register per queue entry, so that each write is a plain enable
  genvar entry;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_burst
      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          burst_kind[entry] <= 1'b0;
          burst_length[4*entry +: 4] <= 4'd0;
        end else if (commit && queue_write == entry) begin
          burst_kind[entry] <= commit_tile;
          burst_length[4*entry +: 4] <= commit_length;
        end
      end
    end
  endgenerate

  // next burst
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else if (commit)
      next_valid <= 1'b1;
    else if (address_load || next_drop)
      next_valid <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= 32'd0;
      next_length <= 4'd0;
    end else if (commit) begin
      next_address <= commit_list ? list_request_address : tile_address;
      next_length <= commit_length;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      last_was_list <= 1'b0;
    else if (commit)
      last_was_list <= commit_list;
  end

  // tile request split
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      tile_active <= 1'b0;
    else if (tile_accept)
      tile_active <= tile_request_beats != 7'd0;
    else if (plane_abort)
      tile_active <= 1'b0;
    else if (commit_tile)
      tile_active <= tile_remaining != {2'b00, tile_burst_beats};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_address <= 32'd0;
      tile_remaining <= 7'd0;
    end else if (tile_accept) begin
      tile_address <= tile_request_address;
      tile_remaining <= tile_request_beats;
    end else if (commit_tile) begin
      tile_address <= {tile_page_next, tile_offset_next[8:0], 3'b000};
      tile_remaining <= tile_remaining - {2'b00, tile_burst_beats};
    end
  end

  // tile header toward the decoder
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      tile_header_valid <= 1'b0;
    else if (tile_accept)
      tile_header_valid <= 1'b1;
    else if (plane_abort || tile_header_ready)
      tile_header_valid <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_header_slot <= 5'd0;
      tile_header_beats <= 7'd0;
    end else if (tile_accept) begin
      tile_header_slot <= tile_request_slot;
      tile_header_beats <= tile_request_beats;
    end
  end

  // address channel pins
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      m_axi_arvalid <= 1'b0;
    else if (address_load)
      m_axi_arvalid <= 1'b1;
    else if (m_axi_arready)
      m_axi_arvalid <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_araddr <= 32'd0;
      m_axi_arlen <= 8'd0;
    end else if (address_load) begin
      m_axi_araddr <= next_address;
      m_axi_arlen <= {4'd0, next_length};
    end
  end

  // read channel pins
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= m_axi_rvalid && m_axi_rready;
  end

  always @(posedge gated_clk) begin
    capture_data <= m_axi_rdata;
    capture_resp <= m_axi_rresp;
    capture_last <= m_axi_rlast;
  end

  // ready counts every beat that may still enter the skid buffer, because
  // the beat accepted under the current ready reaches it two clocks later
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      m_axi_rready <= 1'b0;
    else
      m_axi_rready <= plane_abort || path_load < SKID_LIMIT;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      beat_count <= 4'd0;
    else if (burst_end)
      beat_count <= 4'd0;
    else if (beat_known)
      beat_count <= beat_count + 4'd1;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      error_axi <= 1'b0;
    else
      error_axi <= beat_error;
  end

  // skid buffer
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      skid_count <= 3'd0;
    else if (plane_abort)
      skid_count <= 3'd0;
    else
      skid_count <= skid_kept + {2'b00, skid_push};
  end

  genvar i;
  generate
    for (i = 0; i < SKID_DEPTH; i = i + 1) begin : skid_entry
      wire [63:0] behind;

      if (i == SKID_DEPTH - 1) begin : last
        assign behind = skid_data[64*i +: 64];
      end else begin : inner
        assign behind = skid_data[64*(i+1) +: 64];
      end

      always @(posedge gated_clk) begin
        if (skid_push && skid_kept == i)
          skid_data[64*i +: 64] <= capture_data;
        else if (skid_pop)
          skid_data[64*i +: 64] <= behind;
      end
    end
  endgenerate

endmodule
