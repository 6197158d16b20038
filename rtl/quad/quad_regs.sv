// Partition registers set by configuration writes
module quad_regs
  import wheatear_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic [4:0]  pre_len,
  output logic [15:0] peak_min
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_len <= PRE_LEN_RESET;
    end else if (cfg_valid && cfg_addr == QREG_PRE_LEN) begin
      pre_len <= cfg_data[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_min <= PEAK_MIN_RESET;
    end else if (cfg_valid && cfg_addr == QREG_PEAK_MIN) begin
      peak_min <= cfg_data;
    end
  end

endmodule
