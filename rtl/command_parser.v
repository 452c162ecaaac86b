module command_parser (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              cmd_valid,
  output reg         cmd_ready,
  input      [31:0]  cmd_data,
  output reg         cmd_done,
  output reg         cmd_error,
  output reg         plane_start,
  output reg         plane_active,
  output reg         plane_abort,
  output reg [11:0]  cfg_out_width,
  output reg [10:0]  cfg_out_height,
  output reg [11:0]  cfg_src_width,
  output reg [10:0]  cfg_src_height,
  output reg [31:0]  cfg_list_address,
  output reg [23:0]  cfg_list_beats,
  output reg [127:0] cfg_camera_base,
  output reg [3:0]   cfg_lookahead,
  output reg         coeff_write,
  output reg [4:0]   coeff_phase,
  output reg [31:0]  coeff_data,
  input              error_axi,
  input              error_list,
  input              error_tile,
  input              error_block,
  input              plane_done,
  input              fifo_write_run,
  input              drain_idle
);

  localparam [1:0] PACKET_DESCRIPTOR = 2'd0;
  localparam [1:0] PACKET_COEFFICIENTS = 2'd1;
  localparam [1:0] PACKET_BASES = 2'd2;

  reg        word_valid;
  reg [31:0] word_data;
  reg        in_packet;
  reg [1:0]  packet_type;
  reg [4:0]  payload_index;
  reg        descriptor_ok;
  reg [3:0]  abort_count;

  wire       gated_clk;
  wire       unit_enable;
  wire [3:0] header_type;
  wire       header_word;
  wire       payload_word;
  wire       payload_last;
  wire       descriptor_word;
  wire       coefficient_word;
  wire       base_word;
  wire       width_ok;
  wire       height_ok;
  wire       source_width_ok;
  wire       source_height_ok;
  wire       lookahead_ok;
  wire       base_aligned;
  wire       expect_descriptor_end;
  wire       descriptor_end_taken;
  wire       descriptor_end;
  wire       start_next;
  wire       command_error;
  wire       plane_error;
  wire       plane_finished;
  wire       abort_complete;
  wire       plane_end;

  // clock gate
  // the gate opens for a word at the pin, a word being parsed, a pulse to
  // clear, a running plane, or cmd_ready about to follow fifo_write_run.
  assign unit_enable = cmd_valid
                     | word_valid
                     | coeff_write
                     | plane_start
                     | plane_active
                     | (cmd_ready ^ fifo_write_run);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // pin registers
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= cmd_valid & cmd_ready;
  end

  always @(posedge gated_clk) begin
    word_data <= cmd_data;
  end

  // word decode
  assign header_type = word_data[31:28];
  assign header_word = word_valid & ~in_packet;
  assign payload_word = word_valid & in_packet;
  assign payload_last = (packet_type == PACKET_COEFFICIENTS) ? (payload_index == 5'd31) : (payload_index == 5'd3);
  assign descriptor_word = payload_word & (packet_type == PACKET_DESCRIPTOR);
  assign coefficient_word = payload_word & (packet_type == PACKET_COEFFICIENTS);
  assign base_word = payload_word & (packet_type == PACKET_BASES);

  // descriptor field checks
  assign width_ok = (word_data[15:12] == 4'd0) & (word_data[4:0] == 5'd0) & (word_data[11:5] != 7'd0) & ~(word_data[11] & (word_data[10:5] != 6'd0));
  assign height_ok = (word_data[31:27] == 5'd0) & (word_data[18:16] == 3'd0) & (word_data[26:19] != 8'd0) & ~(word_data[26] & (word_data[25:19] != 7'd0));
  assign source_width_ok = width_ok;
  assign source_height_ok = height_ok & ~word_data[19];
  assign lookahead_ok = (word_data[3:0] != 4'd0) & (word_data[3:0] <= 4'd8);
  assign base_aligned = (word_data[2:0] == 3'd0);

  // descriptor end at the pin
  // cmd_ready must fall in the cycle after the last word is taken, one cycle
  // before that word is parsed, so the position in the packet is looked
  // ahead past the word now in the pin register.
  assign expect_descriptor_end = in_packet & (packet_type == PACKET_DESCRIPTOR) & (payload_index == (word_valid ? 5'd2 : 5'd3));
  assign descriptor_end_taken = cmd_valid & cmd_ready & expect_descriptor_end;

  // packet outcome
  assign descriptor_end = descriptor_word & (payload_index == 5'd3);
  assign start_next = descriptor_end & descriptor_ok & (word_data[23:2] != 22'd0);

  assign command_error = (header_word & (header_type == 4'd4) & ~lookahead_ok)
                       | (header_word & ((header_type == 4'd0) | (header_type > 4'd4)))
                       | (base_word & ~base_aligned)
                       | (descriptor_end & ~start_next);

  // plane outcome
  assign plane_error = plane_active & ~plane_abort & (error_axi | error_list | error_tile | error_block | ~fifo_write_run);
  assign plane_finished = plane_active & ~plane_abort & ~plane_error & plane_done;
  assign abort_complete = plane_abort & (abort_count == 4'd15) & drain_idle & fifo_write_run;
  assign plane_end = plane_finished | abort_complete;

  // packet framing
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_type <= PACKET_DESCRIPTOR;
      payload_index <= 5'd0;
    end else if (header_word) begin
      in_packet <= (header_type == 4'd1) | (header_type == 4'd2) | (header_type == 4'd3);
      packet_type <= (header_type == 4'd2) ? PACKET_COEFFICIENTS : ((header_type == 4'd3) ? PACKET_BASES : PACKET_DESCRIPTOR);
      payload_index <= 5'd0;
    end else if (payload_word) begin
      in_packet <= ~payload_last;
      payload_index <= payload_index + 5'd1;
    end
  end

  // descriptor fields
  // fields go straight into the plane configuration, because cmd_ready stays
  // low while a plane runs and no descriptor word can arrive then.
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_ok <= 1'b0;
      cfg_out_width <= 12'd0;
      cfg_out_height <= 11'd0;
      cfg_src_width <= 12'd0;
      cfg_src_height <= 11'd0;
      cfg_list_address <= 32'd0;
      cfg_list_beats <= 24'd0;
    end else if (descriptor_word) begin
      case (payload_index[1:0])
        2'd0: begin
          descriptor_ok <= width_ok & height_ok;
          cfg_out_width <= word_data[11:0];
          cfg_out_height <= word_data[26:16];
        end
        2'd1: begin
          descriptor_ok <= descriptor_ok & source_width_ok & source_height_ok;
          cfg_src_width <= word_data[11:0];
          cfg_src_height <= word_data[26:16];
        end
        2'd2: begin
          descriptor_ok <= descriptor_ok & base_aligned;
          cfg_list_address <= word_data;
        end
        default: begin
          cfg_list_beats <= word_data[23:0];
        end
      endcase
    end
  end

  // camera bases
  genvar camera;

  generate
    for (camera = 0; camera < 4; camera = camera + 1) begin : g_camera
      always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
          cfg_camera_base[32*camera +: 32] <= 32'd0;
        else if (base_word & base_aligned & (payload_index[1:0] == camera))
          cfg_camera_base[32*camera +: 32] <= word_data;
      end
    end
  endgenerate

  // lookahead
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_lookahead <= 4'd2;
    else if (header_word & (header_type == 4'd4) & lookahead_ok)
      cfg_lookahead <= word_data[3:0];
  end

  // coefficient writes
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      coeff_write <= 1'b0;
    else
      coeff_write <= coefficient_word;
  end

  always @(posedge gated_clk) begin
    coeff_phase <= payload_index;
    coeff_data <= word_data;
  end

  // plane control
  // an abort lasts at least 16 cycles so that every unit sees it, and then
  // until the drain is complete and the write side of the output FIFO runs.
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_start <= 1'b0;
      plane_active <= 1'b0;
      plane_abort <= 1'b0;
      abort_count <= 4'd0;
    end else begin
      plane_start <= start_next;
      plane_active <= start_next | (plane_active & ~plane_end);
      plane_abort <= plane_error | (plane_abort & ~abort_complete);
      if (plane_error)
        abort_count <= 4'd0;
      else if (plane_abort & (abort_count != 4'd15))
        abort_count <= abort_count + 4'd1;
    end
  end

  // status and ready
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      cmd_done <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      cmd_ready <= fifo_write_run & ~descriptor_end_taken & ~start_next & ~(plane_active & ~plane_end);
      cmd_done <= plane_finished | (cmd_done & ~descriptor_end_taken);
      cmd_error <= plane_error | command_error | (cmd_error & ~descriptor_end_taken);
    end
  end

endmodule
