// Up stations at the head's east edge, one bundle register per partition slot
module head_up_station
  import wheatear_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [4*UP_W-1:0] up_in,
  output logic [4*UP_W-1:0] up_word,
  output logic [3:0]        quad_ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_word <= '0;
    end else begin
      up_word <= up_in;
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_ready[q] = up_word[q*UP_W + UP_READY];
    end
  end

endmodule
