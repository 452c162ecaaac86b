module output_fifo (
  input             core_clk,
  input             core_rst_n,
  input             video_clk,
  input             video_rst_n,
  input             scan_en,
  input             fifo_write,
  input      [65:0] fifo_write_data,
  output     [4:0]  fifo_level,
  output            fifo_write_run,
  output reg        out_valid,
  input             out_ready,
  output reg [63:0] out_data,
  output reg        out_last,
  output reg        out_first
);

  // write side state
  reg        write_ready;
  reg  [4:0] write_pointer;
  reg  [4:0] write_gray;
  reg  [4:0] read_pointer_copy;
  wire       video_ready_seen;
  wire [4:0] read_gray_seen;
  wire [4:0] read_seen_binary;
  wire [4:0] write_pointer_next;
  wire       write_run;
  wire       write_accept;
  wire       write_control_enable;
  wire       write_control_clk;

  // read side state
  reg        read_ready;
  reg  [4:0] read_pointer;
  reg  [4:0] read_gray;
  reg  [4:0] write_pointer_copy;
  wire       core_ready_seen;
  wire [4:0] write_gray_seen;
  wire [4:0] write_seen_binary;
  wire [4:0] read_pointer_next;
  wire       read_run;
  wire       not_empty;
  wire       read_load;
  wire       out_take;
  wire       read_control_enable;
  wire       read_control_clk;
  wire       output_clk;

  wire [16*66-1:0] storage;
  wire [65:0]      head_word;

  // crossings into the core domain
  // the synchronizers take the free-running clock, because the other side may
  // change their inputs in any cycle.
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_video_ready_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_ready),
    .q     (video_ready_seen)
  );

  sync_cell #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // write side
  // a video reset clears read_gray at once, so the synchronized pointer may
  // show a mix of old and new bits for a cycle. The ready flag has one stage
  // less and falls no later, and write_run uses it directly, so the mixed
  // value is never taken into read_pointer_copy.
  assign write_run = write_ready & video_ready_seen;
  assign fifo_write_run = write_run;

  assign read_seen_binary[4] = read_gray_seen[4];
  assign read_seen_binary[3] = ^read_gray_seen[4:3];
  assign read_seen_binary[2] = ^read_gray_seen[4:2];
  assign read_seen_binary[1] = ^read_gray_seen[4:1];
  assign read_seen_binary[0] = ^read_gray_seen[4:0];

  assign fifo_level = write_pointer - read_pointer_copy;
  assign write_accept = fifo_write & write_run & ~fifo_level[4];
  assign write_pointer_next = write_run ? write_pointer + {4'd0, write_accept} : 5'd0;

  assign write_control_enable = ~write_ready
                              | write_accept
                              | (write_run & (read_seen_binary != read_pointer_copy))
                              | (~write_run & (|write_pointer | |read_pointer_copy));

  clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (write_control_enable),
    .scan_en   (scan_en),
    .gated_clk (write_control_clk)
  );

  always @(posedge write_control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_ready <= 1'b0;
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
      read_pointer_copy <= 5'd0;
    end else begin
      write_ready <= 1'b1;
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[4:1]};
      read_pointer_copy <= write_run ? read_seen_binary : 5'd0;
    end
  end

  // storage, one clock gate per word
  // a word is written only while the read pointer, as seen here, shows it
  // free, and the read side loads it only after the write pointer has
  // crossed, so the words need no reset and hold still while read.
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [65:0] word;

      clock_gate u_gate (
        .clk       (core_clk),
        .enable    (write_accept & (write_pointer[3:0] == entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= fifo_write_data;
      end

      assign storage[66*entry +: 66] = word;
    end
  endgenerate

  // crossings into the video domain
  sync_cell #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_ready_sync (
    .clk   (video_clk),
    .rst_n (video_rst_n),
    .d     (write_ready),
    .q     (core_ready_seen)
  );

  sync_cell #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (video_clk),
    .rst_n (video_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // read side
  // a core reset clears write_gray at once. The ready flag arrives no later
  // than the changed pointer, and not_empty uses it directly, so neither a
  // cleared nor a half-changed write pointer ever releases a word.
  assign read_run = read_ready & core_ready_seen;

  assign write_seen_binary[4] = write_gray_seen[4];
  assign write_seen_binary[3] = ^write_gray_seen[4:3];
  assign write_seen_binary[2] = ^write_gray_seen[4:2];
  assign write_seen_binary[1] = ^write_gray_seen[4:1];
  assign write_seen_binary[0] = ^write_gray_seen[4:0];

  assign not_empty = read_run & (write_pointer_copy != read_pointer);
  assign out_take = out_valid & out_ready;
  assign read_load = not_empty & (~out_valid | out_ready);
  assign read_pointer_next = read_run ? read_pointer + {4'd0, read_load} : 5'd0;
  assign head_word = storage[66*read_pointer[3:0] +: 66];

  assign read_control_enable = ~read_ready
                             | read_load
                             | out_take
                             | (read_run & (write_seen_binary != write_pointer_copy))
                             | (~read_run & (|read_pointer | |write_pointer_copy));

  clock_gate u_read_gate (
    .clk       (video_clk),
    .enable    (read_control_enable),
    .scan_en   (scan_en),
    .gated_clk (read_control_clk)
  );

  clock_gate u_output_gate (
    .clk       (video_clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // a beat already offered stays until it is taken, also while the core side
  // is in reset.
  always @(posedge read_control_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      read_ready <= 1'b0;
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
      write_pointer_copy <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      read_ready <= 1'b1;
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[4:1]};
      write_pointer_copy <= read_run ? write_seen_binary : 5'd0;
      out_valid <= read_load | (out_valid & ~out_ready);
    end
  end

  // output registers
  always @(posedge output_clk or negedge video_rst_n) begin
    if (!video_rst_n) begin
      out_data <= 64'd0;
      out_last <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_data <= head_word[63:0];
      out_last <= head_word[64];
      out_first <= head_word[65];
    end
  end

endmodule
