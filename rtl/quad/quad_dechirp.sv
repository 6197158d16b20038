// Dechirp of the partition: every accepted sample is multiplied by the downchirp of its slot.
// Samples arrive one per 8 cycles, so one 16x16 multiplier forms the four real products in
// turn while the sample is held in its input register. The result, rounded by 15 bits and
// saturated, leaves 9 cycles after the sample and is held until the next one.
module quad_dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [2:0]  smp_stream,
  input  logic        smp_first,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        dechirp_valid,
  output logic [2:0]  dechirp_stream,
  output logic [6:0]  dechirp_index,
  output logic        dechirp_window,
  output logic [15:0] dechirp_i,
  output logic [15:0] dechirp_q
);

  // Start at the first window boundary after reset
  logic started;
  logic accept;

  assign accept = smp_valid && (started || smp_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (accept) begin
      started <= 1'b1;
    end
  end

  // Slot index and chirp
  logic [6:0]         sample_index;
  logic [7:0]         sample_phase;
  logic               sample_window;
  logic [7:0]         held_phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  quad_chirp u_chirp (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_accept (accept),
    .sample_first  (smp_first),
    .sample_stream (smp_stream),
    .sample_index  (sample_index),
    .sample_phase  (sample_phase),
    .sample_window (sample_window),
    .phase         (held_phase),
    .cosine        (cosine),
    .sine          (sine)
  );

  // Input register, loads once per sample
  logic               input_clk;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic [2:0]         held_stream;
  logic [6:0]         held_index;
  logic               held_window;

  clock_gate u_input_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= 16'sd0;
      held_q <= 16'sd0;
      held_stream <= 3'd0;
      held_index <= 7'd0;
      held_window <= 1'b0;
      held_phase <= 8'd0;
    end else begin
      held_i <= signed'(smp_i);
      held_q <= signed'(smp_q);
      held_stream <= smp_stream;
      held_index <= sample_index;
      held_window <= sample_window;
      held_phase <= sample_phase;
    end
  end

  // Step sequence, bit k is set k cycles after the sample
  logic [8:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[7:1], accept};
    end
  end

  // Operands in turn: I*C, Q*S, Q*C, I*S
  logic signed [15:0] operand_sample;
  logic signed [15:0] operand_chirp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_sample <= 16'sd0;
      operand_chirp <= 16'sd0;
    end else begin
      operand_sample <= (step[3] || step[4]) ? held_q : held_i;
      operand_chirp <= (step[3] || step[5]) ? sine : cosine;
    end
  end

  // Multiplier, split in two halves of the chirp operand
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= 24'sd0;
      partial_high <= 24'sd0;
      product <= 32'sd0;
    end else begin
      partial_low <= 24'(operand_sample * signed'({1'b0, operand_chirp[7:0]}));
      partial_high <= 24'(operand_sample * signed'(operand_chirp[15:8]));
      product <= 32'(partial_high <<< 8) + 32'(partial_low);
    end
  end

  // Accumulate the two sums, rounding constant folded into the first product
  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [32:0] final_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 33'sd0;
      sum_q <= 33'sd0;
    end else begin
      if (step[5]) begin
        sum_i <= 33'(product) + HALF;
      end else if (step[6]) begin
        sum_i <= sum_i + 33'(product);
      end
      if (step[7]) begin
        sum_q <= 33'(product) + HALF;
      end
    end
  end

  assign final_q = sum_q - 33'(product);

  // Output register, held for the FFT until the next sample
  function automatic logic [15:0] saturate(input logic signed [32:0] value);
    logic signed [17:0] shifted;
    shifted = 18'(value >>> 15);
    if (shifted > 18'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dechirp_valid <= 1'b0;
      dechirp_stream <= 3'd0;
      dechirp_index <= 7'd0;
      dechirp_window <= 1'b0;
      dechirp_i <= 16'd0;
      dechirp_q <= 16'd0;
    end else begin
      dechirp_valid <= step[8];
      if (step[8]) begin
        dechirp_stream <= held_stream;
        dechirp_index <= held_index;
        dechirp_window <= held_window;
        dechirp_i <= saturate(sum_i);
        dechirp_q <= saturate(final_q);
      end
    end
  end

endmodule
