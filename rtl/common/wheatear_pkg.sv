// Bundle layouts and sizes shared by the head and the partitions
package wheatear_pkg;

  // Down bundle, one slot, head to partition
  localparam int DN_W            = 69;
  localparam int DN_SMP_VALID    = 0;
  localparam int DN_SMP_STREAM   = 1;   // 3 bits
  localparam int DN_SMP_FIRST    = 4;
  localparam int DN_SMP_I        = 5;   // 16 bits
  localparam int DN_SMP_Q        = 21;  // 16 bits
  localparam int DN_RD_VALID     = 37;
  localparam int DN_RD_STREAM    = 38;  // 3 bits
  localparam int DN_RD_BUFFER    = 41;
  localparam int DN_RD_WORD      = 42;  // 5 bits
  localparam int DN_REC_GRANT    = 47;
  localparam int DN_CFG_VALID    = 48;
  localparam int DN_CFG_ADDR     = 49;  // 4 bits
  localparam int DN_CFG_DATA     = 53;  // 16 bits

  // Up bundle, one slot, partition to head
  localparam int UP_W            = 81;
  localparam int UP_BIN_VALID    = 0;
  localparam int UP_BIN_DATA     = 1;   // 64 bits, bin i at [16i +: 16], I low byte, Q high byte
  localparam int UP_BIN_EXP      = 65;  // 4 bits
  localparam int UP_REC_VALID    = 69;
  localparam int UP_REC_STREAM   = 70;  // 3 bits
  localparam int UP_REC_BIN      = 73;  // 7 bits
  localparam int UP_READY        = 80;

  // Slots on the partition edges
  localparam int QUADS           = 4;
  localparam int QUAD_SCAN       = 4;   // scan chains through each partition
  localparam int TOP_SCAN        = 8;   // scan chains at the top ports

  // Signal processing sizes
  localparam int STREAMS         = 8;   // per partition: 4 beams x 2 channels
  localparam int FFT_N           = 128;
  localparam int SLOT_CYCLES     = 64;  // one snapshot, one sample of every stream
  localparam int WINDOW_CYCLES   = FFT_N * SLOT_CYCLES;

  // Partition register addresses (configuration writes)
  localparam logic [3:0] QREG_PRE_LEN  = 4'd2;
  localparam logic [3:0] QREG_PEAK_MIN = 4'd3;
  localparam logic [4:0]  PRE_LEN_RESET  = 5'd8;
  localparam logic [15:0] PEAK_MIN_RESET = 16'd1024;

endpackage
