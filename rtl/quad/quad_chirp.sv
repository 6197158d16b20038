// Downchirp of the partition: slot counter, phase accumulator and quarter-wave lookup.
// The slot state advances after the stream 7 sample, so the index and phase handed to a
// sample are the same for all eight streams of a slot. A first sample forces index and
// phase to zero, which also restarts the accumulator. The lookup takes the registered
// phase of the sample being dechirped and gives cosine and sine one cycle later.
module quad_chirp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_accept,
  input  logic               sample_first,
  input  logic [2:0]         sample_stream,
  output logic [6:0]         sample_index,
  output logic [7:0]         sample_phase,
  output logic               sample_window,
  input  logic [7:0]         phase,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [6:0] slot_index;
  logic [7:0] slot_phase;
  logic       slot_window;

  // Values for the sample now at the input
  assign sample_index = sample_first ? 7'd0 : slot_index;
  assign sample_phase = sample_first ? 8'd0 : slot_phase;
  assign sample_window = (sample_first && slot_index != 7'd0) ? !slot_window : slot_window;

  // Slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index <= 7'd0;
      slot_phase <= 8'd0;
      slot_window <= 1'b0;
    end else if (sample_accept) begin
      if (sample_stream == 3'd7) begin
        slot_index <= sample_index + 7'd1;
        slot_phase <= sample_phase + {sample_index, 1'b1};
        slot_window <= (sample_index == 7'd127) ? !sample_window : sample_window;
      end else begin
        slot_index <= sample_index;
        slot_phase <= sample_phase;
        slot_window <= sample_window;
      end
    end
  end

  // Quadrant folding, cosine taken as the sine a quarter turn ahead
  logic [7:0] cosine_phase;
  logic [6:0] sine_index;
  logic [6:0] cosine_index;
  logic [15:0] sine_entry;
  logic [15:0] cosine_entry;

  assign cosine_phase = phase + 8'd64;
  assign sine_index = phase[6] ? 7'd64 - {1'b0, phase[5:0]} : {1'b0, phase[5:0]};
  assign cosine_index = cosine_phase[6] ? 7'd64 - {1'b0, cosine_phase[5:0]} : {1'b0, cosine_phase[5:0]};

  quad_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_entry)
  );

  quad_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_entry)
  );

  // Table and sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= 16'sd0;
      cosine <= 16'sd0;
    end else begin
      sine <= phase[7] ? -signed'(sine_entry) : signed'(sine_entry);
      cosine <= cosine_phase[7] ? -signed'(cosine_entry) : signed'(cosine_entry);
    end
  end

endmodule
