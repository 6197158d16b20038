// Pipelined complex multiplier, products rounded by SHIFT bits and saturated to 16 bits.
// It uses three real products (b_i*(a_i+a_q), a_i*(b_q-b_i), a_q*(b_i+b_q)) instead of four.
// The first stage forms the operand sums, the second the products as two halves each, and
// the third adds the halves with the rounding constant, shifts and saturates, so the result
// appears three edges after the operands.
module complex_mult #(
  parameter int SHIFT = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [15:0] p_i,
  output logic signed [15:0] p_q
);

  // Operand sums
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [16:0] data_sum;
  logic signed [15:0] weight_i;
  logic signed [16:0] weight_difference;
  logic signed [16:0] weight_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_i <= 16'sd0;
      data_q <= 16'sd0;
      data_sum <= 17'sd0;
      weight_i <= 16'sd0;
      weight_difference <= 17'sd0;
      weight_sum <= 17'sd0;
    end else begin
      data_i <= a_i;
      data_q <= a_q;
      data_sum <= 17'(a_i) + 17'(a_q);
      weight_i <= b_i;
      weight_difference <= 17'(b_q) - 17'(b_i);
      weight_sum <= 17'(b_i) + 17'(b_q);
    end
  end

  // Product halves
  logic signed [25:0] common_low;
  logic signed [25:0] common_high;
  logic signed [25:0] inphase_low;
  logic signed [25:0] inphase_high;
  logic signed [25:0] quadrature_low;
  logic signed [25:0] quadrature_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_low <= 26'sd0;
      common_high <= 26'sd0;
      inphase_low <= 26'sd0;
      inphase_high <= 26'sd0;
      quadrature_low <= 26'sd0;
      quadrature_high <= 26'sd0;
    end else begin
      common_low <= 26'(data_sum * signed'({1'b0, weight_i[7:0]}));
      common_high <= 26'(data_sum * signed'(weight_i[15:8]));
      inphase_low <= 26'(data_i * signed'({1'b0, weight_difference[7:0]}));
      inphase_high <= 26'(data_i * signed'(weight_difference[16:8]));
      quadrature_low <= 26'(data_q * signed'({1'b0, weight_sum[7:0]}));
      quadrature_high <= 26'(data_q * signed'(weight_sum[16:8]));
    end
  end

  // Sums, rounding, shift and saturation
  localparam logic signed [35:0] HALF = 36'sd1 <<< (SHIFT - 1);

  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  // Each sum is written out in full rather than through a shared common term, so synthesis
  // builds one carry-save tree and a single carry chain per output
  assign sum_i = (36'(common_high) <<< 8) + 36'(common_low) + HALF - (36'(quadrature_high) <<< 8) - 36'(quadrature_low);
  assign sum_q = (36'(common_high) <<< 8) + 36'(common_low) + HALF + (36'(inphase_high) <<< 8) + 36'(inphase_low);

  function automatic logic signed [15:0] saturate(input logic signed [35:0] value);
    logic signed [35:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > 36'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -36'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_i <= 16'sd0;
      p_q <= 16'sd0;
    end else begin
      p_i <= saturate(sum_i);
      p_q <= saturate(sum_q);
    end
  end

endmodule
