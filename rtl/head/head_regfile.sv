// Register file and status counters, clk_core side of the register port.
// The synchronized request qualifies a capture of the held write bit, address and
// data, and the access runs from that copy. A read of CAL shares the calibration's
// coefficient multiplexer, so it waits for a cycle in which calibration is idle
// (at most four cycles). The acknowledge level rises with the read data register.
module head_regfile (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [3:0]          quad_ready,

  // Crossing from the cfg_clk side
  input  logic                req_level,
  input  logic                hold_write,
  input  logic [7:0]          hold_addr,
  input  logic [31:0]         hold_wdata,
  output logic                ack_level,
  output logic [31:0]         core_rdata,

  // Calibration coefficients
  input  logic                coef_busy,
  input  logic [4:0]          coef_index,
  output logic [31:0]         coef,

  // Settings
  output logic [7:0]          pkt_len,
  output logic                cfg_valid,
  output logic [3:0]          cfg_addr,
  output logic [15:0]         cfg_data,

  // Counter events
  input  logic                ev_snap_zero,
  input  logic                ev_pkt_formed,
  input  logic                ev_pkt_drop,
  input  logic                ev_copy_drop,
  input  logic                ev_table_full,
  input  logic                ev_sym_drop,
  input  logic                ev_sym_count,

  // Bin-read latency
  input  logic [3:0][2:0]     binlat,
  output logic [3:0]          binlat_clear
);

  import wheatear_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5745_4D42;
  localparam logic [31:0] CAL_RESET = 32'h0000_4000;
  localparam logic [7:0]  PKT_LEN_RESET = 8'd16;

  // Request crossing
  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // Access state
  logic        busy;
  logic        accept;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        is_cal;
  logic        done;
  logic        write_strobe;

  assign accept = req_sync && !busy && !ack_level && &quad_ready;
  assign is_cal = access_addr[7:5] == 3'b001;
  assign done = busy && (access_write || !is_cal || !coef_busy);
  assign write_strobe = busy && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 8'd0;
      access_data <= 32'd0;
    end else if (accept) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_data <= hold_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (done) begin
        ack_level <= 1'b1;
      end else if (!req_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Held request steady while the core can capture it
  // The core can capture the held request while it samples req_level high, holds the synchronized
  // request, runs the access or holds its acknowledge, and one edge after, since the synchronizer's
  // last sample of a falling request can resolve high. A clear by rst_cfg_n in that window fails too.
  held_request_steady: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(req_level || req_sync || busy || ack_level) || $past(req_level || req_sync || busy || ack_level, 2))
    |-> $stable({hold_write, hold_addr, hold_wdata}));

  // Settings
  logic [4:0]  pre_len;
  logic [15:0] peak_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_len <= PRE_LEN_RESET;
      peak_min <= PEAK_MIN_RESET;
      pkt_len <= PKT_LEN_RESET;
    end else if (write_strobe) begin
      case (access_addr)
        8'h02: pre_len <= access_data[4:0];
        8'h03: peak_min <= access_data[15:0];
        8'h04: pkt_len <= access_data[7:0];
        default: ;
      endcase
    end
  end

  // Configuration writes to the partitions
  // A partition register's address is the low four bits of its head address (2 and 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr <= 4'd0;
      cfg_data <= 16'd0;
    end else begin
      cfg_valid <= write_strobe && (access_addr == 8'h02 || access_addr == 8'h03);
      cfg_addr <= access_addr[3:0];
      cfg_data <= access_addr == 8'h02 ? {11'd0, access_data[4:0]} : access_data[15:0];
    end
  end

  // Calibration coefficients
  logic [31:0][31:0] cal;

  for (genvar i = 0; i < 32; i++) begin : g_cal
    logic        cal_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_strobe && is_cal && access_addr[4:0] == 5'(i)),
      .test_enable (test_mode),
      .gated_clk   (cal_clk)
    );

    always_ff @(posedge cal_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= CAL_RESET;
      end else begin
        value <= access_data;
      end
    end

    assign cal[i] = value;
  end

  assign coef = cal[coef_busy ? coef_index : access_addr[4:0]];

  // Status counters, 0x10 to 0x16
  logic [6:0]        events;
  logic [6:0][15:0]  counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= 7'd0;
    end else begin
      events <= {ev_sym_count, ev_sym_drop, ev_table_full, ev_copy_drop, ev_pkt_drop, ev_pkt_formed,
                 ev_snap_zero};
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic clear;

    assign clear = write_strobe && access_addr == 8'h10 + 8'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 16'd0;
      end else if (clear) begin
        counter[i] <= 16'd0;
      end else if (events[i] && counter[i] != 16'hffff) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // BINLAT clear pulses, 0x18 to 0x1B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binlat_clear <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        binlat_clear[q] <= write_strobe && access_addr == 8'h18 + 8'(q);
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_cal) begin
      read_value = coef;
    end else begin
      case (access_addr)
        8'h00: read_value = ID_VALUE;
        8'h02: read_value = {27'd0, pre_len};
        8'h03: read_value = {16'd0, peak_min};
        8'h04: read_value = {24'd0, pkt_len};
        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: read_value = {16'd0, counter[access_addr[2:0]]};
        8'h18, 8'h19, 8'h1a, 8'h1b: read_value = {29'd0, binlat[access_addr[1:0]]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // The read data register has no reset: an acknowledge already on its way across a
  // core reset must still carry the data of the access that it acknowledges.
  always_ff @(posedge clk) begin
    if (done && !access_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
