// 128-point FFT of the partition: seven radix-2 decimation-in-frequency delay-feedback stages
// shared by the eight streams, with the delay lines of streams 2i and 2i+1 packed into one
// word of two SRAMs. Samples come every 8 cycles, so every stage register is held for 8 cycles
// and each stage works at a fixed cycle after its sample, found from a three-entry history of
// sample tokens. These fixed cycles let all stages share one butterfly and one twiddle
// multiplier, and neither SRAM is asked for two accesses in a cycle. The exponent sum of each
// stream is kept beside the pipeline.
module quad_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        dechirp_valid,
  input  logic [2:0]  dechirp_stream,
  input  logic [6:0]  dechirp_index,
  input  logic        dechirp_window,
  input  logic [15:0] dechirp_i,
  input  logic [15:0] dechirp_q,
  output logic        fft_valid,
  output logic [2:0]  fft_stream,
  output logic [6:0]  fft_position,
  output logic        fft_window,
  output logic [3:0]  fft_exp,
  output logic [15:0] fft_i,
  output logic [15:0] fft_q
);

  localparam int STAGES = 7;

  typedef struct packed {
    logic       valid;
    logic [2:0] stream;
    logic [6:0] index;
    logic       window;
  } token_t;

  // Requests checked against the schedule
  logic [1:0]          delay0_requests;
  logic [2*STAGES-3:0] delay1_requests;
  logic [STAGES-1:0]   multiply_requests;

  // Sample history. A token in entry j at phase p entered 8*j+p+1 cycles ago.
  token_t [2:0] history;
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history[0] <= '0;
      history[1] <= '0;
      history[2] <= '0;
      phase <= 3'd0;
    end else begin
      if (dechirp_valid || phase == 3'd7) begin
        history[0] <= {dechirp_valid, dechirp_stream, dechirp_index, dechirp_window};
        history[1] <= history[0];
        history[2] <= history[1];
      end
      phase <= dechirp_valid ? 3'd0 : phase + 3'd1;

      // Sample spacing and schedule checks
      assert (!(dechirp_valid && history[0].valid && phase != 3'd7));
      assert ((delay0_requests & (delay0_requests - 2'd1)) == '0);
      assert ((delay1_requests & (delay1_requests - 1'b1)) == '0);
      assert ((multiply_requests & (multiply_requests - 1'b1)) == '0);
    end
  end

  // Stage arithmetic
  function automatic logic [15:0] half_sum(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] total;
    total = 17'(signed'(a)) + 17'(signed'(b)) + 17'sd1;
    return 16'(total >>> 1);
  endfunction

  function automatic logic [15:0] half_difference(input logic [15:0] a, input logic [15:0] b);
    logic signed [17:0] total;
    total = 18'(signed'(a)) - 18'(signed'(b)) + 18'sd1;
    if (total > 18'sd65535) begin
      return 16'h7fff;
    end
    return 16'(total >>> 1);
  endfunction

  // Shared twiddle multiplier and its input register
  logic [31:0]        multiply_data;
  logic [5:0]         multiply_index;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [15:0] product_i;
  logic signed [15:0] product_q;
  logic [31:0]        product;

  quad_twiddle_rom u_twiddle_rom (
    .index     (multiply_index),
    .twiddle_i (twiddle_i),
    .twiddle_q (twiddle_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i <= 16'sd0;
      operand_q <= 16'sd0;
      weight_i <= 16'sd0;
      weight_q <= 16'sd0;
    end else begin
      operand_i <= signed'(multiply_data[15:0]);
      operand_q <= signed'(multiply_data[31:16]);
      weight_i <= twiddle_i;
      weight_q <= twiddle_q;
    end
  end

  complex_mult #(
    .SHIFT (14)
  ) u_twiddle_mult (
    .clk   (clk),
    .rst_n (rst_n),
    .a_i   (operand_i),
    .a_q   (operand_q),
    .b_i   (weight_i),
    .b_q   (weight_q),
    .p_i   (product_i),
    .p_q   (product_q)
  );

  assign product = {product_q, product_i};

  // Delay-line SRAM read registers
  logic [63:0] delay0_read;
  logic [63:0] delay1_read;
  logic [63:0] delay0_word;
  logic [63:0] delay1_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay0_word <= '0;
      delay1_word <= '0;
    end else begin
      delay0_word <= delay0_read;
      delay1_word <= delay1_read;
    end
  end

  // Butterfly controls, decoded a cycle ahead so that the token fan-out stays off the
  // butterfly path
  logic [STAGES-1:0] compute_select;
  logic [STAGES-1:0] compute_next;
  logic [STAGES-1:0] odd_select;
  logic [STAGES-1:0] odd_next;
  logic              delay0_select_a;
  logic              delay1_select_a;
  logic              half_select;
  logic [5:0]        index_select;
  logic              delay0_next;
  logic              delay1_next;
  logic              half_next;
  logic [5:0]        index_next;

  logic [STAGES-1:0] even_next;
  logic [STAGES-1:0] half_stage_next;
  logic [5:0]        index_stage_next [1:STAGES];

  for (genvar s = 1; s <= STAGES; s++) begin : g_decode
    localparam int AHEAD = 2 + 3 * (s - 1) - 1;

    /* verilator lint_off UNUSEDSIGNAL */
    token_t upcoming;
    /* verilator lint_on UNUSEDSIGNAL */

    assign upcoming = history[(AHEAD - 1) / 8];
    assign compute_next[s - 1] = upcoming.valid && phase == 3'((AHEAD - 1) % 8);
    assign odd_next[s - 1] = compute_next[s - 1] && upcoming.stream[0];
    assign even_next[s - 1] = compute_next[s - 1] && !upcoming.stream[0];
    assign half_stage_next[s - 1] = compute_next[s - 1] && upcoming.index[STAGES - s];
    assign index_stage_next[s] = half_stage_next[s - 1] ? 6'((32'(upcoming.index) % (1 << (STAGES - s))) << (s - 1)) : 6'd0;
  end

  always_comb begin
    index_next = '0;
    for (int s = 1; s <= STAGES; s++) begin
      index_next = index_next | index_stage_next[s];
    end
  end

  assign delay0_next = even_next[0];
  assign delay1_next = |even_next[STAGES-1:1];
  assign half_next = |half_stage_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_select <= '0;
      odd_select <= '0;
      delay0_select_a <= 1'b0;
      delay1_select_a <= 1'b0;
      half_select <= 1'b0;
      index_select <= '0;
    end else begin
      compute_select <= compute_next;
      odd_select <= odd_next;
      delay0_select_a <= delay0_next;
      delay1_select_a <= delay1_next;
      half_select <= half_next;
      index_select <= index_next;
    end
  end

  // Per-stage signals, indexed by stage
  logic [31:0] stage_out    [1:STAGES];
  logic [31:0] store_even   [1:STAGES];
  logic        compute_now  [1:STAGES];
  logic [31:0] compute_b    [1:STAGES];
  logic [31:0] odd_words    [1:STAGES];
  logic [31:0] stage_result;
  logic        read_request [1:STAGES];
  logic [7:0]  read_address [1:STAGES];
  logic        write_request[1:STAGES];
  logic [7:0]  write_address[1:STAGES];

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    // Stage s computes 2+3*(s-1) cycles after its sample, reads the delay word two cycles
    // earlier and gets its stored value back from the multiplier four cycles later.
    localparam int COMPUTE = 2 + 3 * (s - 1);
    localparam int READ = COMPUTE - 2;
    localparam int RESULT = COMPUTE + 4;
    localparam int DELAY = 1 << (STAGES - s);
    localparam int BASE = (256 - (1 << (10 - s))) % 256;

    // Each use of a token reads only some of its fields
    /* verilator lint_off UNUSEDSIGNAL */
    token_t      compute_token;
    token_t      result_token;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        even;
    logic [31:0] word_b;
    logic        result_now;
    logic [31:0] out_word;
    logic [31:0] odd_word;
    logic [31:0] even_word;

    assign compute_token = history[(COMPUTE - 1) / 8];
    assign compute_now[s] = compute_select[s - 1];
    assign result_token = history[(RESULT - 1) / 8];
    assign result_now = result_token.valid && phase == 3'((RESULT - 1) % 8);
    assign even = !compute_token.stream[0];

    // Butterfly operands
    logic [31:0] delay_odd;

    if (s == 1) begin : g_first
      assign delay_odd = delay0_word[63:32];
      assign word_b = {dechirp_q, dechirp_i};
    end else begin : g_later
      assign delay_odd = delay1_word[63:32];
      assign word_b = stage_out[s - 1];
    end

    assign compute_b[s] = word_b;
    assign odd_words[s] = odd_word;

    // Stage output, odd half of the delay word, even stored value
    logic out_clk;
    logic odd_clk;
    logic even_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (compute_now[s]),
      .test_enable (test_mode),
      .gated_clk   (out_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (compute_now[s] && even),
      .test_enable (test_mode),
      .gated_clk   (odd_clk)
    );

    clock_gate u_even_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (result_now && !result_token.stream[0]),
      .test_enable (test_mode),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
      if (!rst_n) begin
        out_word <= '0;
      end else begin
        out_word <= stage_result;
      end
    end

    always_ff @(posedge odd_clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_word <= '0;
      end else begin
        odd_word <= delay_odd;
      end
    end

    always_ff @(posedge even_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_word <= '0;
      end else begin
        even_word <= product;
      end
    end

    assign stage_out[s] = out_word;
    assign store_even[s] = even_word;

    // Delay-line requests, the read by the even stream and the write after the odd one
    if (s == 1) begin : g_read_input
      assign read_request[s] = dechirp_valid && !dechirp_stream[0];
      assign read_address[s] = 8'(BASE + 32'(dechirp_stream[2:1]) * DELAY + 32'(dechirp_index) % DELAY);
    end else begin : g_read_history
      /* verilator lint_off UNUSEDSIGNAL */
      token_t read_token;
      /* verilator lint_on UNUSEDSIGNAL */
      assign read_token = history[(READ - 1) / 8];
      assign read_request[s] = read_token.valid && !read_token.stream[0] && phase == 3'((READ - 1) % 8);
      assign read_address[s] = 8'(BASE + 32'(read_token.stream[2:1]) * DELAY + 32'(read_token.index) % DELAY);
    end

    assign write_request[s] = result_now && result_token.stream[0];
    assign write_address[s] = 8'(BASE + 32'(result_token.stream[2:1]) * DELAY + 32'(result_token.index) % DELAY);
  end

  // Shared butterfly, one stage at most computes in a cycle
  logic [31:0] butterfly_a;
  logic [31:0] butterfly_b;
  logic        butterfly_half;
  logic [31:0] butterfly_sum;
  logic [31:0] butterfly_difference;

  always_comb begin
    butterfly_a = '0;
    butterfly_b = '0;
    if (delay0_select_a) begin
      butterfly_a = delay0_word[31:0];
    end
    if (delay1_select_a) begin
      butterfly_a = delay1_word[31:0];
    end
    for (int s = 1; s <= STAGES; s++) begin
      if (odd_select[s - 1]) begin
        butterfly_a = butterfly_a | odd_words[s];
      end
      if (compute_select[s - 1]) begin
        butterfly_b = butterfly_b | compute_b[s];
      end
    end
  end

  assign butterfly_half = half_select;
  assign multiply_index = index_select;

  assign butterfly_sum = {half_sum(butterfly_a[31:16], butterfly_b[31:16]),
                          half_sum(butterfly_a[15:0], butterfly_b[15:0])};
  assign butterfly_difference = {half_difference(butterfly_a[31:16], butterfly_b[31:16]),
                                 half_difference(butterfly_a[15:0], butterfly_b[15:0])};
  assign stage_result = butterfly_half ? butterfly_sum : butterfly_a;
  assign multiply_data = butterfly_half ? butterfly_difference : butterfly_b;

  // Delay line SRAM 0, stage 1
  logic       delay0_select;
  logic [7:0] delay0_address;

  assign delay0_select = read_request[1] || write_request[1];
  assign delay0_address = write_request[1] ? write_address[1] : read_address[1];

  sram_256x64 u_delay0 (
    .clk        (clk),
    .select     (delay0_select),
    .write      (write_request[1]),
    .address    (delay0_address),
    .write_data ({product, store_even[1]}),
    .read_data  (delay0_read)
  );

  // Delay line SRAM 1, stages 2 to 7
  logic        delay1_select;
  logic        delay1_write;
  logic [7:0]  delay1_address;
  logic [31:0] delay1_even;

  always_comb begin
    delay1_select = 1'b0;
    delay1_write = 1'b0;
    delay1_address = '0;
    delay1_even = '0;
    for (int s = 2; s <= STAGES; s++) begin
      if (read_request[s]) begin
        delay1_select = 1'b1;
        delay1_address = delay1_address | read_address[s];
      end
      if (write_request[s]) begin
        delay1_select = 1'b1;
        delay1_write = 1'b1;
        delay1_address = delay1_address | write_address[s];
        delay1_even = delay1_even | store_even[s];
      end
    end
  end

  sram_256x64 u_delay1 (
    .clk        (clk),
    .select     (delay1_select),
    .write      (delay1_write),
    .address    (delay1_address),
    .write_data ({product, delay1_even}),
    .read_data  (delay1_read)
  );

  // Request vectors for the schedule checks

  always_comb begin
    delay0_requests = {read_request[1], write_request[1]};
    for (int s = 2; s <= STAGES; s++) begin
      delay1_requests[2 * (s - 2)] = read_request[s];
      delay1_requests[2 * (s - 2) + 1] = write_request[s];
    end
    for (int s = 1; s <= STAGES; s++) begin
      multiply_requests[s - 1] = compute_now[s];
    end
  end

  // Exponent sum of each stream over its window
  logic [16:0] magnitude;
  logic [23:0] window_sum [8];
  logic [3:0]  exponent [8];
  logic        sum_now;
  logic        exponent_now;

  function automatic logic [16:0] absolute(input logic [15:0] value);
    return value[15] ? 17'(-signed'(value)) : {1'b0, value};
  endfunction

  function automatic logic [3:0] exponent_of(input logic [23:0] total);
    logic [16:0] scaled;
    logic [3:0]  result;
    scaled = 17'(total >> 7);
    result = 4'd0;
    for (int e = 0; e < 15; e++) begin
      if ((scaled >> e) > 17'd127) begin
        result = 4'(e + 1);
      end
    end
    return result;
  endfunction

  assign sum_now = history[0].valid && phase == 3'd0;
  assign exponent_now = history[0].valid && phase == 3'd1 && history[0].index == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= 17'd0;
    end else if (dechirp_valid) begin
      magnitude <= absolute(dechirp_i) + absolute(dechirp_q);
    end
  end

  for (genvar x = 0; x < 8; x++) begin : g_sum
    logic sum_clk;

    clock_gate u_sum_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (sum_now && history[0].stream == 3'(x)),
      .test_enable (test_mode),
      .gated_clk   (sum_clk)
    );

    logic [23:0] total;

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= 24'd0;
      end else if (history[0].index == 7'd0) begin
        total <= 24'(magnitude);
      end else begin
        total <= total + 24'(magnitude);
      end
    end

    assign window_sum[x] = total;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        exponent[x] <= 4'd0;
      end else if (exponent_now && history[0].stream == 3'(x)) begin
        exponent[x] <= exponent_of(window_sum[x]);
      end
    end
  end

  // Output, dropping what leaves before a stream's first window is complete
  /* verilator lint_off UNUSEDSIGNAL */
  token_t     last_token;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] window_seen;
  logic       last_now;

  assign last_token = history[(2 + 3 * (STAGES - 1) - 1) / 8];
  assign last_now = compute_now[STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen <= '0;
      fft_valid <= 1'b0;
      fft_stream <= 3'd0;
      fft_position <= 7'd0;
      fft_window <= 1'b0;
      fft_exp <= 4'd0;
    end else begin
      fft_valid <= last_now && (last_token.index == 7'd127 || window_seen[last_token.stream]);
      if (last_now) begin
        fft_stream <= last_token.stream;
        fft_position <= last_token.index + 7'd1;
        fft_window <= (last_token.index == 7'd127) ? last_token.window : !last_token.window;
        fft_exp <= exponent[last_token.stream];
        if (last_token.index == 7'd127) begin
          window_seen[last_token.stream] <= 1'b1;
        end
      end
    end
  end

  assign fft_i = stage_out[STAGES][15:0];
  assign fft_q = stage_out[STAGES][31:16];

endmodule
