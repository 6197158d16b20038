// Wheatear-MBG top level: head logic and the row of four beam_quad partitions.
// Element beats are calibrated, assembled into snapshots and turned into 16 beams per
// channel, which leave through the down stations to the partitions. Bin words and
// records come back through the up stations to the combiner, and the register file
// sits behind a register port that crosses from cfg_clk.
module wheatear_mbg
  import wheatear_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,

  // Element port
  input  logic        elem_valid,
  output logic        elem_ready,
  input  logic        elem_first,
  input  logic [95:0] elem_data,

  // Symbol port
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // Head chains are stitched after placement, so scan_in[7:4] has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_rst_cfg_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_n)
  );

  // The cfg_clk side's own view of the core reset, which clears reg_ack synchronously
  reset_sync u_core_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_cfg_n)
  );

  // Up stations
  logic [4*UP_W-1:0] quad_up;
  logic [4*UP_W-1:0] up_word;
  logic [3:0]        quad_ready;

  head_up_station u_up_station (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .up_in      (quad_up),
    .up_word    (up_word),
    .quad_ready (quad_ready)
  );

  // Time base
  logic        run;
  logic [12:0] window_cycle;
  logic [7:0]  window;

  head_timebase u_timebase (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .quad_ready   (quad_ready),
    .run          (run),
    .window_cycle (window_cycle),
    .window       (window),
    .elem_ready   (elem_ready)
  );

  // Element receiver and calibration
  logic              coef_busy;
  logic [4:0]        coef_index;
  logic [31:0]       coef;
  logic [31:0][23:0] snapshot;
  logic              snapshot_zero;
  logic              ev_snap_zero;

  head_elem_rx u_elem_rx (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .run             (run),
    .slot_cycle      (window_cycle[5:0]),
    .elem_ready      (elem_ready),
    .elem_valid      (elem_valid),
    .elem_first      (elem_first),
    .elem_data       (elem_data),
    .coef_busy       (coef_busy),
    .coef_index      (coef_index),
    .coef            (coef),
    .snapshot        (snapshot),
    .snapshot_zero   (snapshot_zero),
    .snap_zero_event (ev_snap_zero)
  );

  // Spatial DFT
  logic             beam_done;
  logic [2:0]       beam_stream;
  logic             beam_first;
  logic [3:0][15:0] beam_i;
  logic [3:0][15:0] beam_q;

  head_dft u_dft (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .run           (run),
    .window_cycle  (window_cycle),
    .snapshot      (snapshot),
    .snapshot_zero (snapshot_zero),
    .beam_done     (beam_done),
    .beam_stream   (beam_stream),
    .beam_first    (beam_first),
    .beam_i        (beam_i),
    .beam_q        (beam_q)
  );

  // Register port
  logic        req_level;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] core_rdata;

  head_regport u_regport (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .core_rst_cfg_n (core_rst_cfg_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .ack_level      (ack_level),
    .core_rdata     (core_rdata)
  );

  // Register file
  logic [7:0]      pkt_len;
  logic            cfg_valid;
  logic [3:0]      cfg_addr;
  logic [15:0]     cfg_data;
  logic            ev_pkt_formed;
  logic            ev_pkt_drop;
  logic            ev_copy_drop;
  logic            ev_table_full;
  logic            ev_sym_drop;
  logic            ev_sym_count;
  logic [3:0][2:0] binlat;
  logic [3:0]      binlat_clear;

  head_regfile u_regfile (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .quad_ready    (quad_ready),
    .req_level     (req_level),
    .hold_write    (hold_write),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_level     (ack_level),
    .core_rdata    (core_rdata),
    .coef_busy     (coef_busy),
    .coef_index    (coef_index),
    .coef          (coef),
    .pkt_len       (pkt_len),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ev_snap_zero  (ev_snap_zero),
    .ev_pkt_formed (ev_pkt_formed),
    .ev_pkt_drop   (ev_pkt_drop),
    .ev_copy_drop  (ev_copy_drop),
    .ev_table_full (ev_table_full),
    .ev_sym_drop   (ev_sym_drop),
    .ev_sym_count  (ev_sym_count),
    .binlat        (binlat),
    .binlat_clear  (binlat_clear)
  );

  // Association and combining
  logic [3:0]      rd_valid;
  logic [3:0][2:0] rd_stream;
  logic [3:0]      rd_buffer;
  logic [3:0][4:0] rd_word;
  logic [3:0]      rec_grant;

  head_combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .run           (run),
    .window        (window),
    .window_cycle  (window_cycle),
    .pkt_len       (pkt_len),
    .up_word       (up_word),
    .rd_valid      (rd_valid),
    .rd_stream     (rd_stream),
    .rd_buffer     (rd_buffer),
    .rd_word       (rd_word),
    .rec_grant     (rec_grant),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .ev_pkt_formed (ev_pkt_formed),
    .ev_pkt_drop   (ev_pkt_drop),
    .ev_copy_drop  (ev_copy_drop),
    .ev_table_full (ev_table_full),
    .ev_sym_drop   (ev_sym_drop),
    .ev_sym_count  (ev_sym_count),
    .binlat        (binlat),
    .binlat_clear  (binlat_clear)
  );

  // Down stations
  logic [4*DN_W-1:0] quad_dn;

  head_dn_station u_dn_station (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .quad_ready  (quad_ready),
    .beam_done   (beam_done),
    .beam_stream (beam_stream),
    .beam_first  (beam_first),
    .beam_i      (beam_i),
    .beam_q      (beam_q),
    .rd_valid    (rd_valid),
    .rd_stream   (rd_stream),
    .rd_buffer   (rd_buffer),
    .rd_word     (rd_word),
    .rec_grant   (rec_grant),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .dn_word     (quad_dn)
  );

  // Partition row
  // Each partition passes down slots 1 to 3 east as 0 to 2 and returns the slots from
  // its east neighbour behind its own, so slot q at u_quad0 is partition q.
  logic [3*DN_W-1:0] dn_pass0;
  logic [3*DN_W-1:0] dn_pass1;
  logic [3*DN_W-1:0] dn_pass2;
  // Nothing lies east of u_quad3, so its down pass-through and the fourth up slot of
  // each partition east of u_quad0 have no receiver.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3*DN_W-1:0] dn_pass3;
  logic [4*UP_W-1:0] up_out1;
  logic [4*UP_W-1:0] up_out2;
  logic [4*UP_W-1:0] up_out3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        scan_chain0;
  logic [3:0]        scan_chain1;
  logic [3:0]        scan_chain2;
  logic [3:0]        scan_chain3;

  beam_quad u_quad0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_chain0),
    .dn_in      (quad_dn),
    .dn_out     (dn_pass0),
    .up_in      (up_out1[3*UP_W-1:0]),
    .up_out     (quad_up)
  );

  beam_quad u_quad1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain0),
    .scan_out   (scan_chain1),
    .dn_in      ({{DN_W{1'b0}}, dn_pass0}),
    .dn_out     (dn_pass1),
    .up_in      (up_out2[3*UP_W-1:0]),
    .up_out     (up_out1)
  );

  beam_quad u_quad2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain1),
    .scan_out   (scan_chain2),
    .dn_in      ({{DN_W{1'b0}}, dn_pass1}),
    .dn_out     (dn_pass2),
    .up_in      (up_out3[3*UP_W-1:0]),
    .up_out     (up_out2)
  );

  beam_quad u_quad3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain2),
    .scan_out   (scan_chain3),
    .dn_in      ({{DN_W{1'b0}}, dn_pass2}),
    .dn_out     (dn_pass3),
    .up_in      ({3*UP_W{1'b0}}),
    .up_out     (up_out3)
  );

  // Head chains are stitched after placement
  assign scan_out = {4'd0, scan_chain3};

endmodule
