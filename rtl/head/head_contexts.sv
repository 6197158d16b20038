// Packet context store
// Every context is written by three agents at different times. The association engine opens it and adds copies, the
// weight fetcher fills the weights and makes it active, and its own lane counts symbols and marks the last one. A
// context whose last symbol has been written stays out of use until the end of that window, when it becomes free.
// The opening fields and each copy's weights load once per packet, so they sit behind clock gates.
module head_contexts
#(
  parameter int LANES = 2,
  parameter int CONTEXTS = 15 * LANES,
  parameter int CTX_W = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              window_end,

  // Association engine
  input  logic                              open_valid,
  input  logic [CTX_W-1:0]                  open_ctx,
  input  logic                              open_channel,
  input  logic [6:0]                        open_ref_bin,
  input  logic [6:0]                        open_window,
  input  logic                              join_valid,
  input  logic [CTX_W-1:0]                  join_ctx,
  input  logic [1:0]                        copy_partition,
  input  logic [2:0]                        copy_stream,

  // Weight fetcher
  input  logic                              weight_valid,
  input  logic [CTX_W-1:0]                  weight_ctx,
  input  logic [1:0]                        weight_copy,
  input  logic [35:0]                       weight_data,
  input  logic                              weight_side,
  input  logic                              weight_last,

  // Lanes
  input  logic [LANES-1:0]                  update_valid,
  input  logic [LANES-1:0][CTX_W-1:0]       update_ctx,
  input  logic [LANES-1:0][7:0]             update_symbol,
  input  logic [LANES-1:0]                  update_last,

  // Contents
  output logic [CONTEXTS-1:0][1:0]          state,
  output logic [CONTEXTS-1:0][1:0]          count,
  output logic [CONTEXTS-1:0]               channel,
  output logic [CONTEXTS-1:0][6:0]          ref_bin,
  output logic [CONTEXTS-1:0][6:0]          window,
  output logic [CONTEXTS-1:0][7:0]          symbol,
  output logic [CONTEXTS-1:0]               side,
  output logic [CONTEXTS-1:0][3:0][1:0]     partition,
  output logic [CONTEXTS-1:0][3:0][2:0]     stream,
  output logic [CONTEXTS-1:0][3:0][35:0]    weight
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  for (genvar x = 0; x < CONTEXTS; x++) begin : g_context
    localparam int LANE = x % LANES;

    logic opening;
    logic joining;
    logic weighing;
    logic updating;

    assign opening = open_valid && open_ctx == CTX_W'(x);
    assign joining = join_valid && join_ctx == CTX_W'(x);
    assign weighing = weight_valid && weight_ctx == CTX_W'(x);
    assign updating = update_valid[LANE] && update_ctx[LANE] == CTX_W'(x);

    // State, copy count and symbol number
    logic [1:0] state_q;
    logic [1:0] count_q;
    logic [7:0] symbol_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= FREE;
        count_q <= 2'd0;
        symbol_q <= 8'd0;
      end else begin
        assert (!(opening && joining));
        assert (!(opening && state_q != FREE));
        if (opening) begin
          state_q <= COLLECT;
          count_q <= 2'd0;
          symbol_q <= 8'd0;
        end else if (joining) begin
          count_q <= count_q + 2'd1;
        end else if (weighing && weight_last) begin
          state_q <= ACTIVE;
        end else if (updating) begin
          symbol_q <= update_symbol[LANE];
          if (update_last[LANE]) begin
            state_q <= DONE;
          end
        end else if (window_end && state_q == DONE) begin
          state_q <= FREE;
        end
      end
    end

    assign state[x] = state_q;
    assign count[x] = count_q;
    assign symbol[x] = symbol_q;

    // Copy sources
    for (genvar n = 0; n < 4; n++) begin : g_copy
      logic       taking;
      logic [1:0] partition_q;
      logic [2:0] stream_q;

      if (n == 0) begin : g_first
        assign taking = opening;
      end else begin : g_later
        assign taking = joining && count_q == 2'(n - 1);
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partition_q <= 2'd0;
          stream_q <= 3'd0;
        end else if (taking) begin
          partition_q <= copy_partition;
          stream_q <= copy_stream;
        end
      end

      assign partition[x][n] = partition_q;
      assign stream[x][n] = stream_q;

      // Weight, neighbour weight and exponent, loaded once per packet
      logic        weight_clk;
      logic [35:0] weight_q;

      clock_gate u_weight_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (weighing && weight_copy == 2'(n)),
        .test_enable (test_mode),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
          weight_q <= 36'd0;
        end else begin
          weight_q <= weight_data;
        end
      end

      assign weight[x][n] = weight_q;

      // The side is decided with copy 0, so it shares that copy's gate
      if (n == 0) begin : g_side
        logic side_q;

        always_ff @(posedge weight_clk or negedge rst_n) begin
          if (!rst_n) begin
            side_q <= 1'b0;
          end else begin
            side_q <= weight_side;
          end
        end

        assign side[x] = side_q;
      end
    end

    // Opening fields
    logic       open_clk;
    logic       channel_q;
    logic [6:0] ref_bin_q;
    logic [6:0] window_q;

    clock_gate u_open_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (opening),
      .test_enable (test_mode),
      .gated_clk   (open_clk)
    );

    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_q <= 1'b0;
        ref_bin_q <= 7'd0;
        window_q <= 7'd0;
      end else begin
        channel_q <= open_channel;
        ref_bin_q <= open_ref_bin;
        window_q <= open_window;
      end
    end

    assign channel[x] = channel_q;
    assign ref_bin[x] = ref_bin_q;
    assign window[x] = window_q;
  end

endmodule
