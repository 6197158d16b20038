// Head time base: frames of 8 cycles, slots of 64 and windows of 8192
module head_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  quad_ready,
  output logic        run,
  output logic [12:0] window_cycle,
  output logic [7:0]  window,
  output logic        elem_ready
);

  // Cycle 0 is the first cycle after the up stations show all four partitions ready
  logic        run_next;
  logic [12:0] cycle_next;

  assign run_next = run || &quad_ready;
  assign cycle_next = run ? window_cycle + 13'd1 : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      window_cycle <= 13'd0;
      window <= 8'd0;
      elem_ready <= 1'b0;
    end else begin
      run <= run_next;
      window_cycle <= cycle_next;
      if (run && window_cycle == 13'd8191) begin
        window <= window + 8'd1;
      end
      elem_ready <= run_next && cycle_next[2:0] == 3'd0;
    end
  end

endmodule
