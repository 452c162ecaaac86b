module tile_cache (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [1:0]   cache_write_valid,
  input  [5:0]   cache_write_bank,
  input  [17:0]  cache_write_address,
  input  [63:0]  cache_write_data,
  input          cache_write_done,
  input  [4:0]   cache_write_slot,
  output         tile_done_valid,
  output [4:0]   tile_done_slot,
  input  [7:0]   bank_read_enable,
  input  [71:0]  bank_read_address,
  output [255:0] bank_read_data
);

  wire        gated_clk;
  wire        clock_enable;
  reg  [1:0]  lane_valid;
  reg  [5:0]  lane_bank;
  reg  [17:0] lane_address;
  reg  [63:0] lane_data;
  reg         write_busy;
  reg  [2:0]  done_valid;
  reg  [14:0] done_slot;
  reg  [1:0]  read_busy;
  wire [7:0]  lane_0_hit;
  wire [7:0]  lane_1_hit;
  wire [7:0]  bank_write_enable;
  wire [71:0] bank_write_address;
  wire [255:0] bank_write_data;

  // the macros take the gated clock too, so the enable also covers the two read clocks after an address
  assign clock_enable = (|cache_write_valid) | cache_write_done | (|lane_valid) | write_busy | (|done_valid)
                      | (|bank_read_enable) | (|read_busy);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // write lanes
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      lane_valid <= 2'b00;
    else
      lane_valid <= cache_write_valid;
  end

  always @(posedge gated_clk) begin
    lane_bank <= cache_write_bank;
    lane_address <= cache_write_address;
    lane_data <= cache_write_data;
  end

  // tile completion follows the last word to the macro's input register
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      done_valid <= 3'b000;
      done_slot <= 15'd0;
      read_busy <= 2'b00;
    end else begin
      write_busy <= |lane_valid;
      done_valid <= {done_valid[1:0], cache_write_done};
      done_slot <= {done_slot[9:0], cache_write_slot};
      read_busy <= {read_busy[0], |bank_read_enable};
    end
  end

  assign tile_done_valid = done_valid[2];
  assign tile_done_slot = done_slot[14:10];

  // lane to bank
  assign lane_0_hit = lane_valid[0] ? (8'd1 << lane_bank[2:0]) : 8'd0;
  assign lane_1_hit = lane_valid[1] ? (8'd1 << lane_bank[5:3]) : 8'd0;
  assign bank_write_enable = lane_0_hit | lane_1_hit;

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_write_lane
      assign bank_write_address[9*b+8:9*b] = lane_1_hit[b] ? lane_address[17:9] : lane_address[8:0];
      assign bank_write_data[32*b+31:32*b] = lane_1_hit[b] ? lane_data[63:32] : lane_data[31:0];
    end
  endgenerate

  // banks
  sram_bank u_bank_0 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[8:0]),
    .write_data    (bank_write_data[31:0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[8:0]),
    .read_data     (bank_read_data[31:0])
  );

  sram_bank u_bank_1 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[17:9]),
    .write_data    (bank_write_data[63:32]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[17:9]),
    .read_data     (bank_read_data[63:32])
  );

  sram_bank u_bank_2 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[26:18]),
    .write_data    (bank_write_data[95:64]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[26:18]),
    .read_data     (bank_read_data[95:64])
  );

  sram_bank u_bank_3 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[35:27]),
    .write_data    (bank_write_data[127:96]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[35:27]),
    .read_data     (bank_read_data[127:96])
  );

  sram_bank u_bank_4 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[44:36]),
    .write_data    (bank_write_data[159:128]),
    .read_enable   (bank_read_enable[4]),
    .read_address  (bank_read_address[44:36]),
    .read_data     (bank_read_data[159:128])
  );

  sram_bank u_bank_5 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[53:45]),
    .write_data    (bank_write_data[191:160]),
    .read_enable   (bank_read_enable[5]),
    .read_address  (bank_read_address[53:45]),
    .read_data     (bank_read_data[191:160])
  );

  sram_bank u_bank_6 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[62:54]),
    .write_data    (bank_write_data[223:192]),
    .read_enable   (bank_read_enable[6]),
    .read_address  (bank_read_address[62:54]),
    .read_data     (bank_read_data[223:192])
  );

  sram_bank u_bank_7 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[71:63]),
    .write_data    (bank_write_data[255:224]),
    .read_enable   (bank_read_enable[7]),
    .read_address  (bank_read_address[71:63]),
    .read_data     (bank_read_data[255:224])
  );

endmodule
