module tile_decoder #(
  parameter DECODE_SAMPLES = 4
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         plane_abort,
  input         tile_header_valid,
  output        tile_header_ready,
  input  [4:0]  tile_header_slot,
  input  [6:0]  tile_header_beats,
  input         tile_beat_valid,
  output        tile_beat_ready,
  input  [63:0] tile_beat_data,
  output [1:0]  cache_write_valid,
  output [5:0]  cache_write_bank,
  output [17:0] cache_write_address,
  output [63:0] cache_write_data,
  output        cache_write_done,
  output [4:0]  cache_write_slot,
  output        error_tile,
  output        decoder_idle
);

  // stream positions count in units of 2 bits at 2 samples a step, else 4
  localparam UNIT = (DECODE_SAMPLES == 2) ? 2 : 4;
  // the largest step plus 60 bits, so a beat always fits while a step waits for bits
  localparam BUFFER_BITS = 8 * DECODE_SAMPLES + 72;
  localparam [6:0] BUFFER_UNITS = (DECODE_SAMPLES == 2) ? 7'd44 : (DECODE_SAMPLES == 4) ? 7'd26 : 7'd34;
  localparam [5:0] BEAT_UNITS = (DECODE_SAMPLES == 2) ? 6'd32 : 6'd16;
  localparam [5:0] HEADER_UNITS = (DECODE_SAMPLES == 2) ? 6'd6 : 6'd3;
  localparam [5:0] START_UNITS = (DECODE_SAMPLES == 2) ? 6'd26 : 6'd13;
  localparam [5:0] WIDTH_UNITS = (DECODE_SAMPLES == 8) ? 6'd2 : 6'd1;
  localparam [2:0] LAST_GROUP = (DECODE_SAMPLES == 2) ? 3'd7 : (DECODE_SAMPLES == 4) ? 3'd3 : 3'd1;
  localparam SAMPLE_BITS = 8 * DECODE_SAMPLES;

  localparam PHASE_IDLE = 3'd0;
  localparam PHASE_START = 3'd1;
  localparam PHASE_GROUPS = 3'd2;
  localparam PHASE_SKIP = 3'd3;
  localparam PHASE_HALT = 3'd4;

  wire                   gated_clk;
  wire                   unit_enable;

  reg  [63:0]            fifo_data [0:3];
  reg  [1:0]             fifo_write_pointer;
  reg  [1:0]             fifo_read_pointer;
  reg  [2:0]             fifo_count;

  reg  [11:0]            header_entry [0:1];
  reg                    header_write_pointer;
  reg                    header_read_pointer;
  reg  [1:0]             header_count;

  reg  [2:0]             phase;
  reg  [4:0]             tile_slot;
  reg  [6:0]             tile_beats;
  reg  [6:0]             beats_taken;
  reg  [BUFFER_BITS-1:0] buffer;
  reg  [5:0]             fill;
  reg  [5:0]             need;
  reg  [6:0]             surplus;
  reg  [3:0]             width;
  reg  [7:0]             base;
  reg  [4:0]             block;
  reg  [2:0]             group;

  reg                    stage_valid;
  reg  [SAMPLE_BITS-1:0] stage_residuals;
  reg  [7:0]             stage_base;
  reg  [4:0]             stage_slot;
  reg  [4:0]             stage_block;
  reg  [2:0]             stage_group;
  reg                    stage_last;

  reg                    write_valid;
  reg  [2:0]             write_bank;
  reg  [8:0]             write_address;
  reg  [31:0]            write_data;
  reg                    write_done;
  reg  [4:0]             write_slot;
  reg                    error_pulse;

  // input fifo and header queue
  wire        fifo_full = fifo_count == 3'd4;
  wire        fifo_empty = fifo_count == 3'd0;
  wire        fifo_push = tile_beat_valid && !fifo_full && !plane_abort;
  wire [63:0] fifo_head = fifo_data[fifo_read_pointer];
  wire        header_empty = header_count == 2'd0;
  wire        header_push = tile_header_valid && header_count != 2'd2 && !plane_abort;
  wire [11:0] header_head = header_entry[header_read_pointer];

  assign tile_beat_ready = plane_abort || !fifo_full;
  assign tile_header_ready = plane_abort || header_count != 2'd2;

  // decode step; need and surplus (fill minus need) are prepared a clock ahead to keep the
  // stall decision off the path through the two buffer shifters
  wire       decoding = phase == PHASE_GROUPS;
  wire       last_group = group == LAST_GROUP;
  wire       last_block = block == 5'd31;
  wire       header_due = last_group && !last_block;
  wire       enough = !surplus[6];
  wire       step = decoding && enough;
  wire       tile_end = step && last_group && last_block;
  wire       beats_left = beats_taken != tile_beats;
  wire       starved = (decoding && !enough && !beats_left) || (phase == PHASE_START && tile_beats == 7'd0);

  // refill
  wire [5:0] append_at = step ? surplus[5:0] : fill;
  wire [6:0] append_end = {1'b0, append_at} + {1'b0, BEAT_UNITS};
  wire       append = decoding && !tile_end && !fifo_empty && beats_left && append_end <= BUFFER_UNITS;
  wire       skip_pop = phase == PHASE_SKIP && !fifo_empty;

  wire [BUFFER_BITS-1:0] buffer_consumed = buffer >> (need * UNIT);
  wire [BUFFER_BITS-1:0] buffer_kept = step ? buffer_consumed : buffer;
  wire [BUFFER_BITS-1:0] beat_placed = {{(BUFFER_BITS-64){1'b0}}, fifo_head} << (append_at * UNIT);
  wire [BUFFER_BITS-1:0] buffer_next = append ? buffer_kept | beat_placed : buffer_kept;

  // fields of every width, then the current one
  wire [9*SAMPLE_BITS-1:0] residual_choice;
  wire [9*12-1:0]          header_choice;

  genvar w;
  genvar j;
  generate
    for (w = 0; w <= 8; w = w + 1) begin : width_case
      for (j = 0; j < DECODE_SAMPLES; j = j + 1) begin : sample
        if (w == 0) begin : empty
          assign residual_choice[w*SAMPLE_BITS+8*j +: 8] = 8'd0;
        end else begin : field
          assign residual_choice[w*SAMPLE_BITS+8*j +: 8] = buffer[j*w +: 8] & (8'hff >> (8 - w));
        end
      end
      assign header_choice[w*12 +: 12] = buffer[DECODE_SAMPLES*w +: 12];
    end
  endgenerate

  wire [SAMPLE_BITS-1:0] residuals = residual_choice[width*SAMPLE_BITS +: SAMPLE_BITS];
  wire [11:0]            next_header = header_choice[width*12 +: 12];
  wire                   header_parse = step && header_due;

  // tile end
  wire extra_beats = tile_end && (beats_left || append_at >= BEAT_UNITS);
  wire tile_finish = tile_end && !beats_left;
  wire skip_finish = skip_pop && beats_taken + 7'd1 == tile_beats;
  wire take_next = phase == PHASE_IDLE || tile_finish || skip_finish;
  wire header_load = take_next && !header_empty;

  // a tile starts on a beat boundary, so the first sub-block header is parsed straight
  // from the fifo and decoding begins in the clock after the previous tile ends
  wire start_at_load = header_load && !skip_finish && !fifo_empty && header_head[6:0] != 7'd0;
  wire start_waiting = phase == PHASE_START && !fifo_empty && tile_beats != 7'd0;
  wire tile_start = start_at_load || start_waiting;
  wire width_error = (header_parse && next_header[11:8] > 4'd8) || (tile_start && fifo_head[11:8] > 4'd8);
  wire [BUFFER_BITS-1:0] buffer_start = {{(BUFFER_BITS-52){1'b0}}, fifo_head[63:12]};
  wire fifo_pop = append || skip_pop || tile_start;

  // next step size
  wire [4:0] block_next = header_load ? 5'd0 : step ? block + {4'd0, last_group} : block;
  wire [2:0] group_next = header_load ? 3'd0 : step ? (last_group ? 3'd0 : group + 3'd1) : group;
  wire [3:0] width_next = tile_start ? fifo_head[11:8] : header_parse ? next_header[11:8] : width;
  wire       header_due_next = group_next == LAST_GROUP && block_next != 5'd31;
  wire [5:0] residual_next = WIDTH_UNITS * {2'b00, width_next};
  wire [5:0] need_next = header_due_next ? residual_next + HEADER_UNITS : residual_next;
  wire [5:0] decode_fill = append ? append_end[5:0] : append_at;
  wire [5:0] fill_next = plane_abort ? 6'd0 : tile_start ? START_UNITS : take_next ? 6'd0 : decoding ? decode_fill : fill;
  wire [6:0] surplus_next = {1'b0, fill_next} - {1'b0, need_next};

  assign decoder_idle = phase == PHASE_IDLE && header_empty && fifo_empty && !stage_valid && !write_valid;

  assign unit_enable = plane_abort || tile_header_valid || tile_beat_valid || !header_empty || !fifo_empty
                    || phase != PHASE_IDLE || stage_valid || write_valid || write_done || error_pulse;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // input fifo
  always @(posedge gated_clk) begin
    if (fifo_push)
      fifo_data[fifo_write_pointer] <= tile_beat_data;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else if (plane_abort) begin
      fifo_write_pointer <= 2'd0;
      fifo_read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {1'b0, fifo_push};
      fifo_read_pointer <= fifo_read_pointer + {1'b0, fifo_pop};
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // header queue
  always @(posedge gated_clk) begin
    if (header_push)
      header_entry[header_write_pointer] <= {tile_header_slot, tile_header_beats};
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_write_pointer <= 1'b0;
      header_read_pointer <= 1'b0;
      header_count <= 2'd0;
    end else if (plane_abort) begin
      header_write_pointer <= 1'b0;
      header_read_pointer <= 1'b0;
      header_count <= 2'd0;
    end else begin
      header_write_pointer <= header_write_pointer ^ header_push;
      header_read_pointer <= header_read_pointer ^ header_load;
      header_count <= header_count + {1'b0, header_push} - {1'b0, header_load};
    end
  end

  // tile state
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      phase <= PHASE_IDLE;
    else if (plane_abort)
      phase <= PHASE_IDLE;
    else if (starved || width_error)
      phase <= PHASE_HALT;
    else if (tile_start)
      phase <= PHASE_GROUPS;
    else if (header_load)
      phase <= PHASE_START;
    else if (take_next)
      phase <= PHASE_IDLE;
    else if (tile_end)
      phase <= PHASE_SKIP;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_slot <= 5'd0;
      tile_beats <= 7'd0;
    end else if (header_load) begin
      tile_slot <= header_head[11:7];
      tile_beats <= header_head[6:0];
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      beats_taken <= 7'd0;
    else if (header_load)
      beats_taken <= {6'd0, tile_start};
    else if (fifo_pop)
      beats_taken <= beats_taken + 7'd1;
  end

  // bit buffer, zero above fill so that a beat is merged with an or
  always @(posedge gated_clk) begin
    if (plane_abort)
      buffer <= {BUFFER_BITS{1'b0}};
    else if (tile_start)
      buffer <= buffer_start;
    else if (take_next)
      buffer <= {BUFFER_BITS{1'b0}};
    else if (decoding)
      buffer <= buffer_next;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 6'd0;
      need <= 6'd0;
      surplus <= 7'd0;
    end else begin
      fill <= fill_next;
      need <= need_next;
      surplus <= surplus_next;
    end
  end

  // sub-block header and position
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      width <= 4'd0;
      base <= 8'd0;
    end else if (tile_start) begin
      width <= fifo_head[11:8];
      base <= fifo_head[7:0];
    end else if (header_parse) begin
      width <= next_header[11:8];
      base <= next_header[7:0];
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 5'd0;
      group <= 3'd0;
    end else begin
      block <= block_next;
      group <= group_next;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      error_pulse <= 1'b0;
    else
      error_pulse <= (starved || width_error || extra_beats) && !plane_abort;
  end

  assign error_tile = error_pulse;

  // residual stage
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= step && !plane_abort;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_base <= 8'd0;
      stage_slot <= 5'd0;
      stage_block <= 5'd0;
      stage_group <= 3'd0;
      stage_last <= 1'b0;
    end else if (step) begin
      stage_base <= base;
      stage_slot <= tile_slot;
      stage_block <= block;
      stage_group <= group;
      stage_last <= tile_end;
    end
  end

  always @(posedge gated_clk) begin
    if (step)
      stage_residuals <= residuals;
  end

  // samples
  wire [SAMPLE_BITS-1:0] samples;

  generate
    for (j = 0; j < DECODE_SAMPLES; j = j + 1) begin : sample_add
      assign samples[8*j +: 8] = stage_base + stage_residuals[8*j +: 8];
    end
  endgenerate

  // cache writes
  wire [8:0] stage_address = {stage_slot, stage_block[4:3], stage_block[2:1]};
  wire       stage_write;
  wire [1:0] stage_row;
  wire [31:0] stage_word;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= stage_write && !plane_abort;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 3'd0;
      write_address <= 9'd0;
      write_slot <= 5'd0;
    end else if (stage_write) begin
      write_bank <= {stage_row, stage_block[0]};
      write_address <= stage_address;
      write_slot <= stage_slot;
    end
  end

  always @(posedge gated_clk) begin
    if (stage_write)
      write_data <= stage_word;
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      write_done <= 1'b0;
    else
      write_done <= stage_write && stage_last && !plane_abort;
  end

  assign cache_write_done = write_done;
  assign cache_write_slot = write_slot;

  generate
    if (DECODE_SAMPLES == 2) begin : half_rate
      reg [15:0] half_word;

      assign stage_write = stage_valid && stage_group[0];
      assign stage_row = stage_group[2:1];
      assign stage_word = {samples, half_word};

      always @(posedge gated_clk) begin
        if (stage_valid && !stage_group[0])
          half_word <= samples;
      end

      assign cache_write_valid = {1'b0, write_valid};
      assign cache_write_bank = {3'd0, write_bank};
      assign cache_write_address = {9'd0, write_address};
      assign cache_write_data = {32'd0, write_data};
    end else if (DECODE_SAMPLES == 4) begin : full_rate
      assign stage_write = stage_valid;
      assign stage_row = stage_group[1:0];
      assign stage_word = samples;

      assign cache_write_valid = {1'b0, write_valid};
      assign cache_write_bank = {3'd0, write_bank};
      assign cache_write_address = {9'd0, write_address};
      assign cache_write_data = {32'd0, write_data};
    end else begin : double_rate
      reg [2:0]  second_bank;
      reg [31:0] second_data;

      assign stage_write = stage_valid;
      assign stage_row = {stage_group[0], 1'b0};
      assign stage_word = samples[31:0];

      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          second_bank <= 3'd0;
        else if (stage_write)
          second_bank <= {stage_group[0], 1'b1, stage_block[0]};
      end

      always @(posedge gated_clk) begin
        if (stage_write)
          second_data <= samples[63:32];
      end

      assign cache_write_valid = {write_valid, write_valid};
      assign cache_write_bank = {second_bank, write_bank};
      assign cache_write_address = {write_address, write_address};
      assign cache_write_data = {second_data, write_data};
    end
  endgenerate

endmodule
