// Beam-quad detector partition
// The partition takes beam samples of its eight streams from slot 0 of the down bundle, dechirps them, transforms each
// window with the shared FFT and writes the bins into the bin buffer, which the head reads through the same bundle. The
// peak search and the trackers watch the bin stream and hold detection records until the head grants them. Every own
// bundle field is registered at the west edge, and the other slots pass through with a shift of one slot.
module beam_quad
  import wheatear_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  // Scan inputs are used only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_SCAN-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_SCAN-1:0]      scan_out,
  input  logic [QUADS*DN_W-1:0]     dn_in,
  output logic [(QUADS-1)*DN_W-1:0] dn_out,
  input  logic [(QUADS-1)*UP_W-1:0] up_in,
  output logic [QUADS*UP_W-1:0]     up_out
);

  // The scan outputs are tied low and the inputs left open, because the chains are stitched after placement.
  assign scan_out = '0;

  // Reset
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // West edge
  logic [DN_W-1:0] own_dn;
  logic            rd_data_valid;
  logic [63:0]     rd_data;
  logic [3:0]      rd_exp;
  logic            rec_valid;
  logic [2:0]      rec_stream;
  logic [6:0]      rec_bin;

  quad_edge u_edge (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .dn_in      (dn_in),
    .dn_out     (dn_out),
    .up_in      (up_in),
    .up_out     (up_out),
    .own_dn     (own_dn),
    .bin_valid  (rd_data_valid),
    .bin_data   (rd_data),
    .bin_exp    (rd_exp),
    .rec_valid  (rec_valid),
    .rec_stream (rec_stream),
    .rec_bin    (rec_bin)
  );

  // Registers
  logic [4:0]  pre_len;
  logic [15:0] peak_min;

  quad_regs u_regs (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .cfg_valid (own_dn[DN_CFG_VALID]),
    .cfg_addr  (own_dn[DN_CFG_ADDR +: 4]),
    .cfg_data  (own_dn[DN_CFG_DATA +: 16]),
    .pre_len   (pre_len),
    .peak_min  (peak_min)
  );

  // Spectrum path
  logic        dechirp_valid;
  logic [2:0]  dechirp_stream;
  logic [6:0]  dechirp_index;
  logic        dechirp_window;
  logic [15:0] dechirp_i;
  logic [15:0] dechirp_q;

  quad_dechirp u_dechirp (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .smp_valid      (own_dn[DN_SMP_VALID]),
    .smp_stream     (own_dn[DN_SMP_STREAM +: 3]),
    .smp_first      (own_dn[DN_SMP_FIRST]),
    .smp_i          (own_dn[DN_SMP_I +: 16]),
    .smp_q          (own_dn[DN_SMP_Q +: 16]),
    .dechirp_valid  (dechirp_valid),
    .dechirp_stream (dechirp_stream),
    .dechirp_index  (dechirp_index),
    .dechirp_window (dechirp_window),
    .dechirp_i      (dechirp_i),
    .dechirp_q      (dechirp_q)
  );

  logic        fft_valid;
  logic [2:0]  fft_stream;
  logic [6:0]  fft_position;
  logic        fft_window;
  logic [3:0]  fft_exp;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  quad_fft u_fft (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .dechirp_valid  (dechirp_valid),
    .dechirp_stream (dechirp_stream),
    .dechirp_index  (dechirp_index),
    .dechirp_window (dechirp_window),
    .dechirp_i      (dechirp_i),
    .dechirp_q      (dechirp_q),
    .fft_valid      (fft_valid),
    .fft_stream     (fft_stream),
    .fft_position   (fft_position),
    .fft_window     (fft_window),
    .fft_exp        (fft_exp),
    .fft_i          (fft_i),
    .fft_q          (fft_q)
  );

  logic       bin_valid;
  logic [2:0] bin_stream;
  logic [6:0] bin_index;
  logic [7:0] bin_i;
  logic [7:0] bin_q;
  logic [3:0] bin_exp;
  logic       bin_last;
  logic [7:0] near_i;
  logic [7:0] near_q;

  quad_binbuf u_binbuf (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .fft_valid     (fft_valid),
    .fft_stream    (fft_stream),
    .fft_position  (fft_position),
    .fft_window    (fft_window),
    .fft_exp       (fft_exp),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .bin_valid     (bin_valid),
    .bin_stream    (bin_stream),
    .bin_index     (bin_index),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .bin_exp       (bin_exp),
    .bin_last      (bin_last),
    .near_i        (near_i),
    .near_q        (near_q),
    .rd_valid      (own_dn[DN_RD_VALID]),
    .rd_stream     (own_dn[DN_RD_STREAM +: 3]),
    .rd_buffer     (own_dn[DN_RD_BUFFER]),
    .rd_word       (own_dn[DN_RD_WORD +: 5]),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_exp        (rd_exp)
  );

  // Detection
  logic            final_valid;
  logic [7:0]      final_select;
  logic [3:0]      final_peak_valid;
  logic [3:0][6:0] final_peak_bin;
  logic [3:0][7:0] final_peak_mag;
  logic [3:0]      final_exp;

  quad_peaks u_peaks (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .peak_min         (peak_min),
    .bin_valid        (bin_valid),
    .bin_stream       (bin_stream),
    .bin_index        (bin_index),
    .bin_i            (bin_i),
    .bin_q            (bin_q),
    .bin_exp          (bin_exp),
    .bin_last         (bin_last),
    .near_i           (near_i),
    .near_q           (near_q),
    .final_valid      (final_valid),
    .final_select     (final_select),
    .final_peak_valid (final_peak_valid),
    .final_peak_bin   (final_peak_bin),
    .final_peak_mag   (final_peak_mag),
    .final_exp        (final_exp)
  );

  quad_trackers u_trackers (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .pre_len          (pre_len),
    .final_valid      (final_valid),
    .final_select     (final_select),
    .final_peak_valid (final_peak_valid),
    .final_peak_bin   (final_peak_bin),
    .final_peak_mag   (final_peak_mag),
    .final_exp        (final_exp),
    .rec_grant        (own_dn[DN_REC_GRANT]),
    .rec_valid        (rec_valid),
    .rec_stream       (rec_stream),
    .rec_bin          (rec_bin)
  );

endmodule
