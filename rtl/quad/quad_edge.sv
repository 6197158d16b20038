// West edge registers of the own slot and the one-slot shift of the pass-through bundles
module quad_edge
  import wheatear_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [QUADS*DN_W-1:0]     dn_in,
  output logic [(QUADS-1)*DN_W-1:0] dn_out,
  input  logic [(QUADS-1)*UP_W-1:0] up_in,
  output logic [QUADS*UP_W-1:0]     up_out,
  output logic [DN_W-1:0]           own_dn,
  input  logic                      bin_valid,
  input  logic [63:0]               bin_data,
  input  logic [3:0]                bin_exp,
  input  logic                      rec_valid,
  input  logic [2:0]                rec_stream,
  input  logic [6:0]                rec_bin
);

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_dn <= '0;
    end else begin
      own_dn <= dn_in[DN_W-1:0];
    end
  end

  // Output register
  // The ready bit loads a constant 1 and is cleared by the synchronized reset. This keeps the reset tree out of the
  // data paths.
  logic [UP_W-1:0] own_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_up <= '0;
    end else begin
      own_up[UP_BIN_VALID] <= bin_valid;
      own_up[UP_BIN_DATA +: 64] <= bin_data;
      own_up[UP_BIN_EXP +: 4] <= bin_exp;
      own_up[UP_REC_VALID] <= rec_valid;
      own_up[UP_REC_STREAM +: 3] <= rec_stream;
      own_up[UP_REC_BIN +: 7] <= rec_bin;
      own_up[UP_READY] <= 1'b1;
    end
  end

  // Pass-through slots
  assign dn_out = dn_in[QUADS*DN_W-1:DN_W];
  assign up_out = {up_in, own_up};

endmodule
