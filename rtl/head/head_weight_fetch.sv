// Weight fetch for packets that finished collecting
// From cycle 4416 of a window we take the collecting contexts in index order and, for each copy in order, read the
// words of bins r-1, r and r+1 from that copy's stream in the buffer of the preamble window, one request per frame in
// phase 3. The magnitudes of bins r+1 and r-1 of copy 0 choose the neighbour side of the packet. Each copy then gets
// bin r as its weight and bin r+d as its neighbour weight, and the last copy makes the context active.
module head_weight_fetch
#(
  parameter int LANES = 2,
  parameter int CONTEXTS = 15 * LANES,
  parameter int CTX_W = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           run,
  input  logic [12:0]                    window_cycle,

  // Context contents
  input  logic [CONTEXTS-1:0]            collecting,
  input  logic [CONTEXTS-1:0][1:0]       count,
  input  logic [CONTEXTS-1:0][6:0]       ref_bin,
  input  logic [CONTEXTS-1:0][3:0][1:0]  partition,
  input  logic [CONTEXTS-1:0][3:0][2:0]  stream,

  // Request, valid in phase 3
  output logic                           req_valid,
  output logic [1:0]                     req_partition,
  output logic [2:0]                     req_stream,
  output logic [4:0]                     req_word,

  // Answer from the crossbar
  input  logic                           answer_take,
  input  logic [63:0]                    answer_data,
  input  logic [3:0]                     answer_exp,

  // Weight write
  output logic                           weight_valid,
  output logic [CTX_W-1:0]               weight_ctx,
  output logic [1:0]                     weight_copy,
  output logic [35:0]                    weight_data,
  output logic                           weight_side,
  output logic                           weight_last
);

  localparam logic [1:0] STEP_PHASE = 2'd2;
  localparam logic [1:0] ARRIVE_PHASE = 2'd1;
  localparam logic [12:0] START_CYCLE = 13'd4416;

  // Frame phases, decoded a cycle ahead so that they leave flops
  logic       start;
  logic       step;
  logic       arrive_phase;
  logic [1:0] next_phase;

  assign next_phase = window_cycle[1:0] + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      step <= 1'b0;
      arrive_phase <= 1'b0;
    end else begin
      start <= run && window_cycle == START_CYCLE - 13'd1;
      step <= next_phase == STEP_PHASE;
      arrive_phase <= next_phase == ARRIVE_PHASE;
    end
  end

  // Lowest context still to fetch, kept in a flop; the next pick is at least three frames later
  logic                running;
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] lowest;
  logic [CTX_W-1:0]    lowest_index;
  logic [1:0]          lowest_count;
  logic [6:0]          lowest_ref_bin;

  assign candidates = running ? pending : collecting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lowest <= '0;
    end else begin
      lowest <= candidates & (~candidates + 1'b1);
    end
  end

  always_comb begin
    lowest_index = '0;
    lowest_count = 2'd0;
    lowest_ref_bin = 7'd0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (lowest[x]) begin
        lowest_index = lowest_index | CTX_W'(x);
        lowest_count = lowest_count | count[x];
        lowest_ref_bin = lowest_ref_bin | ref_bin[x];
      end
    end
  end

  // Walk: contexts, copies, then bins r-1, r, r+1
  logic [CONTEXTS-1:0] current;
  logic [CTX_W-1:0]    current_index;
  logic [1:0]          current_count;
  logic [6:0]          current_ref_bin;
  logic [1:0]          copy;
  logic [1:0]          part;
  logic                advance;

  assign advance = running && step && part == 2'd2 && copy == current_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pending <= '0;
      current <= '0;
      current_index <= '0;
      current_count <= 2'd0;
      current_ref_bin <= 7'd0;
      copy <= 2'd0;
      part <= 2'd0;
    end else if (start || advance) begin
      assert (!(start && running));
      running <= lowest != '0;
      pending <= candidates & ~lowest;
      current <= lowest;
      current_index <= lowest_index;
      current_count <= lowest_count;
      current_ref_bin <= lowest_ref_bin;
      copy <= 2'd0;
      part <= 2'd0;
    end else if (running && step) begin
      if (part == 2'd2) begin
        part <= 2'd0;
        copy <= copy + 2'd1;
      end else begin
        part <= part + 2'd1;
      end
    end
  end

  // Source of the current copy
  logic [3:0][1:0] current_partition;
  logic [3:0][2:0] current_stream;
  logic [6:0]      asked_bin;

  always_comb begin
    current_partition = '0;
    current_stream = '0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (current[x]) begin
        current_partition = current_partition | partition[x];
        current_stream = current_stream | stream[x];
      end
    end
  end

  assign asked_bin = current_ref_bin + 7'(signed'({1'b0, part}) - 3'sd1);

  // Request and its tag, one frame per stage
  logic             tag_valid;
  logic [CTX_W-1:0] tag_ctx;
  logic [1:0]       tag_copy;
  logic [1:0]       tag_part;
  logic [1:0]       tag_bin;
  logic             tag_last;
  logic             waiting_valid;
  logic [CTX_W-1:0] waiting_ctx;
  logic [1:0]       waiting_copy;
  logic [1:0]       waiting_part;
  logic [1:0]       waiting_bin;
  logic             waiting_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_partition <= 2'd0;
      req_stream <= 3'd0;
      req_word <= 5'd0;
      tag_valid <= 1'b0;
      tag_ctx <= '0;
      tag_copy <= 2'd0;
      tag_part <= 2'd0;
      tag_bin <= 2'd0;
      tag_last <= 1'b0;
      waiting_valid <= 1'b0;
      waiting_ctx <= '0;
      waiting_copy <= 2'd0;
      waiting_part <= 2'd0;
      waiting_bin <= 2'd0;
      waiting_last <= 1'b0;
    end else begin
      req_valid <= running && step;
      if (step) begin
        req_partition <= current_partition[copy];
        req_stream <= current_stream[copy];
        req_word <= asked_bin[4:0];
        tag_valid <= running;
        tag_ctx <= current_index;
        tag_copy <= copy;
        tag_part <= part;
        tag_bin <= asked_bin[6:5];
        tag_last <= copy == current_count;
        waiting_valid <= tag_valid;
        waiting_ctx <= tag_ctx;
        waiting_copy <= tag_copy;
        waiting_part <= tag_part;
        waiting_bin <= tag_bin;
        waiting_last <= tag_last;
      end
    end
  end

  // Input registers: bins r-1, r, r+1 of one copy and the exponent
  logic             arrive;
  logic [15:0]      answer_bin;
  logic [15:0]      lower;
  logic [15:0]      center;
  logic [15:0]      upper;
  logic [3:0]       exponent;
  logic             complete;
  logic [CTX_W-1:0] complete_ctx;
  logic [1:0]       complete_copy;
  logic             complete_last;

  assign arrive = waiting_valid && arrive_phase;
  assign answer_bin = answer_data[16*waiting_bin +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower <= 16'd0;
      center <= 16'd0;
      upper <= 16'd0;
      exponent <= 4'd0;
      complete <= 1'b0;
      complete_ctx <= '0;
      complete_copy <= 2'd0;
      complete_last <= 1'b0;
    end else begin
      assert (arrive == answer_take);
      complete <= arrive && waiting_part == 2'd2;
      if (arrive) begin
        case (waiting_part)
          2'd0: lower <= answer_bin;
          2'd1: begin
            center <= answer_bin;
            exponent <= answer_exp;
          end
          default: upper <= answer_bin;
        endcase
        complete_ctx <= waiting_ctx;
        complete_copy <= waiting_copy;
        complete_last <= waiting_last;
      end
    end
  end

  // Magnitudes max + min/2 of bins r-1 and r+1
  function automatic logic [8:0] magnitude(input logic [15:0] bin);
    logic [7:0] size_i;
    logic [7:0] size_q;
    size_i = bin[7] ? 8'd0 - bin[7:0] : bin[7:0];
    size_q = bin[15] ? 8'd0 - bin[15:8] : bin[15:8];
    if (size_i >= size_q) begin
      return {1'b0, size_i} + {2'b0, size_q[7:1]};
    end
    return {1'b0, size_q} + {2'b0, size_i[7:1]};
  endfunction

  logic       measured;
  logic [8:0] lower_magnitude;
  logic [8:0] upper_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= 1'b0;
      lower_magnitude <= 9'd0;
      upper_magnitude <= 9'd0;
    end else begin
      measured <= complete;
      lower_magnitude <= magnitude(lower);
      upper_magnitude <= magnitude(upper);
    end
  end

  // Side and weight write; copies 1 to 3 keep the side of copy 0
  logic side;
  logic packet_side;

  assign side = complete_copy == 2'd0 ? upper_magnitude >= lower_magnitude : packet_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_side <= 1'b0;
      weight_valid <= 1'b0;
      weight_ctx <= '0;
      weight_copy <= 2'd0;
      weight_data <= 36'd0;
      weight_side <= 1'b0;
      weight_last <= 1'b0;
    end else begin
      weight_valid <= measured;
      if (measured) begin
        packet_side <= side;
        weight_ctx <= complete_ctx;
        weight_copy <= complete_copy;
        weight_data <= {exponent, side ? upper : lower, center};
        weight_side <= side;
        weight_last <= complete_last;
      end
    end
  end

endmodule
