// Association and combining
// Records granted from the partitions are paired in the association table and kept as packet contexts. After the weight
// fetch every context is combined by its lane once per window, and the symbol words leave through the symbol FIFO. All
// bin reads share one request frame, and the crossbar hands each answer to its requester six cycles later.
module head_combiner
  import wheatear_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Time base (head): run is high from time-base cycle 0 on
  input  logic                 run,
  input  logic [7:0]           window,
  input  logic [12:0]          window_cycle,

  // Registers
  input  logic [7:0]           pkt_len,

  // Up stations: slot q is partition q, registered at the head's east edge
  input  logic [4*UP_W-1:0]    up_word,

  // Requests and grants, combinational; the dn station registers them at the end of the cycle
  output logic [3:0]           rd_valid,
  output logic [3:0][2:0]      rd_stream,
  output logic [3:0]           rd_buffer,
  output logic [3:0][4:0]      rd_word,
  output logic [3:0]           rec_grant,

  // Symbol port (registered outputs)
  output logic                 sym_valid,
  input  logic                 sym_ready,
  output logic [31:0]          sym_data,

  // Counter events, one-cycle pulses
  output logic                 ev_pkt_formed,
  output logic                 ev_pkt_drop,
  output logic                 ev_copy_drop,
  output logic                 ev_table_full,
  output logic                 ev_sym_drop,
  output logic                 ev_sym_count,

  // Bin-read latency monitor
  output logic [3:0][2:0]      binlat,
  input  logic [3:0]           binlat_clear
);

  localparam int CONTEXTS = 15 * LANES;
  localparam int CTX_W = 6;
  localparam int REQUESTERS = LANES + 1;
  localparam int FETCHER = LANES;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;

  // Up station fields
  logic [3:0]      ready;
  logic [3:0]      rec_valid;
  logic [3:0][2:0] rec_stream;
  logic [3:0][6:0] rec_bin;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      ready[q] = up_word[q*UP_W + UP_READY];
      rec_valid[q] = up_word[q*UP_W + UP_REC_VALID];
      rec_stream[q] = up_word[q*UP_W + UP_REC_STREAM +: 3];
      rec_bin[q] = up_word[q*UP_W + UP_REC_BIN +: 7];
    end
  end

  // Record grants
  head_grants u_grants (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .window_cycle (window_cycle),
    .ready        (ready),
    .rec_grant    (rec_grant)
  );

  // Context store
  logic                           window_end;
  logic                           open_valid;
  logic [CTX_W-1:0]               open_ctx;
  logic                           open_channel;
  logic [6:0]                     open_ref_bin;
  logic [6:0]                     open_window;
  logic                           join_valid;
  logic [CTX_W-1:0]               join_ctx;
  logic [1:0]                     copy_partition;
  logic [2:0]                     copy_stream;
  logic                           weight_valid;
  logic [CTX_W-1:0]               weight_ctx;
  logic [1:0]                     weight_copy;
  logic [35:0]                    weight_data;
  logic                           weight_side;
  logic                           weight_last;
  logic [LANES-1:0]               update_valid;
  logic [LANES-1:0][CTX_W-1:0]    update_ctx;
  logic [LANES-1:0][7:0]          update_symbol;
  logic [LANES-1:0]               update_last;
  logic [CONTEXTS-1:0][1:0]       ctx_state;
  logic [CONTEXTS-1:0][1:0]       ctx_count;
  logic [CONTEXTS-1:0]            ctx_channel;
  logic [CONTEXTS-1:0][6:0]       ctx_ref_bin;
  logic [CONTEXTS-1:0][6:0]       ctx_window;
  logic [CONTEXTS-1:0][7:0]       ctx_symbol;
  logic [CONTEXTS-1:0]            ctx_side;
  logic [CONTEXTS-1:0][3:0][1:0]  ctx_partition;
  logic [CONTEXTS-1:0][3:0][2:0]  ctx_stream;
  logic [CONTEXTS-1:0][3:0][35:0] ctx_weight;
  logic [CONTEXTS-1:0]            ctx_collecting;
  logic [CONTEXTS-1:0]            ctx_active;

  assign window_end = run && window_cycle == 13'd8191;

  head_contexts #(
    .LANES (LANES)
  ) u_contexts (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .window_end     (window_end),
    .open_valid     (open_valid),
    .open_ctx       (open_ctx),
    .open_channel   (open_channel),
    .open_ref_bin   (open_ref_bin),
    .open_window    (open_window),
    .join_valid     (join_valid),
    .join_ctx       (join_ctx),
    .copy_partition (copy_partition),
    .copy_stream    (copy_stream),
    .weight_valid   (weight_valid),
    .weight_ctx     (weight_ctx),
    .weight_copy    (weight_copy),
    .weight_data    (weight_data),
    .weight_side    (weight_side),
    .weight_last    (weight_last),
    .update_valid   (update_valid),
    .update_ctx     (update_ctx),
    .update_symbol  (update_symbol),
    .update_last    (update_last),
    .state          (ctx_state),
    .count          (ctx_count),
    .channel        (ctx_channel),
    .ref_bin        (ctx_ref_bin),
    .window         (ctx_window),
    .symbol         (ctx_symbol),
    .side           (ctx_side),
    .partition      (ctx_partition),
    .stream         (ctx_stream),
    .weight         (ctx_weight)
  );

  always_comb begin
    for (int x = 0; x < CONTEXTS; x++) begin
      ctx_collecting[x] = ctx_state[x] == COLLECT;
      ctx_active[x] = ctx_state[x] == ACTIVE;
    end
  end

  // Association
  head_assoc #(
    .LANES (LANES)
  ) u_assoc (
    .clk            (clk),
    .rst_n          (rst_n),
    .run            (run),
    .window         (window),
    .window_cycle   (window_cycle),
    .rec_valid      (rec_valid),
    .rec_stream     (rec_stream),
    .rec_bin        (rec_bin),
    .state          (ctx_state),
    .count          (ctx_count),
    .open_valid     (open_valid),
    .open_ctx       (open_ctx),
    .open_channel   (open_channel),
    .open_ref_bin   (open_ref_bin),
    .open_window    (open_window),
    .join_valid     (join_valid),
    .join_ctx       (join_ctx),
    .copy_partition (copy_partition),
    .copy_stream    (copy_stream),
    .ev_pkt_formed  (ev_pkt_formed),
    .ev_pkt_drop    (ev_pkt_drop),
    .ev_copy_drop   (ev_copy_drop),
    .ev_table_full  (ev_table_full)
  );

  // Requesters: lanes 0 to LANES-1, then the weight fetcher
  logic [REQUESTERS-1:0]      req_valid;
  logic [REQUESTERS-1:0][1:0] req_partition;
  logic [REQUESTERS-1:0][2:0] req_stream;
  logic [REQUESTERS-1:0][4:0] req_word;
  logic [REQUESTERS-1:0]      answer_take;
  logic [63:0]                answer_data;
  logic [3:0]                 answer_exp;

  head_weight_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .run           (run),
    .window_cycle  (window_cycle),
    .collecting    (ctx_collecting),
    .count         (ctx_count),
    .ref_bin       (ctx_ref_bin),
    .partition     (ctx_partition),
    .stream        (ctx_stream),
    .req_valid     (req_valid[FETCHER]),
    .req_partition (req_partition[FETCHER]),
    .req_stream    (req_stream[FETCHER]),
    .req_word      (req_word[FETCHER]),
    .answer_take   (answer_take[FETCHER]),
    .answer_data   (answer_data),
    .answer_exp    (answer_exp),
    .weight_valid  (weight_valid),
    .weight_ctx    (weight_ctx),
    .weight_copy   (weight_copy),
    .weight_data   (weight_data),
    .weight_side   (weight_side),
    .weight_last   (weight_last)
  );

  // Lanes
  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][31:0] word_data;
  logic [LANES-1:0]       word_taken;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [14:0]            lane_active;
    logic [14:0][1:0]       lane_count;
    logic [14:0]            lane_channel;
    logic [14:0][6:0]       lane_ref_bin;
    logic [14:0][6:0]       lane_window;
    logic [14:0][7:0]       lane_symbol;
    logic [14:0]            lane_side;
    logic [14:0][3:0][1:0]  lane_partition;
    logic [14:0][3:0][2:0]  lane_stream;
    logic [14:0][3:0][35:0] lane_weight;

    for (genvar m = 0; m < 15; m++) begin : g_own
      assign lane_active[m] = ctx_active[m*LANES + l];
      assign lane_count[m] = ctx_count[m*LANES + l];
      assign lane_channel[m] = ctx_channel[m*LANES + l];
      assign lane_ref_bin[m] = ctx_ref_bin[m*LANES + l];
      assign lane_window[m] = ctx_window[m*LANES + l];
      assign lane_symbol[m] = ctx_symbol[m*LANES + l];
      assign lane_side[m] = ctx_side[m*LANES + l];
      assign lane_partition[m] = ctx_partition[m*LANES + l];
      assign lane_stream[m] = ctx_stream[m*LANES + l];
      assign lane_weight[m] = ctx_weight[m*LANES + l];
    end

    head_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .run             (run),
      .window_cycle    (window_cycle),
      .pkt_len         (pkt_len),
      .active          (lane_active),
      .count           (lane_count),
      .channel         (lane_channel),
      .ref_bin         (lane_ref_bin),
      .preamble_window (lane_window),
      .symbol          (lane_symbol),
      .side            (lane_side),
      .partition       (lane_partition),
      .stream          (lane_stream),
      .weight          (lane_weight),
      .req_valid       (req_valid[l]),
      .req_partition   (req_partition[l]),
      .req_stream      (req_stream[l]),
      .req_word        (req_word[l]),
      .answer_take     (answer_take[l]),
      .answer_data     (answer_data),
      .answer_exp      (answer_exp),
      .update_valid    (update_valid[l]),
      .update_ctx      (update_ctx[l]),
      .update_symbol   (update_symbol[l]),
      .update_last     (update_last[l]),
      .word_valid      (word_valid[l]),
      .word_data       (word_data[l]),
      .word_taken      (word_taken[l])
    );
  end

  // Crossbar; the bins of data window t - 2 and of preamble window t - 2 both sit in buffer t mod 2
  head_xbar #(
    .REQUESTERS (REQUESTERS)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_partition (req_partition),
    .req_stream    (req_stream),
    .req_word      (req_word),
    .buffer        (window[0]),
    .ready         (ready),
    .rd_valid      (rd_valid),
    .rd_stream     (rd_stream),
    .rd_buffer     (rd_buffer),
    .rd_word       (rd_word),
    .up_word       (up_word),
    .answer_take   (answer_take),
    .answer_data   (answer_data),
    .answer_exp    (answer_exp),
    .binlat        (binlat),
    .binlat_clear  (binlat_clear)
  );

  // Symbol FIFO
  head_symfifo #(
    .LANES (LANES)
  ) u_symfifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_taken   (word_taken),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_data     (sym_data),
    .ev_sym_drop  (ev_sym_drop),
    .ev_sym_count (ev_sym_count)
  );

endmodule
