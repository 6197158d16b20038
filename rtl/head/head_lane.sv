// One combining lane
// At cycle 256 of every window the lane takes its active contexts in index order and requests words 0 to 31 of each,
// copies inside, one request per frame in its own phase. Each bin is paired with bin b+d of the same copy, so the lane
// keeps the last word and word 0 of every copy and combines word j-1 (d = +1) or word j (d = -1) in the frame of word
// j. The word left at the wrap (31 or 0) is combined in a flush group that overlaps the word-0 frames of the next
// context, so a pass still takes 128 cycles per copy.
module head_lane
#(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter int CTX_W = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    run,
  input  logic [12:0]             window_cycle,
  input  logic [7:0]              pkt_len,

  // Own contexts, local index m is context m * LANES + LANE
  input  logic [14:0]             active,
  input  logic [14:0][1:0]        count,
  input  logic [14:0]             channel,
  input  logic [14:0][6:0]        ref_bin,
  input  logic [14:0][6:0]        preamble_window,
  input  logic [14:0][7:0]        symbol,
  input  logic [14:0]             side,
  input  logic [14:0][3:0][1:0]   partition,
  input  logic [14:0][3:0][2:0]   stream,
  input  logic [14:0][3:0][35:0]  weight,

  // Request, valid in phase LANE
  output logic                    req_valid,
  output logic [1:0]              req_partition,
  output logic [2:0]              req_stream,
  output logic [4:0]              req_word,

  // Answer from the crossbar
  input  logic                    answer_take,
  input  logic [63:0]             answer_data,
  input  logic [3:0]              answer_exp,

  // Context update
  output logic                    update_valid,
  output logic [CTX_W-1:0]        update_ctx,
  output logic [7:0]              update_symbol,
  output logic                    update_last,

  // Symbol word, held until taken
  output logic                    word_valid,
  output logic [31:0]             word_data,
  input  logic                    word_taken
);

  localparam logic [1:0] STEP_PHASE = 2'(LANE + 3);
  localparam logic [1:0] ARRIVE_PHASE = 2'(LANE + 2);
  localparam logic [12:0] START_CYCLE = 13'd256;

  // Frame phases, decoded a cycle ahead so that they leave flops
  logic       start;
  logic       step;
  logic       arrive;
  logic [1:0] bin_index;
  logic [1:0] next_phase;

  assign next_phase = window_cycle[1:0] + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      step <= 1'b0;
      arrive <= 1'b0;
      bin_index <= 2'd0;
    end else begin
      start <= run && window_cycle == START_CYCLE - 13'd1;
      step <= next_phase == STEP_PHASE;
      arrive <= next_phase == ARRIVE_PHASE;
      bin_index <= next_phase - STEP_PHASE;
    end
  end

  // Lowest context still to combine, kept in a flop. It is stale for one cycle after each pick, and the next pick
  // comes at least 32 frames later.
  logic        running;
  logic [14:0] pending;
  logic [14:0] candidates;
  logic [14:0] lowest;
  logic [1:0]  lowest_count;
  logic        lowest_side;

  assign candidates = running ? pending : active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest <= '0;
    end else begin
      lowest <= candidates & (~candidates + 15'd1);
    end
  end

  always_comb begin
    lowest_count = 2'd0;
    lowest_side = 1'b0;
    for (int m = 0; m < 15; m++) begin
      if (lowest[m]) begin
        lowest_count = lowest_count | count[m];
        lowest_side = lowest_side | side[m];
      end
    end
  end

  // Walk. Group 0 of a context (word 0) also carries the flush group of the context before it, so it lasts as many
  // frames as the larger copy count of the two. After the last context a tail of frames without requests flushes it.
  logic        tail;
  logic [14:0] current;
  logic [1:0]  current_count;
  logic        current_side;
  logic [4:0]  word;
  logic [1:0]  copy;
  logic        flushing;
  logic [14:0] previous;
  logic [1:0]  previous_count;
  logic        previous_side;
  logic        group_zero;
  logic [1:0]  group_zero_last;
  logic        context_done;

  assign group_zero = word == 5'd0;
  assign group_zero_last = flushing && previous_count > current_count ? previous_count : current_count;
  assign context_done = running && !group_zero && word == 5'd31 && copy == current_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tail <= 1'b0;
      pending <= '0;
      current <= '0;
      current_count <= 2'd0;
      current_side <= 1'b0;
      word <= 5'd0;
      copy <= 2'd0;
      flushing <= 1'b0;
      previous <= '0;
      previous_count <= 2'd0;
      previous_side <= 1'b0;
    end else if (start) begin
      assert (!running && !tail);
      running <= active != '0;
      pending <= active & ~lowest;
      current <= lowest;
      current_count <= lowest_count;
      current_side <= lowest_side;
      word <= 5'd0;
      copy <= 2'd0;
      flushing <= 1'b0;
    end else if (step && running) begin
      if (group_zero) begin
        if (copy == group_zero_last) begin
          copy <= 2'd0;
          word <= 5'd1;
          flushing <= 1'b0;
        end else begin
          copy <= copy + 2'd1;
        end
      end else if (copy == current_count) begin
        copy <= 2'd0;
        word <= word + 5'd1;
        if (context_done) begin
          flushing <= 1'b1;
          previous <= current;
          previous_count <= current_count;
          previous_side <= current_side;
          running <= pending != '0;
          tail <= pending == '0;
          pending <= pending & ~lowest;
          current <= lowest;
          current_count <= lowest_count;
          current_side <= lowest_side;
        end
      end else begin
        copy <= copy + 2'd1;
      end
    end else if (step && tail) begin
      if (copy == previous_count) begin
        tail <= 1'b0;
        flushing <= 1'b0;
        copy <= 2'd0;
      end else begin
        copy <= copy + 2'd1;
      end
    end
  end

  // Frame of this step
  logic       frame_request;
  logic       frame_flush;
  logic       frame_process;
  logic       frame_side;
  logic [1:0] frame_count;
  logic [4:0] frame_word;

  assign frame_request = running && (!group_zero || copy <= current_count);
  assign frame_flush = (running && group_zero || tail) && flushing && copy <= previous_count;
  assign frame_process = frame_flush || running && !group_zero;
  assign frame_side = frame_flush ? previous_side : current_side;
  assign frame_count = frame_flush ? previous_count : current_count;

  // Output word of the frame, j-1 or j, or 31 or 0 in the flush group
  always_comb begin
    if (frame_flush) begin
      frame_word = previous_side ? 5'd31 : 5'd0;
    end else if (current_side) begin
      frame_word = word - 5'd1;
    end else begin
      frame_word = word;
    end
  end

  // Sources of the current context's copies
  logic [3:0][1:0] current_partition;
  logic [3:0][2:0] current_stream;

  always_comb begin
    current_partition = '0;
    current_stream = '0;
    for (int m = 0; m < 15; m++) begin
      if (current[m]) begin
        current_partition = current_partition | partition[m];
        current_stream = current_stream | stream[m];
      end
    end
  end

  // Request and its tag, one frame per stage
  logic        tag_request;
  logic        tag_word_zero;
  logic        tag_process;
  logic        tag_flush;
  logic        tag_side;
  logic        tag_first;
  logic        tag_last;
  logic        tag_begin;
  logic        tag_wrap;
  logic        tag_final;
  logic [4:0]  tag_word;
  logic [1:0]  tag_copy;
  logic [14:0] tag_select;
  logic        waiting_request;
  logic        waiting_word_zero;
  logic        waiting_process;
  logic        waiting_flush;
  logic        waiting_side;
  logic        waiting_first;
  logic        waiting_last;
  logic        waiting_begin;
  logic        waiting_wrap;
  logic        waiting_final;
  logic [4:0]  waiting_word;
  logic [1:0]  waiting_copy;
  logic [14:0] waiting_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_partition <= 2'd0;
      req_stream <= 3'd0;
      req_word <= 5'd0;
      tag_request <= 1'b0;
      tag_word_zero <= 1'b0;
      tag_process <= 1'b0;
      tag_flush <= 1'b0;
      tag_side <= 1'b0;
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_begin <= 1'b0;
      tag_wrap <= 1'b0;
      tag_final <= 1'b0;
      tag_word <= 5'd0;
      tag_copy <= 2'd0;
      tag_select <= '0;
      waiting_request <= 1'b0;
      waiting_word_zero <= 1'b0;
      waiting_process <= 1'b0;
      waiting_flush <= 1'b0;
      waiting_side <= 1'b0;
      waiting_first <= 1'b0;
      waiting_last <= 1'b0;
      waiting_begin <= 1'b0;
      waiting_wrap <= 1'b0;
      waiting_final <= 1'b0;
      waiting_word <= 5'd0;
      waiting_copy <= 2'd0;
      waiting_select <= '0;
    end else begin
      req_valid <= step && frame_request;
      if (step) begin
        req_partition <= current_partition[copy];
        req_stream <= current_stream[copy];
        req_word <= word;
        tag_request <= frame_request;
        tag_word_zero <= group_zero;
        tag_process <= frame_process;
        tag_flush <= frame_flush;
        tag_side <= frame_side;
        tag_first <= copy == 2'd0;
        tag_last <= copy == frame_count;
        tag_begin <= !frame_flush && word == 5'd1;
        tag_wrap <= frame_flush && !previous_side;
        tag_final <= frame_flush;
        tag_word <= frame_word;
        tag_copy <= copy;
        tag_select <= frame_flush ? previous : current;
        waiting_request <= tag_request;
        waiting_word_zero <= tag_word_zero;
        waiting_process <= tag_process;
        waiting_flush <= tag_flush;
        waiting_side <= tag_side;
        waiting_first <= tag_first;
        waiting_last <= tag_last;
        waiting_begin <= tag_begin;
        waiting_wrap <= tag_wrap;
        waiting_final <= tag_final;
        waiting_word <= tag_word;
        waiting_copy <= tag_copy;
        waiting_select <= tag_select;
      end
    end
  end

  // Weights of the copy being combined
  logic [3:0][35:0] select_weights;
  logic [35:0]      waiting_weight;

  always_comb begin
    select_weights = '0;
    for (int m = 0; m < 15; m++) begin
      if (waiting_select[m]) begin
        select_weights = select_weights | weight[m];
      end
    end
  end

  assign waiting_weight = select_weights[waiting_copy];

  // Input register. The word of the frame before moves into the copy's last-word store at the same edge, so during
  // a frame the store still holds the word before the one just received.
  logic        held_request;
  logic        held_word_zero;
  logic        held_process;
  logic        held_flush;
  logic        held_side;
  logic        held_first;
  logic        held_last;
  logic        held_begin;
  logic        held_wrap;
  logic        held_final;
  logic [4:0]  held_word;
  logic [1:0]  held_copy;
  logic [67:0] held_answer;
  logic [35:0] held_weight;
  logic        answer_clk;
  logic        weight_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_request <= 1'b0;
      held_word_zero <= 1'b0;
      held_process <= 1'b0;
      held_flush <= 1'b0;
      held_side <= 1'b0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_begin <= 1'b0;
      held_wrap <= 1'b0;
      held_final <= 1'b0;
      held_word <= 5'd0;
      held_copy <= 2'd0;
    end else if (arrive) begin
      assert (answer_take == waiting_request);
      held_request <= waiting_request;
      held_word_zero <= waiting_word_zero;
      held_process <= waiting_process;
      held_flush <= waiting_flush;
      held_side <= waiting_side;
      held_first <= waiting_first;
      held_last <= waiting_last;
      held_begin <= waiting_begin;
      held_wrap <= waiting_wrap;
      held_final <= waiting_final;
      held_word <= waiting_word;
      held_copy <= waiting_copy;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (arrive && waiting_request),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_answer <= 68'd0;
    end else begin
      held_answer <= {answer_exp, answer_data};
    end
  end

  clock_gate u_weight_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (arrive && waiting_process),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_weight <= 36'd0;
    end else begin
      held_weight <= waiting_weight;
    end
  end

  // Last word and word 0 of every copy, with their exponents
  logic [3:0][67:0] last_word;
  logic [3:0][67:0] first_word;

  for (genvar c = 0; c < 4; c++) begin : g_store
    logic last_clk;
    logic first_clk;

    clock_gate u_last_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (arrive && held_request && held_copy == 2'(c)),
      .test_enable (test_mode),
      .gated_clk   (last_clk)
    );

    clock_gate u_first_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (arrive && held_request && held_word_zero && held_copy == 2'(c)),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    logic [67:0] last_q;
    logic [67:0] first_q;

    always_ff @(posedge last_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_q <= 68'd0;
      end else begin
        last_q <= held_answer;
      end
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= 68'd0;
      end else begin
        first_q <= held_answer;
      end
    end

    assign last_word[c] = last_q;
    assign first_word[c] = first_q;
  end

  // Operand select, one bin per cycle. The bin and its neighbour come from the received word and the copy's last word,
  // or in the flush group from the copy's last word and word 0, turned by one bin across the wrap.
  logic [67:0] copy_last;
  logic [67:0] copy_first;
  logic [67:0] bin_word;
  logic [67:0] neighbour_word;
  logic [15:0] bin_value;
  logic [15:0] neighbour_value;

  assign copy_last = last_word[held_copy];
  assign copy_first = first_word[held_copy];

  always_comb begin
    if (held_side) begin
      bin_word = copy_last;
      neighbour_word = held_flush ? {copy_first[67:64], copy_first[15:0], copy_first[63:16]} : held_answer;
    end else begin
      bin_word = held_flush ? copy_first : held_answer;
      neighbour_word = held_flush ? {copy_last[67:64], copy_last[47:0], copy_last[63:48]} : copy_last;
    end
  end

  assign bin_value = bin_word[16*bin_index +: 16];
  assign neighbour_value = neighbour_word[16*bin_index +: 16];

  logic              operand_valid;
  logic signed [7:0] operand_vi;
  logic signed [7:0] operand_vq;
  logic signed [7:0] operand_ui;
  logic signed [7:0] operand_uq;
  logic signed [7:0] operand_wi;
  logic signed [7:0] operand_wq;
  logic signed [7:0] operand_ni;
  logic signed [7:0] operand_nq;
  logic [4:0]        operand_shift;
  logic              operand_first;
  logic              operand_last;
  logic              operand_begin;
  logic              operand_wrap;
  logic              operand_final;
  logic [6:0]        operand_index;

  // A missing word carries zero bins and exponent 0, so the OR gives each bin its own word's exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_vi <= 8'sd0;
      operand_vq <= 8'sd0;
      operand_ui <= 8'sd0;
      operand_uq <= 8'sd0;
      operand_wi <= 8'sd0;
      operand_wq <= 8'sd0;
      operand_ni <= 8'sd0;
      operand_nq <= 8'sd0;
      operand_shift <= 5'd0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_begin <= 1'b0;
      operand_wrap <= 1'b0;
      operand_final <= 1'b0;
      operand_index <= 7'd0;
    end else begin
      operand_valid <= held_process;
      operand_vi <= bin_value[7:0];
      operand_vq <= bin_value[15:8];
      operand_ui <= neighbour_value[7:0];
      operand_uq <= neighbour_value[15:8];
      operand_wi <= held_weight[7:0];
      operand_wq <= held_weight[15:8];
      operand_ni <= held_weight[23:16];
      operand_nq <= held_weight[31:24];
      operand_shift <= {1'b0, held_weight[35:32]} + {1'b0, bin_word[67:64] | neighbour_word[67:64]};
      operand_first <= held_first;
      operand_last <= held_last;
      operand_begin <= held_begin && bin_index == 2'd0;
      operand_wrap <= held_wrap && bin_index == 2'd0;
      operand_final <= held_final && bin_index == 2'd3;
      operand_index <= {bin_index, held_word};
    end
  end

  // Products of conj(w) * v[b] and conj(n) * v[b+d]
  logic               product_valid;
  logic signed [15:0] product_wvi;
  logic signed [15:0] product_wvq;
  logic signed [15:0] product_wiq;
  logic signed [15:0] product_wqi;
  logic signed [15:0] product_nui;
  logic signed [15:0] product_nuq;
  logic signed [15:0] product_niq;
  logic signed [15:0] product_nqi;
  logic [4:0]         product_shift;
  logic               product_first;
  logic               product_last;
  logic               product_begin;
  logic               product_wrap;
  logic               product_final;
  logic [6:0]         product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_wvi <= 16'sd0;
      product_wvq <= 16'sd0;
      product_wiq <= 16'sd0;
      product_wqi <= 16'sd0;
      product_nui <= 16'sd0;
      product_nuq <= 16'sd0;
      product_niq <= 16'sd0;
      product_nqi <= 16'sd0;
      product_shift <= 5'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_begin <= 1'b0;
      product_wrap <= 1'b0;
      product_final <= 1'b0;
      product_index <= 7'd0;
    end else begin
      product_valid <= operand_valid;
      product_wvi <= operand_wi * operand_vi;
      product_wvq <= operand_wq * operand_vq;
      product_wiq <= operand_wi * operand_vq;
      product_wqi <= operand_wq * operand_vi;
      product_nui <= operand_ni * operand_ui;
      product_nuq <= operand_nq * operand_uq;
      product_niq <= operand_ni * operand_uq;
      product_nqi <= operand_nq * operand_ui;
      product_shift <= operand_shift;
      product_first <= operand_first;
      product_last <= operand_last;
      product_begin <= operand_begin;
      product_wrap <= operand_wrap;
      product_final <= operand_final;
      product_index <= operand_index;
    end
  end

  // Sum of the pair, 18 bits per part
  logic               pair_valid;
  logic signed [17:0] pair_re;
  logic signed [17:0] pair_im;
  logic [4:0]         pair_shift;
  logic               pair_first;
  logic               pair_last;
  logic               pair_begin;
  logic               pair_wrap;
  logic               pair_final;
  logic [6:0]         pair_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_re <= 18'sd0;
      pair_im <= 18'sd0;
      pair_shift <= 5'd0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_begin <= 1'b0;
      pair_wrap <= 1'b0;
      pair_final <= 1'b0;
      pair_index <= 7'd0;
    end else begin
      pair_valid <= product_valid;
      pair_re <= 18'(product_wvi) + 18'(product_wvq) + 18'(product_nui) + 18'(product_nuq);
      pair_im <= 18'(product_wiq) - 18'(product_wqi) + 18'(product_niq) - 18'(product_nqi);
      pair_shift <= product_shift;
      pair_first <= product_first;
      pair_last <= product_last;
      pair_begin <= product_begin;
      pair_wrap <= product_wrap;
      pair_final <= product_final;
      pair_index <= product_index;
    end
  end

  // Exponent shift into 41 bits, one shifter for the pair. The accumulation is split at bit 18 to shorten the carry
  // chain. The low part is added here to the ring entry that reaches entry 0 next, and the high part with its carry
  // in the next stage.
  localparam int LOW = 18;

  logic [3:0][40:0]      ring_re;
  logic [3:0][40:0]      ring_im;
  logic signed [40:0]    pair_shifted_re;
  logic signed [40:0]    pair_shifted_im;
  logic [LOW:0]          low_sum_re;
  logic [LOW:0]          low_sum_im;

  assign pair_shifted_re = 41'(pair_re) << pair_shift;
  assign pair_shifted_im = 41'(pair_im) << pair_shift;
  assign low_sum_re = (pair_first ? (LOW+1)'(0) : {1'b0, ring_re[1][LOW-1:0]}) + {1'b0, pair_shifted_re[LOW-1:0]};
  assign low_sum_im = (pair_first ? (LOW+1)'(0) : {1'b0, ring_im[1][LOW-1:0]}) + {1'b0, pair_shifted_im[LOW-1:0]};

  logic              shifted_valid;
  logic [40-LOW:0]   shifted_high_re;
  logic [40-LOW:0]   shifted_high_im;
  logic [LOW:0]      shifted_low_re;
  logic [LOW:0]      shifted_low_im;
  logic              shifted_last;
  logic              shifted_begin;
  logic              shifted_wrap;
  logic              shifted_final;
  logic [6:0]        shifted_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
      shifted_high_re <= '0;
      shifted_high_im <= '0;
      shifted_low_re <= '0;
      shifted_low_im <= '0;
      shifted_last <= 1'b0;
      shifted_begin <= 1'b0;
      shifted_wrap <= 1'b0;
      shifted_final <= 1'b0;
      shifted_index <= 7'd0;
    end else begin
      shifted_valid <= pair_valid;
      shifted_high_re <= pair_shifted_re[40:LOW];
      shifted_high_im <= pair_shifted_im[40:LOW];
      shifted_low_re <= low_sum_re;
      shifted_low_im <= low_sum_im;
      shifted_last <= pair_last;
      shifted_begin <= pair_begin;
      shifted_wrap <= pair_wrap;
      shifted_final <= pair_final;
      shifted_index <= pair_index;
    end
  end

  // Accumulator ring, entry 0 holds the bin being summed and is cleared on the way in for a first copy
  logic [40-LOW:0] high_sum_re;
  logic [40-LOW:0] high_sum_im;
  logic            sums_valid;
  logic            sums_begin;
  logic            sums_wrap;
  logic            sums_final;
  logic [6:0]      sums_index;

  assign high_sum_re = ring_re[0][40:LOW] + shifted_high_re + (40-LOW+1)'(shifted_low_re[LOW]);
  assign high_sum_im = ring_im[0][40:LOW] + shifted_high_im + (40-LOW+1)'(shifted_low_im[LOW]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_re <= '0;
      ring_im <= '0;
      sums_valid <= 1'b0;
      sums_begin <= 1'b0;
      sums_wrap <= 1'b0;
      sums_final <= 1'b0;
      sums_index <= 7'd0;
    end else begin
      ring_re[3] <= {high_sum_re, shifted_low_re[LOW-1:0]};
      ring_im[3] <= {high_sum_im, shifted_low_im[LOW-1:0]};
      ring_re[2:1] <= ring_re[3:2];
      ring_im[2:1] <= ring_im[3:2];
      ring_re[0] <= pair_first ? 41'd0 : ring_re[1];
      ring_im[0] <= pair_first ? 41'd0 : ring_im[1];
      sums_valid <= shifted_valid && shifted_last;
      sums_begin <= shifted_begin;
      sums_wrap <= shifted_wrap;
      sums_final <= shifted_final;
      sums_index <= shifted_index;
    end
  end

  // Magnitudes of the finished sum in ring entry 3
  logic        magnitude_valid;
  logic [40:0] magnitude_re;
  logic [40:0] magnitude_im;
  logic        magnitude_begin;
  logic        magnitude_wrap;
  logic        magnitude_final;
  logic [6:0]  magnitude_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_re <= 41'd0;
      magnitude_im <= 41'd0;
      magnitude_begin <= 1'b0;
      magnitude_wrap <= 1'b0;
      magnitude_final <= 1'b0;
      magnitude_index <= 7'd0;
    end else begin
      magnitude_valid <= sums_valid;
      magnitude_re <= ring_re[3][40] ? 41'd0 - ring_re[3] : ring_re[3];
      magnitude_im <= ring_im[3][40] ? 41'd0 - ring_im[3] : ring_im[3];
      magnitude_begin <= sums_begin;
      magnitude_wrap <= sums_wrap;
      magnitude_final <= sums_final;
      magnitude_index <= sums_index;
    end
  end

  // Larger part and half the smaller
  logic        ordered_valid;
  logic [40:0] ordered_larger;
  logic [39:0] ordered_half;
  logic        ordered_begin;
  logic        ordered_wrap;
  logic        ordered_final;
  logic [6:0]  ordered_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ordered_valid <= 1'b0;
      ordered_larger <= 41'd0;
      ordered_half <= 40'd0;
      ordered_begin <= 1'b0;
      ordered_wrap <= 1'b0;
      ordered_final <= 1'b0;
      ordered_index <= 7'd0;
    end else begin
      ordered_valid <= magnitude_valid;
      if (magnitude_re >= magnitude_im) begin
        ordered_larger <= magnitude_re;
        ordered_half <= magnitude_im[40:1];
      end else begin
        ordered_larger <= magnitude_im;
        ordered_half <= magnitude_re[40:1];
      end
      ordered_begin <= magnitude_begin;
      ordered_wrap <= magnitude_wrap;
      ordered_final <= magnitude_final;
      ordered_index <= magnitude_index;
    end
  end

  // Metric
  logic        metric_valid;
  logic [41:0] metric;
  logic        metric_begin;
  logic        metric_wrap;
  logic        metric_final;
  logic [6:0]  metric_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
      metric <= 42'd0;
      metric_begin <= 1'b0;
      metric_wrap <= 1'b0;
      metric_final <= 1'b0;
      metric_index <= 7'd0;
    end else begin
      metric_valid <= ordered_valid;
      metric <= {1'b0, ordered_larger} + {2'b0, ordered_half};
      metric_begin <= ordered_begin;
      metric_wrap <= ordered_wrap;
      metric_final <= ordered_final;
      metric_index <= ordered_index;
    end
  end

  // Argmax, index is {i, j} for bin j + 32i. With d = -1 word 0 comes last, so the best of words 1 to 31 is set
  // aside when it starts and word 0 wins a tie with it at the end, as it comes first in the bin order.
  logic [41:0] best;
  logic [6:0]  winner;
  logic        aside;
  logic [41:0] aside_best;
  logic [6:0]  aside_winner;
  logic        decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= 42'd0;
      winner <= 7'd0;
      aside <= 1'b0;
      aside_best <= 42'd0;
      aside_winner <= 7'd0;
      decided <= 1'b0;
    end else begin
      decided <= metric_valid && metric_final;
      if (metric_valid) begin
        if (metric_begin) begin
          best <= metric;
          winner <= metric_index;
          aside <= 1'b0;
        end else if (metric_wrap) begin
          best <= metric;
          winner <= metric_index;
          aside <= 1'b1;
          aside_best <= best;
          aside_winner <= winner;
        end else if (metric > best) begin
          best <= metric;
          winner <= metric_index;
        end
      end
    end
  end

  logic       chosen_valid;
  logic [6:0] chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen <= 7'd0;
    end else begin
      chosen_valid <= decided;
      if (decided) begin
        chosen <= aside && aside_best > best ? aside_winner : winner;
      end
    end
  end

  // Context fields for the word, taken when the context issues its last request
  logic [3:0] local_index;
  logic [3:0] info_local;
  logic       info_channel;
  logic [6:0] info_ref_bin;
  logic [6:0] info_window;
  logic [7:0] info_symbol;
  logic [1:0] info_count;

  always_comb begin
    local_index = 4'd0;
    for (int m = 0; m < 15; m++) begin
      if (current[m]) begin
        local_index = local_index | 4'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_local <= 4'd0;
      info_channel <= 1'b0;
      info_ref_bin <= 7'd0;
      info_window <= 7'd0;
      info_symbol <= 8'd0;
      info_count <= 2'd0;
    end else if (step && context_done) begin
      info_local <= local_index;
      info_count <= current_count;
      info_channel <= |(current & channel);
      for (int m = 0; m < 15; m++) begin
        if (current[m]) begin
          info_ref_bin <= ref_bin[m];
          info_window <= preamble_window[m];
          info_symbol <= symbol[m];
        end
      end
    end
  end

  // Symbol word and context update
  logic [8:0]       packet_length;
  logic             last_symbol;
  logic [6:0]       symbol_value;
  logic [6:0]       data_window;
  logic [CTX_W-1:0] context_number;

  assign packet_length = pkt_len == 8'd0 ? 9'd256 : {1'b0, pkt_len};
  assign last_symbol = {1'b0, info_symbol} + 9'd1 >= packet_length;
  assign symbol_value = chosen - info_ref_bin;
  assign data_window = info_window + 7'd1 + info_symbol[6:0];
  assign context_number = CTX_W'(info_local * LANES + LANE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= 32'd0;
      update_valid <= 1'b0;
      update_ctx <= '0;
      update_symbol <= 8'd0;
      update_last <= 1'b0;
    end else begin
      assert (!(chosen_valid && word_valid && !word_taken));
      update_valid <= chosen_valid;
      update_ctx <= context_number;
      update_symbol <= info_symbol + 8'd1;
      update_last <= last_symbol;
      if (chosen_valid) begin
        word_valid <= 1'b1;
        word_data <= {info_channel, data_window, info_symbol, info_count, context_number, last_symbol, symbol_value};
      end else if (word_taken) begin
        word_valid <= 1'b0;
      end
    end
  end

endmodule
