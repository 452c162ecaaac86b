module output_packer (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         plane_start,
  input         plane_abort,
  input         sample_valid,
  input  [7:0]  sample,
  input  [2:0]  sample_lane,
  input         sample_block_end,
  input         sample_plane_end,
  output        fifo_write,
  output [65:0] fifo_write_data,
  output        plane_done
);

  wire        gated_clk;
  reg  [63:0] beat;
  reg         beat_valid;
  reg         beat_last;
  reg         beat_plane_end;
  reg         first_pending;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (sample_valid | beat_valid | plane_start),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // each sample goes to its own lane, so a beat cut short by an abort is overwritten by the next plane
  genvar lane;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      always @(posedge gated_clk) begin
        if (sample_valid && sample_lane == lane)
          beat[8*lane +: 8] <= sample;
      end
    end
  endgenerate

  // beat register (edge 8)
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_plane_end <= 1'b0;
    end else begin
      beat_valid <= sample_valid && (sample_lane == 3'd7);
      beat_last <= sample_valid && sample_block_end;
      beat_plane_end <= sample_valid && sample_plane_end;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      first_pending <= 1'b0;
    else if (plane_start)
      first_pending <= 1'b1;
    else if (fifo_write)
      first_pending <= 1'b0;
  end

  // FIFO write (edge 9)
  assign fifo_write = beat_valid && !plane_abort;
  assign fifo_write_data = {first_pending, beat_last, beat};
  assign plane_done = fifo_write && beat_plane_end;

endmodule
