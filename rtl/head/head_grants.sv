// Record grant schedule
module head_grants (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [12:0] window_cycle,
  input  logic [3:0]  ready,
  output logic [3:0]  rec_grant
);

  // Grants leave a flop, so we decode the cycle before
  logic [12:0] next_cycle;
  logic        in_span;
  logic [3:0]  grant_next;

  assign next_cycle = window_cycle + 13'd1;
  assign in_span = next_cycle >= 13'd256 && next_cycle < 13'd4352;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      grant_next[q] = run && in_span && next_cycle[4:0] == 5'd0 && next_cycle[6:5] == 2'(q) && ready[q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_grant <= 4'b0;
    end else begin
      rec_grant <= grant_next;
    end
  end

endmodule
