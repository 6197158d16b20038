// A small registered block for the extraction case: inputs and outputs at ports on every side
module xblock (input clk, input rst_n, input [15:0] a, input [15:0] b, output reg [15:0] y, output reg [15:0] z);
  reg [15:0] acc;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin acc <= 0; y <= 0; z <= 0; end
    else begin acc <= acc + (a ^ {b[7:0], b[15:8]}); y <= acc ^ a; z <= (acc & b) | {a[0], a[15:1]}; end
endmodule
