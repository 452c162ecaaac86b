module sync_cell #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH*STAGES-1:0] stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= {WIDTH*STAGES{1'b0}};
    else
      stage <= {stage[WIDTH*STAGES-WIDTH-1:0], d};
  end

  assign q = stage[WIDTH*STAGES-1:WIDTH*STAGES-WIDTH];

endmodule
