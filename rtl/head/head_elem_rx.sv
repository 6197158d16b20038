// Element receiver: beat capture, snapshot assembly and the slot resync buffer.
// Every beat that continues the snapshot in progress is calibrated into its place in
// the assembly buffer. A completed snapshot moves to the held buffer, and in cycle 3
// of the next slot the held snapshot is copied for the DFT, which reads the copy for
// the whole slot. A slot that finds nothing held gets a snapshot of zeros and is counted.
module head_elem_rx (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Time base
  input  logic              run,
  input  logic [5:0]        slot_cycle,

  // Element port
  input  logic              elem_ready,
  input  logic              elem_valid,
  input  logic              elem_first,
  input  logic [95:0]       elem_data,

  // Calibration coefficients
  output logic              coef_busy,
  output logic [4:0]        coef_index,
  input  logic [31:0]       coef,

  // Snapshot for the DFT, element 16c + e at index 16c + e
  output logic [31:0][23:0] snapshot,
  output logic              snapshot_zero,
  output logic              snap_zero_event
);

  // Beat capture
  logic        beat_clk;
  logic [95:0] beat_data;

  clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (elem_ready),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      beat_data <= elem_data;
    end
  end

  // Snapshot in progress, decided in the cycle of the beat
  logic       in_progress;
  logic [2:0] beat_index;
  logic       accept;
  logic [2:0] next_index;

  assign accept = elem_valid && elem_ready && (elem_first || in_progress);
  assign next_index = elem_first ? 3'd0 : beat_index + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_progress <= 1'b0;
      beat_index <= 3'd0;
    end else if (elem_ready) begin
      in_progress <= accept && next_index != 3'd7;
      if (accept) begin
        beat_index <= next_index;
      end
    end
  end

  // Calibration
  logic        cal_valid;
  logic [4:0]  cal_position;
  logic [23:0] cal_element;

  head_calib u_calib (
    .clk          (clk),
    .rst_n        (rst_n),
    .launch       (accept),
    .launch_beat  (next_index),
    .beat_data    (beat_data),
    .coef_busy    (coef_busy),
    .coef_index   (coef_index),
    .coef         (coef),
    .out_valid    (cal_valid),
    .out_position (cal_position),
    .out_element  (cal_element)
  );

  // Assembly buffer, one gated group per element
  logic [31:0][23:0] assembly;

  for (genvar p = 0; p < 32; p++) begin : g_assembly
    logic        element_clk;
    logic [23:0] element;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (cal_valid && cal_position == 5'(p)),
      .test_enable (test_mode),
      .gated_clk   (element_clk)
    );

    always_ff @(posedge element_clk or negedge rst_n) begin
      if (!rst_n) begin
        element <= '0;
      end else begin
        element <= cal_element;
      end
    end

    assign assembly[p] = element;
  end

  // Held snapshot
  // Position 31 is written only by beat 7, so its write marks a complete snapshot.
  logic              held_load;
  logic              held_valid;
  logic              held_clk;
  logic [31:0][23:0] held;
  logic              take;

  assign take = run && slot_cycle == 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_load <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      held_load <= cal_valid && cal_position == 5'd31;
      if (held_load) begin
        held_valid <= 1'b1;
      end else if (take) begin
        held_valid <= 1'b0;
      end
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (held_load),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= assembly;
    end
  end

  // Slot copy for the DFT
  // A held load lands in slot cycles 2, 10, ..., 58, never in cycle 3, so the take
  // never meets a load. A beat 7 taken in frame 7 is held in cycle 2 of the next slot.
  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (take && held_valid),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_zero <= 1'b1;
      snap_zero_event <= 1'b0;
    end else begin
      snap_zero_event <= take && !held_valid;
      if (take) begin
        snapshot_zero <= !held_valid;
      end
    end
  end

endmodule
