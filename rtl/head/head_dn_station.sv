// Down stations at the head's east edge, one bundle register per partition slot.
// The combiner's requests and grants arrive combinationally and are registered here,
// which is cycle 0 of the bin read. Beam samples load once per frame into a gated
// part of the station and hold still between samples, to keep the long bus quiet.
// Every valid bit of a slot is held low while that partition's ready bit is low.
module head_dn_station
  import wheatear_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           quad_ready,

  // Beams
  input  logic                 beam_done,
  input  logic [2:0]           beam_stream,
  input  logic                 beam_first,
  input  logic [3:0][15:0]     beam_i,
  input  logic [3:0][15:0]     beam_q,

  // Bin reads and record grants
  input  logic [3:0]           rd_valid,
  input  logic [3:0][2:0]      rd_stream,
  input  logic [3:0]           rd_buffer,
  input  logic [3:0][4:0]      rd_word,
  input  logic [3:0]           rec_grant,

  // Configuration writes, sent in every slot
  input  logic                 cfg_valid,
  input  logic [3:0]           cfg_addr,
  input  logic [15:0]          cfg_data,

  output logic [4*DN_W-1:0]    dn_word
);

  // Samples
  logic                 sample_clk;
  logic [3:0]           smp_valid;
  logic [2:0]           smp_stream;
  logic                 smp_first;
  logic [3:0][15:0]     smp_i;
  logic [3:0][15:0]     smp_q;

  clock_gate u_sample_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (beam_done),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_stream <= 3'd0;
      smp_first <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_stream <= beam_stream;
      smp_first <= beam_first;
      smp_i <= beam_i;
      smp_q <= beam_q;
    end
  end

  // Requests, grants and configuration, which lie above the sample fields
  localparam int REQ_W = DN_W - DN_RD_VALID;

  logic [3:0][REQ_W-1:0] next_request;
  logic [3:0][REQ_W-1:0] request;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      next_request[q] = '0;
      next_request[q][DN_RD_VALID - DN_RD_VALID] = rd_valid[q] && quad_ready[q];
      next_request[q][DN_RD_STREAM - DN_RD_VALID +: 3] = rd_stream[q];
      next_request[q][DN_RD_BUFFER - DN_RD_VALID] = rd_buffer[q];
      next_request[q][DN_RD_WORD - DN_RD_VALID +: 5] = rd_word[q];
      next_request[q][DN_REC_GRANT - DN_RD_VALID] = rec_grant[q] && quad_ready[q];
      next_request[q][DN_CFG_VALID - DN_RD_VALID] = cfg_valid && quad_ready[q];
      next_request[q][DN_CFG_ADDR - DN_RD_VALID +: 4] = cfg_addr;
      next_request[q][DN_CFG_DATA - DN_RD_VALID +: 16] = cfg_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 4'd0;
      request <= '0;
    end else begin
      smp_valid <= {4{beam_done}} & quad_ready;
      request <= next_request;
    end
  end

  // Bundles
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      dn_word[q*DN_W + DN_SMP_VALID] = smp_valid[q];
      dn_word[q*DN_W + DN_SMP_STREAM +: 3] = smp_stream;
      dn_word[q*DN_W + DN_SMP_FIRST] = smp_first;
      dn_word[q*DN_W + DN_SMP_I +: 16] = smp_i[q];
      dn_word[q*DN_W + DN_SMP_Q +: 16] = smp_q[q];
      dn_word[q*DN_W + DN_RD_VALID +: REQ_W] = request[q];
    end
  end

endmodule
