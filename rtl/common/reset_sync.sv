// Reset synchronizer, asynchronous assert and two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // Scan must control the reset directly, so test mode bypasses the flops
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
