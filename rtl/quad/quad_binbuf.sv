// Quantizer and bin buffer of the partition. Each FFT output is rounded to 8 bits under the
// block exponent of its window and sent to the peak search. Its 16-bit bin pair is merged into
// its buffer word by a read and a write of the buffer being filled, so no word is assembled in
// flops. For an odd bin we also read its neighbours back from that buffer in the cycles that the
// merge leaves free, for the peak search. Read requests are served from the other buffer with a
// fixed latency of two edges.
module quad_binbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        fft_valid,
  input  logic [2:0]  fft_stream,
  input  logic [6:0]  fft_position,
  input  logic        fft_window,
  input  logic [3:0]  fft_exp,
  input  logic [15:0] fft_i,
  input  logic [15:0] fft_q,
  output logic        bin_valid,
  output logic [2:0]  bin_stream,
  output logic [6:0]  bin_index,
  output logic [7:0]  bin_i,
  output logic [7:0]  bin_q,
  output logic [3:0]  bin_exp,
  output logic        bin_last,
  output logic [7:0]  near_i,
  output logic [7:0]  near_q,
  input  logic        rd_valid,
  input  logic [2:0]  rd_stream,
  input  logic        rd_buffer,
  input  logic [4:0]  rd_word,
  output logic        rd_data_valid,
  output logic [63:0] rd_data,
  output logic [3:0]  rd_exp
);

  // Step sequence after an FFT output, which is held for 8 cycles
  logic [5:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[4:1], fft_valid};
    end
  end

  // Rounding, then shift and saturation
  function automatic logic signed [16:0] round_part(input logic [15:0] value, input logic [3:0] shift);
    logic signed [16:0] half;
    half = (shift == 4'd0) ? 17'sd0 : 17'sd1 <<< (shift - 4'd1);
    return 17'(signed'(value)) + half;
  endfunction

  function automatic logic [7:0] saturate_part(input logic signed [16:0] value, input logic [3:0] shift);
    logic signed [16:0] shifted;
    shifted = value >>> shift;
    if (shifted > 17'sd127) begin
      return 8'sd127;
    end else if (shifted < -17'sd127) begin
      return -8'sd127;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    for (int b = 0; b < 7; b++) begin
      reverse7[b] = value[6 - b];
    end
  endfunction

  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic [7:0]         quantized_i;
  logic [7:0]         quantized_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= 17'sd0;
      rounded_q <= 17'sd0;
      quantized_i <= 8'd0;
      quantized_q <= 8'd0;
    end else begin
      if (fft_valid) begin
        rounded_i <= round_part(fft_i, fft_exp);
        rounded_q <= round_part(fft_q, fft_exp);
      end
      if (step[1]) begin
        quantized_i <= saturate_part(rounded_i, fft_exp);
        quantized_q <= saturate_part(rounded_q, fft_exp);
      end
    end
  end

  // Bin stream to the peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_stream <= 3'd0;
      bin_index <= 7'd0;
      bin_exp <= 4'd0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= step[1];
      if (step[1]) begin
        bin_stream <= fft_stream;
        bin_index <= reverse7(fft_position);
        bin_exp <= fft_exp;
        bin_last <= fft_position == 7'd127;
      end
    end
  end

  assign bin_i = quantized_i;
  assign bin_q = quantized_q;

  // Merge of one bin pair into its word, read one step after the output and written two later
  logic [7:0]  fill_address;
  logic [6:0]  word_position;
  logic [1:0]  lane;
  logic        fill_read;
  logic        fill_write;
  logic [63:0] filling_word;
  logic [63:0] fill_word;
  logic [63:0] read_word [2];

  assign word_position = reverse7(fft_position);
  assign fill_address = {fft_stream, word_position[4:0]};
  assign lane = word_position[6:5];
  assign fill_read = step[1];
  assign fill_write = step[3];

  assign filling_word = read_word[fft_window];

  // The pair goes in through a constant select per lane. Yosys turns a variable select on the
  // left into a part-select with a negative index, which Verilator reads as index 0.
  always_comb begin
    fill_word = filling_word;
    for (int l = 0; l < 4; l++) begin
      if (lane == 2'(l)) begin
        fill_word[16 * l +: 16] = {quantized_q, quantized_i};
      end
    end
  end

  // Exponents of each stream and buffer
  logic [3:0] exponent [8][2];

  for (genvar x = 0; x < 8; x++) begin : g_exponent
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          exponent[x][b] <= 4'd0;
        end else if (fill_write && fft_position == 7'd0 && fft_stream == 3'(x) && fft_window == 1'(b)) begin
          exponent[x][b] <= fft_exp;
        end
      end
    end
  end

  // Neighbour reads of an odd bin o, all inside the 8 cycles that its output is held: bins o - 1
  // and o + 1, and for a bin 4k + 3 also bins o - 2 and o + 2
  logic       near_read;
  logic [6:0] near_bin;
  logic [7:0] near_address;

  always_comb begin
    near_read = 1'b0;
    near_bin = {word_position[6:1] + 6'd1, 1'b1};
    if (fft_valid) begin
      near_read = word_position[1];
      near_bin = {word_position[6:1] - 6'd1, 1'b1};
    end else if (step[2]) begin
      near_read = 1'b1;
      near_bin = {word_position[6:1], 1'b0};
    end else if (step[4]) begin
      near_read = 1'b1;
      near_bin = {word_position[6:1] + 6'd1, 1'b0};
    end else if (step[5]) begin
      near_read = word_position[1];
    end
    near_read = near_read && word_position[0];
  end

  assign near_address = {fft_stream, near_bin[4:0]};

  // Buffer SRAMs. A fill access or a neighbour read takes the SRAM over a read request in the
  // same cycle, and that read returns data that are not specified. The lanes never read the
  // buffer being filled.
  logic [1:0]  fill_here;
  logic [1:0]  near_here;
  logic [1:0]  select;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [63:0] memory_read [2];
  logic [1:0]  read_done;
  logic [1:0]  read_clk;

  for (genvar b = 0; b < 2; b++) begin : g_access
    assign fill_here[b] = (fill_read || fill_write) && fft_window == 1'(b);
    assign near_here[b] = near_read && fft_window == 1'(b);
    assign select[b] = fill_here[b] || near_here[b] || (rd_valid && rd_buffer == 1'(b));
    assign write[b] = fill_write && fft_window == 1'(b);
    assign address[b] = fill_here[b] ? fill_address : near_here[b] ? near_address : {rd_stream, rd_word};
  end

  sram_256x64 u_buf0 (
    .clk        (clk),
    .select     (select[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (fill_word),
    .read_data  (memory_read[0])
  );

  sram_256x64 u_buf1 (
    .clk        (clk),
    .select     (select[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (fill_word),
    .read_data  (memory_read[1])
  );

  // Read-data registers beside the SRAMs
  clock_gate u_read0_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_done[0]),
    .test_enable (test_mode),
    .gated_clk   (read_clk[0])
  );

  clock_gate u_read1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_done[1]),
    .test_enable (test_mode),
    .gated_clk   (read_clk[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 2'b00;
    end else begin
      read_done <= select & ~write;
    end
  end

  logic [63:0] read0_word;
  logic [63:0] read1_word;

  always_ff @(posedge read_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      read0_word <= '0;
    end else begin
      read0_word <= memory_read[0];
    end
  end

  always_ff @(posedge read_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      read1_word <= '0;
    end else begin
      read1_word <= memory_read[1];
    end
  end

  assign read_word[0] = read0_word;
  assign read_word[1] = read1_word;

  // Neighbour bin pair, from two cycles after its read (0, 2, 4 and 5 cycles after bin_valid)
  // until the read-data register loads again. The lane holds with the register, because the peak
  // search takes bin o - 1 in both cycles that it stands there.
  logic [1:0]  near_lane [2];
  logic [15:0] near_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_lane[0] <= 2'd0;
      near_lane[1] <= 2'd0;
    end else begin
      if (near_read) begin
        near_lane[0] <= near_bin[6:5];
      end
      near_lane[1] <= near_lane[0];

      // The neighbour reads keep to the cycles that the merge leaves free
      assert (!(near_read && (fill_read || fill_write)));
    end
  end

  assign near_pair = filling_word[16 * near_lane[1] +: 16];
  assign near_i = near_pair[7:0];
  assign near_q = near_pair[15:8];

  // Read port answer
  logic       request_valid;
  logic [2:0] request_stream;
  logic       request_buffer;
  logic       answer_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_stream <= 3'd0;
      request_buffer <= 1'b0;
      rd_data_valid <= 1'b0;
      rd_exp <= 4'd0;
      answer_buffer <= 1'b0;
    end else begin
      request_valid <= rd_valid;
      request_stream <= rd_stream;
      request_buffer <= rd_buffer;
      rd_data_valid <= request_valid;
      rd_exp <= exponent[request_stream][request_buffer];
      answer_buffer <= request_buffer;
    end
  end

  assign rd_data = read_word[answer_buffer];

endmodule
