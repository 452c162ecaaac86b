module list_walker (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             plane_start,
  input             plane_abort,
  input      [31:0] cfg_list_address,
  input      [23:0] cfg_list_beats,
  output reg        list_request_valid,
  input             list_request_ready,
  output reg [31:0] list_request_address,
  output reg [2:0]  list_request_beats,
  input             list_beat_valid,
  input      [63:0] list_beat_data,
  output            list_write_enable,
  output     [7:0]  list_write_address,
  output     [63:0] list_write_data,
  output reg [8:0]  list_write_count,
  input      [8:0]  list_read_count
);

  reg  [28:0] fetch_address;
  reg  [23:0] fetch_remaining;
  reg  [8:0]  issued_count;
  reg  [8:0]  read_count_seen;
  wire        gated_clk;
  wire        unit_enable;

  // burst size
  wire       near_boundary = &fetch_address[8:2];
  wire [2:0] boundary_beats = 3'd4 - {1'b0, fetch_address[1:0]};
  wire [2:0] burst_limit = near_boundary ? boundary_beats : 3'd4;
  wire       list_tail = fetch_remaining < {21'd0, burst_limit};
  wire [2:0] burst_beats = list_tail ? fetch_remaining[2:0] : burst_limit;

  // ring room, counting beats requested but not yet consumed; the read count is taken a
  // clock late, which only understates the room
  wire [8:0] ring_used = issued_count - read_count_seen;
  wire [9:0] ring_need = {1'b0, ring_used} + {7'd0, burst_beats};
  wire       ring_room = ring_need <= 10'd256;

  wire request_free = !list_request_valid || list_request_ready;
  wire fetch_pending = fetch_remaining != 24'd0;
  wire [9:0]  offset_next = {1'b0, fetch_address[8:0]} + {7'd0, burst_beats};
  wire [19:0] page_next = offset_next[9] ? fetch_address[28:9] + 20'd1 : fetch_address[28:9];

  wire issue = request_free && fetch_pending && ring_room && !plane_start && !plane_abort;

  assign unit_enable = plane_start || plane_abort || fetch_pending || list_request_valid || list_beat_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // fetch position
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      fetch_address <= 29'd0;
    else if (plane_start)
      fetch_address <= cfg_list_address[31:3];
    else if (issue)
      fetch_address <= {page_next, offset_next[8:0]};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      fetch_remaining <= 24'd0;
    else if (plane_start)
      fetch_remaining <= cfg_list_beats;
    else if (plane_abort)
      fetch_remaining <= 24'd0;
    else if (issue)
      fetch_remaining <= fetch_remaining - {21'd0, burst_beats};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      issued_count <= 9'd0;
    else if (plane_start)
      issued_count <= 9'd0;
    else if (issue)
      issued_count <= issued_count + {6'd0, burst_beats};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      read_count_seen <= 9'd0;
    else if (plane_start)
      read_count_seen <= 9'd0;
    else
      read_count_seen <= list_read_count;
  end

  // request to the AXI reader
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      list_request_valid <= 1'b0;
    else if (plane_start || plane_abort)
      list_request_valid <= 1'b0;
    else if (issue)
      list_request_valid <= 1'b1;
    else if (list_request_ready)
      list_request_valid <= 1'b0;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_request_address <= 32'd0;
      list_request_beats <= 3'd0;
    end else if (issue) begin
      list_request_address <= {fetch_address, 3'b000};
      list_request_beats <= burst_beats;
    end
  end

  // ring writes
  assign list_write_enable = list_beat_valid;
  assign list_write_address = list_write_count[7:0];
  assign list_write_data = list_beat_data;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      list_write_count <= 9'd0;
    else if (plane_start)
      list_write_count <= 9'd0;
    else if (list_beat_valid)
      list_write_count <= list_write_count + 9'd1;
  end

endmodule
