// Peak search over the bin stream
// Every stream keeps up to four separate peaks per window. A bin above the threshold competes first with a kept peak
// within one bin of it, then takes an empty entry, and otherwise displaces the smallest peak. The entries of one stream
// are updated by a single-cycle read-modify-write, which lets bins of one stream arrive in consecutive cycles. With the
// last bin of a window the final peaks go to the trackers, with their magnitudes and the window's exponent, and the
// entries of that stream are emptied.
module quad_peaks
  import wheatear_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [15:0]     peak_min,
  input  logic            bin_valid,
  input  logic [2:0]      bin_stream,
  input  logic [6:0]      bin_index,
  input  logic [7:0]      bin_i,
  input  logic [7:0]      bin_q,
  input  logic [3:0]      bin_exp,
  input  logic            bin_last,
  output logic            final_valid,
  output logic [7:0]      final_select,
  output logic [3:0]      final_peak_valid,
  output logic [3:0][6:0] final_peak_bin,
  output logic [3:0][7:0] final_peak_mag,
  output logic [3:0]      final_exp
);

  function automatic logic [3:0] lowest_of_four(input logic [3:0] bits);
    logic [3:0] found;
    found = 4'b0;
    for (int k = 3; k >= 0; k--) begin
      if (bits[k]) begin
        found = 4'b0;
        found[k] = 1'b1;
      end
    end
    return found;
  endfunction

  // Magnitude
  logic [6:0] abs_i;
  logic [6:0] abs_q;
  logic [6:0] larger;
  logic [5:0] smaller_half;

  assign abs_i = bin_i[7] ? ~bin_i[6:0] + 7'd1 : bin_i[6:0];
  assign abs_q = bin_q[7] ? ~bin_q[6:0] + 7'd1 : bin_q[6:0];
  assign larger = abs_i > abs_q ? abs_i : abs_q;
  assign smaller_half = abs_i > abs_q ? abs_q[6:1] : abs_i[6:1];

  logic       measured_valid;
  logic [2:0] measured_stream;
  logic [6:0] measured_bin;
  logic [7:0] measured_mag;
  logic [3:0] measured_exp;
  logic       measured_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_valid <= 1'b0;
      measured_stream <= 3'd0;
      measured_bin <= 7'd0;
      measured_mag <= 8'd0;
      measured_exp <= 4'd0;
      measured_last <= 1'b0;
    end else begin
      assert (!(bin_valid && (bin_i == 8'h80 || bin_q == 8'h80)));
      measured_valid <= bin_valid;
      measured_stream <= bin_stream;
      measured_bin <= bin_index;
      measured_mag <= {1'b0, larger} + {2'b0, smaller_half};
      measured_exp <= bin_exp;
      measured_last <= bin_last;
    end
  end

  // Threshold and neighbour bins
  logic [22:0] level;

  assign level = {15'd0, measured_mag} << measured_exp;

  logic       candidate_valid;
  logic [7:0] candidate_select;
  logic [6:0] candidate_bin;
  logic [6:0] candidate_bin_up;
  logic [6:0] candidate_bin_down;
  logic [7:0] candidate_mag;
  logic [3:0] candidate_exp;
  logic       candidate_pass;
  logic       candidate_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_select <= 8'd0;
      candidate_bin <= 7'd0;
      candidate_bin_up <= 7'd0;
      candidate_bin_down <= 7'd0;
      candidate_mag <= 8'd0;
      candidate_exp <= 4'd0;
      candidate_pass <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= measured_valid;
      candidate_select <= 8'd1 << measured_stream;
      candidate_bin <= measured_bin;
      candidate_bin_up <= measured_bin + 7'd1;
      candidate_bin_down <= measured_bin - 7'd1;
      candidate_mag <= measured_mag;
      candidate_exp <= measured_exp;
      candidate_pass <= level >= {7'd0, peak_min};
      candidate_last <= measured_last;
    end
  end

  // Current entries of the candidate's stream
  // The stream is carried one-hot from here on, because it selects and enables 64 flops per stream.
  logic [STREAMS-1:0][3:0]      peak_valid;
  logic [STREAMS-1:0][3:0][6:0] peak_bin;
  logic [STREAMS-1:0][3:0][7:0] peak_mag;
  logic [3:0]                   entry_valid;
  logic [3:0][6:0]              entry_bin;
  logic [3:0][7:0]              entry_mag;

  always_comb begin
    entry_valid = 4'b0;
    entry_bin = '0;
    entry_mag = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (candidate_select[s]) begin
        entry_valid = entry_valid | peak_valid[s];
        entry_bin = entry_bin | peak_bin[s];
        entry_mag = entry_mag | peak_mag[s];
      end
    end
  end

  // Rule inputs
  logic [3:0] near;
  logic [3:0] beaten;
  logic [3:0] smallest;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      near[k] = entry_valid[k]
              && (entry_bin[k] == candidate_bin || entry_bin[k] == candidate_bin_up
                  || entry_bin[k] == candidate_bin_down);
      beaten[k] = candidate_mag > entry_mag[k];
      smallest[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k && entry_mag[k] >= entry_mag[j]) begin
          smallest[k] = 1'b0;
        end
        if (j > k && entry_mag[k] > entry_mag[j]) begin
          smallest[k] = 1'b0;
        end
      end
    end
  end

  // Rule order: neighbour, empty entry, smallest entry
  logic [3:0] target;
  logic       replace;
  logic [3:0] write;

  always_comb begin
    if (|near) begin
      target = lowest_of_four(near);
      replace = |(target & beaten);
    end else if (!(&entry_valid)) begin
      target = lowest_of_four(~entry_valid);
      replace = 1'b1;
    end else begin
      target = smallest;
      replace = |(target & beaten);
    end
    write = candidate_pass && replace ? target : 4'b0;
  end

  logic [3:0]      next_valid;
  logic [3:0][6:0] next_bin;
  logic [3:0][7:0] next_mag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_valid[k] = entry_valid[k] || write[k];
      next_bin[k] = write[k] ? candidate_bin : entry_bin[k];
      next_mag[k] = write[k] ? candidate_mag : entry_mag[k];
    end
  end

  // Entries, one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic            gated_clk;
    logic [3:0]      stored_valid;
    logic [3:0][6:0] stored_bin;
    logic [3:0][7:0] stored_mag;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (candidate_valid && candidate_select[s]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 4'b0;
        stored_bin <= '0;
        stored_mag <= '0;
      end else begin
        stored_valid <= candidate_last ? 4'b0 : next_valid;
        stored_bin <= next_bin;
        stored_mag <= next_mag;
      end
    end

    assign peak_valid[s] = stored_valid;
    assign peak_bin[s] = stored_bin;
    assign peak_mag[s] = stored_mag;
  end

  // Hand-off of a finished window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_select <= 8'd0;
      final_peak_valid <= 4'b0;
      final_peak_bin <= '0;
      final_peak_mag <= '0;
      final_exp <= 4'd0;
    end else begin
      final_valid <= candidate_valid && candidate_last;
      final_select <= candidate_select;
      final_peak_valid <= next_valid;
      final_peak_bin <= next_bin;
      final_peak_mag <= next_mag;
      final_exp <= candidate_exp;
    end
  end

endmodule
