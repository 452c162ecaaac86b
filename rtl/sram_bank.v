module sram_bank (
  input         clk,
  input         rst_n,
  input         write_enable,
  input  [8:0]  write_address,
  input  [31:0] write_data,
  input         read_enable,
  input  [8:0]  read_address,
  output [31:0] read_data
);

  // the select registers hold the active-low pin values, so each pin is driven straight from its flop;
  // keep stops synthesis from sharing one pin register between banks
  reg        read_select;
  reg [1:0]  read_address_north;
  reg [4:0]  read_address_east;
  reg [1:0]  read_address_south;
  reg [1:0]  write_select;
  reg [6:0]  write_address_west;
  reg [1:0]  write_address_south;
  reg [31:0] write_data_south;
  reg [31:0] read_capture;
  wire [31:0] sram_read_data;

  // read port, north-east corner
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_select <= 1'b1;
    else
      read_select <= !read_enable;
  end

  (* keep *)
  always @(posedge clk) begin
    read_address_north <= read_address[1:0];
  end

  // read port, east edge
  (* keep *)
  always @(posedge clk) begin
    read_address_east <= read_address[6:2];
  end

  // read port, south edge
  (* keep *)
  always @(posedge clk) begin
    read_address_south <= read_address[8:7];
  end

  // write port, west edge
  (* keep *)
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_select <= 2'b11;
    else
      write_select <= {2{!write_enable}};
  end

  (* keep *)
  always @(posedge clk) begin
    write_address_west <= write_address[8:2];
  end

  // write port, south edge
  (* keep *)
  always @(posedge clk) begin
    write_address_south <= write_address[1:0];
  end

  (* keep *)
  always @(posedge clk) begin
    write_data_south <= write_data;
  end

  // read data capture
  (* keep *)
  always @(posedge clk) begin
    read_capture <= sram_read_data;
  end

  assign read_data = read_capture;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select[0]),
    .web0   (write_select[1]),
    .wmask0 (4'b1111),
    .addr0  ({write_address_west, write_address_south}),
    .din0   (write_data_south),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select),
    .addr1  ({read_address_south, read_address_east, read_address_north}),
    .dout1  (sram_read_data)
  );

endmodule
