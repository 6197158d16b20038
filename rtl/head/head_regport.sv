// Register port, cfg_clk side.
// A request is captured with its write bit, address and data, which stay in these
// flops until the next request, through rst_cfg_n too, while the core reads them
// under the synchronized request. The handshake state is the pair (req_level, reg_ack):
// idle, waiting for the core, acknowledged, and waiting for the core to drop its
// acknowledge.
module head_regport (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_cfg_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        req_level,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] core_rdata
);

  logic ack_sync;
  logic core_up;
  logic start;

  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // The core reset view asserts asynchronously, so it passes a second synchronizer
  // before it clears the handshake, to keep reg_ack free of metastable edges.
  sync_2ff u_core_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_rst_cfg_n),
    .q     (core_up)
  );

  // A stale acknowledge from an aborted access must fall before the next request starts.
  // After either reset core_up stays low for two edges after the release, so ack_sync shows the
  // core's level again before start can rise.
  assign start = core_up && reg_req && !req_level && !reg_ack && !ack_sync;

  // The held request has no reset. rst_cfg_n can fall while the core captures these flops, and a
  // clear reaching each bit at its own time would hand the core a mix of two requests. They load
  // only at start, which waits until the core can no longer capture the old request.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (!core_up) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case ({req_level, reg_ack})
        2'b00: begin
          req_level <= start;
        end
        2'b10: begin
          if (ack_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= hold_write ? 32'd0 : core_rdata;
          end
        end
        2'b11: begin
          if (!reg_req) begin
            req_level <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
          end
        end
      endcase
    end
  end

endmodule
