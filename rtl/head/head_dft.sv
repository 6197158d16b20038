// 4x4 spatial DFT, one column v and channel c per frame.
// In frame f we form column v = f/2 of channel c = f mod 2. Rows m = 0 to 3 enter one
// per cycle in frame cycles 4 to 7, each giving Y[m] = sum over n of x[4m+n] W4^(vn)
// over two stages, and each Y[m] is added into the four beam accumulators with its
// twiddle W4^(um). The beams are complete in cycle 2 of the next frame, when the down
// station takes them as stream 2v + c of partition u.
module head_dft (
  input  logic                    clk,
  input  logic                    rst_n,

  // Time base
  input  logic                    run,
  input  logic [12:0]             window_cycle,

  // Snapshot
  input  logic [31:0][23:0]       snapshot,
  input  logic                    snapshot_zero,

  // Beams, lane u for partition u
  output logic                    beam_done,
  output logic [2:0]              beam_stream,
  output logic                    beam_first,
  output logic [3:0][15:0]        beam_i,
  output logic [3:0][15:0]        beam_q
);

  // Every sum below fits its width exactly (at least four of the sixteen twiddles of
  // a beam are 1), so the adders work modulo their width and drop the carry out.

  logic       row_active;
  logic [1:0] row;
  logic       channel;
  logic [1:0] column;

  assign row_active = run && window_cycle[2];
  assign row = window_cycle[1:0];
  assign channel = window_cycle[3];
  assign column = window_cycle[5:4];

  // Row halves, a = x0 + W4^(2v) x2 and b = x1 + W4^(2v) x3, zero for a slot without
  // a snapshot
  logic               half_valid;
  logic [1:0]         half_row;
  logic [1:0]         half_column;
  logic signed [13:0] a_i;
  logic signed [13:0] a_q;
  logic signed [13:0] b_i;
  logic signed [13:0] b_q;

  logic signed [13:0] xi [4];
  logic signed [13:0] xq [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      xi[n] = snapshot_zero ? '0 : 14'(signed'(snapshot[{channel, row, 2'(n)}][11:0]));
      xq[n] = snapshot_zero ? '0 : 14'(signed'(snapshot[{channel, row, 2'(n)}][23:12]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_row <= 2'd0;
      half_column <= 2'd0;
      a_i <= '0;
      a_q <= '0;
      b_i <= '0;
      b_q <= '0;
    end else begin
      half_valid <= row_active;
      half_row <= row;
      half_column <= column;
      a_i <= column[0] ? xi[0] - xi[2] : xi[0] + xi[2];
      a_q <= column[0] ? xq[0] - xq[2] : xq[0] + xq[2];
      b_i <= column[0] ? xi[1] - xi[3] : xi[1] + xi[3];
      b_q <= column[0] ? xq[1] - xq[3] : xq[1] + xq[3];
    end
  end

  // Row sum, Y = a + W4^v b, with -j (I, Q) = (Q, -I)
  logic signed [13:0] row_i;
  logic signed [13:0] row_q;

  always_comb begin
    case (half_column)
      2'd0: begin
        row_i = a_i + b_i;
        row_q = a_q + b_q;
      end
      2'd1: begin
        row_i = a_i + b_q;
        row_q = a_q - b_i;
      end
      2'd2: begin
        row_i = a_i - b_i;
        row_q = a_q - b_q;
      end
      default: begin
        row_i = a_i - b_q;
        row_q = a_q + b_i;
      end
    endcase
  end

  logic               y_valid;
  logic [1:0]         y_row;
  logic signed [13:0] y_i;
  logic signed [13:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_row <= 2'd0;
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_valid <= half_valid;
      y_row <= half_row;
      y_i <= row_i;
      y_q <= row_q;
    end
  end

  // Beam accumulators, B[u] += W4^(um) Y[m]
  logic signed [15:0] wide_i;
  logic signed [15:0] wide_q;

  assign wide_i = 16'(y_i);
  assign wide_q = 16'(y_q);

  for (genvar u = 0; u < 4; u++) begin : g_beam
    logic [1:0]         twiddle;
    logic signed [15:0] term_i;
    logic signed [15:0] term_q;
    logic signed [15:0] base_i;
    logic signed [15:0] base_q;

    // W4^(um) Y is a swap of Y's parts and a choice of add or subtract
    assign twiddle = 2'(u) * y_row;
    assign term_i = twiddle[0] ? wide_q : wide_i;
    assign term_q = twiddle[0] ? wide_i : wide_q;
    assign base_i = y_row == 2'd0 ? '0 : beam_i[u];
    assign base_q = y_row == 2'd0 ? '0 : beam_q[u];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beam_i[u] <= '0;
        beam_q[u] <= '0;
      end else if (y_valid) begin
        beam_i[u] <= twiddle[1] ? base_i - term_i : base_i + term_i;
        beam_q[u] <= twiddle[1] ^ twiddle[0] ? base_q - term_q : base_q + term_q;
      end
    end
  end

  // Sample tags, taken with row 0 because frame 7 completes in the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_done <= 1'b0;
      beam_stream <= 3'd0;
      beam_first <= 1'b0;
    end else begin
      beam_done <= y_valid && y_row == 2'd3;
      if (row_active && row == 2'd0) begin
        beam_stream <= window_cycle[5:3];
        beam_first <= window_cycle[12:6] == 7'd0;
      end
    end
  end

endmodule
