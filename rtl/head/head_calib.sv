// Element calibration on one shared complex multiplier.
// A launched beat is calibrated one element per cycle over four cycles, while the
// beat register holds still for the whole frame. The coefficient multiplexer gets a
// stage of its own, ahead of the pre-additions.
// The complex product is formed from three real products with the rounding constant,
// then shifted and clamped to -2047..2047.
module head_calib (
  input  logic        clk,
  input  logic        rst_n,

  // One beat
  input  logic        launch,
  input  logic [2:0]  launch_beat,
  input  logic [95:0] beat_data,

  // Coefficient read
  output logic        coef_busy,
  output logic [4:0]  coef_index,
  input  logic [31:0] coef,

  // Calibrated elements
  output logic        out_valid,
  output logic [4:0]  out_position,
  output logic [23:0] out_element
);

  // Element sequencer
  logic       seq_active;
  logic [2:0] seq_beat;
  logic [1:0] seq_element;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_beat <= 3'd0;
      seq_element <= 2'd0;
    end else if (launch) begin
      seq_active <= 1'b1;
      seq_beat <= launch_beat;
      seq_element <= 2'd0;
    end else if (seq_active) begin
      seq_active <= seq_element != 2'd3;
      seq_element <= seq_element + 2'd1;
    end
  end

  // Coefficient 4b + k is channel c = b/4, element 4(b mod 4) + k
  assign coef_busy = seq_active;
  assign coef_index = {seq_beat, seq_element};

  // Element and coefficient
  logic        pick_valid;
  logic [4:0]  pick_position;
  logic [23:0] pick_element;
  logic [31:0] pick_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_position <= 5'd0;
      pick_element <= '0;
      pick_coef <= '0;
    end else begin
      pick_valid <= seq_active;
      pick_position <= coef_index;
      pick_element <= beat_data[24*seq_element +: 24];
      pick_coef <= coef;
    end
  end

  // Operands, with the pre-additions of a three-product complex multiply
  logic               op_valid;
  logic [4:0]         op_position;
  logic signed [11:0] op_xi;
  logic signed [11:0] op_xq;
  logic signed [12:0] op_xsum;
  logic signed [15:0] op_wi;
  logic signed [16:0] op_wdiff;
  logic signed [16:0] op_wsum;
  logic signed [11:0] xi;
  logic signed [11:0] xq;
  logic signed [15:0] wi;
  logic signed [15:0] wq;

  assign xi = pick_element[11:0];
  assign xq = pick_element[23:12];
  assign wi = pick_coef[15:0];
  assign wq = pick_coef[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_position <= 5'd0;
      op_xi <= '0;
      op_xq <= '0;
      op_xsum <= '0;
      op_wi <= '0;
      op_wdiff <= '0;
      op_wsum <= '0;
    end else begin
      op_valid <= pick_valid;
      op_position <= pick_position;
      op_xi <= xi;
      op_xq <= xq;
      op_xsum <= 13'(xi) + 13'(xq);
      op_wi <= wi;
      op_wdiff <= 17'(wq) - 17'(wi);
      op_wsum <= 17'(wi) + 17'(wq);
    end
  end

  // Products: re = wI(xI + xQ) - xQ(wI + wQ), im = wI(xI + xQ) + xI(wQ - wI)
  // Each product is split at bit 8 of its coefficient term, so that the multipliers
  // and the sums of their halves take a stage each.
  logic               pp_valid;
  logic [4:0]         pp_position;
  logic signed [20:0] common_low;
  logic signed [20:0] common_high;
  logic signed [20:0] real_low;
  logic signed [20:0] real_high;
  logic signed [20:0] imag_low;
  logic signed [20:0] imag_high;
  logic signed [8:0]  wi_low;
  logic signed [7:0]  wi_high;
  logic signed [8:0]  wsum_low;
  logic signed [8:0]  wsum_high;
  logic signed [8:0]  wdiff_low;
  logic signed [8:0]  wdiff_high;

  assign wi_low = {1'b0, op_wi[7:0]};
  assign wi_high = op_wi[15:8];
  assign wsum_low = {1'b0, op_wsum[7:0]};
  assign wsum_high = op_wsum[16:8];
  assign wdiff_low = {1'b0, op_wdiff[7:0]};
  assign wdiff_high = op_wdiff[16:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
      pp_position <= 5'd0;
      common_low <= '0;
      common_high <= '0;
      real_low <= '0;
      real_high <= '0;
      imag_low <= '0;
      imag_high <= '0;
    end else begin
      pp_valid <= op_valid;
      pp_position <= op_position;
      common_low <= op_xsum * wi_low;
      common_high <= op_xsum * wi_high;
      real_low <= op_xq * wsum_low;
      real_high <= op_xq * wsum_high;
      imag_low <= op_xi * wdiff_low;
      imag_high <= op_xi * wdiff_high;
    end
  end

  // Sums with the rounding constant, exact in 29 bits, kept from bit 14 up
  logic signed [14:0] real_sum;
  logic signed [14:0] imag_sum;
  logic               sum_valid;
  logic [4:0]         sum_position;

  // Rounding drops the 14 fraction bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0] real_next;
  logic signed [28:0] imag_next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_next = ((29'(common_high) - 29'(real_high)) <<< 8) + 29'(common_low) - 29'(real_low) + 29'sd8192;
  assign imag_next = ((29'(common_high) + 29'(imag_high)) <<< 8) + 29'(common_low) + 29'(imag_low) + 29'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_position <= 5'd0;
      real_sum <= '0;
      imag_sum <= '0;
    end else begin
      sum_valid <= pp_valid;
      sum_position <= pp_position;
      real_sum <= real_next[28:14];
      imag_sum <= imag_next[28:14];
    end
  end

  // Shift and clamp
  // The lower limit is -2047, not -2048, so that sixteen elements always sum inside 16 bits.
  function automatic logic [11:0] saturate(input logic signed [14:0] shifted);
    if (shifted > 15'sd2047) begin
      return 12'h7ff;
    end else if (shifted < -15'sd2047) begin
      return 12'h801;
    end
    return shifted[11:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_position <= 5'd0;
      out_element <= '0;
    end else begin
      out_valid <= sum_valid;
      out_position <= sum_position;
      out_element <= {saturate(imag_sum), saturate(real_sum)};
    end
  end

endmodule
