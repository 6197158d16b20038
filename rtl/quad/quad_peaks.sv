// Peak search over the bin stream
// A bin becomes a peak only when it is a local maximum of its window's magnitudes, so the falling side lobes of a tone
// never take a place. The FFT gives a window's even bins first, so we judge every bin while the odd ones arrive, with
// the neighbours that the bin buffer reads back: bin 4k + 1 alone, and bin 4k + 3 together with bins 4k + 2 and 4k + 4.
// The stream's four entries are copied into a working set before the judged bins enter it. After the window's last
// bin the working set holds the final peaks, and one cycle later the side lobes among them are dropped.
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
  input  logic [7:0]      near_i,
  input  logic [7:0]      near_q,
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

  function automatic logic [7:0] magnitude(input logic [7:0] part_i, input logic [7:0] part_q);
    logic [6:0] abs_i;
    logic [6:0] abs_q;
    abs_i = part_i[7] ? ~part_i[6:0] + 7'd1 : part_i[6:0];
    abs_q = part_q[7] ? ~part_q[6:0] + 7'd1 : part_q[6:0];
    if (abs_i > abs_q) begin
      return {1'b0, abs_i} + {2'b0, abs_q[6:1]};
    end
    return {1'b0, abs_q} + {2'b0, abs_i[6:1]};
  endfunction

  // Odd bin
  // The bin stream holds each bin for 8 cycles, which covers every step below, so only its magnitude is registered.
  logic       odd_valid;
  logic [7:0] odd_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_valid <= 1'b0;
      odd_mag <= 8'd0;
    end else begin
      assert (!(bin_valid && (bin_i == 8'h80 || bin_q == 8'h80)));
      odd_valid <= bin_valid && bin_index[0];
      odd_mag <= magnitude(bin_i, bin_q);
    end
  end

  // Threshold in steps of m
  // A level m << e reaches PEAK_MIN exactly when m reaches PEAK_MIN / 2^e rounded up.
  logic [16:0] rounded_min;
  logic [16:0] scaled_min;
  logic [8:0]  threshold;

  assign rounded_min = {1'b0, peak_min} + ((17'd1 << bin_exp) - 17'd1);
  assign scaled_min = rounded_min >> bin_exp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 9'd0;
    end else begin
      threshold <= |scaled_min[16:8] ? 9'h100 : {1'b0, scaled_min[7:0]};
    end
  end

  // Steps after an odd bin, counted from its bin_valid
  logic [6:2] step;
  logic       write_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      write_back <= 1'b0;
    end else begin
      step <= {step[5:2], odd_valid};
      write_back <= step[6];
    end
  end

  // Neighbour magnitudes
  // The bin buffer returns bins o - 2, o - 1, o + 1 and o + 2 of odd bin o in the cycle of bin_valid and 2, 4 and 5
  // cycles after it. A free-running shift register keeps them long enough for each judgement.
  logic [2:0][7:0] near_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_mag <= '0;
    end else begin
      near_mag <= {near_mag[1:0], magnitude(near_i, near_q)};
    end
  end

  // Judgement
  // Bin o - 1 is judged in step 3, o in step 5 and o + 1 in step 6, each from its own and both neighbour magnitudes.
  // Of two equal neighbours above their surroundings only the lower bin is a peak.
  logic [7:0] left_mag;
  logic [7:0] centre_mag;
  logic [7:0] right_mag;
  logic [6:0] centre_bin;
  logic       judged;

  always_comb begin
    left_mag = near_mag[2];
    centre_mag = near_mag[0];
    right_mag = odd_mag;
    centre_bin = {bin_index[6:1], 1'b0};
    judged = step[3] && bin_index[1];
    if (step[5]) begin
      left_mag = near_mag[1];
      centre_mag = odd_mag;
      right_mag = near_mag[0];
      centre_bin = bin_index;
      judged = 1'b1;
    end else if (step[6]) begin
      left_mag = odd_mag;
      centre_mag = near_mag[1];
      right_mag = near_mag[0];
      centre_bin = {bin_index[6:1] + 6'd1, 1'b0};
      judged = bin_index[1];
    end
  end

  logic candidate;

  assign candidate = judged && centre_mag > left_mag && centre_mag >= right_mag && {1'b0, centre_mag} >= threshold;

  // Entries of each stream, one clock gate per stream
  logic [STREAMS-1:0][3:0]      peak_valid;
  logic [STREAMS-1:0][3:0][6:0] peak_bin;
  logic [STREAMS-1:0][3:0][7:0] peak_mag;
  logic [3:0]                   work_valid;
  logic [3:0][6:0]              work_bin;
  logic [3:0][7:0]              work_mag;
  logic [7:0]                   work_select;
  logic [3:0]                   work_exp;
  logic                         work_last;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic            gated_clk;
    logic [3:0]      stored_valid;
    logic [3:0][6:0] stored_bin;
    logic [3:0][7:0] stored_mag;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_back && work_select[s]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 4'b0;
        stored_bin <= '0;
        stored_mag <= '0;
      end else begin
        stored_valid <= work_valid;
        stored_bin <= work_bin;
        stored_mag <= work_mag;
      end
    end

    assign peak_valid[s] = stored_valid;
    assign peak_bin[s] = stored_bin;
    assign peak_mag[s] = stored_mag;
  end

  // Entry choice: the lowest empty entry, else the lowest smallest one when the candidate is larger
  logic       full;
  logic [3:0] smallest;
  logic [3:0] target;
  logic [3:0] write;

  always_comb begin
    full = &work_valid;
    for (int k = 0; k < 4; k++) begin
      smallest[k] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < k && work_mag[k] >= work_mag[j]) begin
          smallest[k] = 1'b0;
        end
        if (j > k && work_mag[k] > work_mag[j]) begin
          smallest[k] = 1'b0;
        end
      end
    end
    target = full ? smallest : lowest_of_four(~work_valid);
    write = 4'b0;
    for (int k = 0; k < 4; k++) begin
      if (target[k] && candidate && (!full || centre_mag > work_mag[k])) begin
        write[k] = 1'b1;
      end
    end
  end

  // Working set
  // It loads the stream's entries in step 2, or none for the window's first odd bin, takes the candidates of steps 3,
  // 5 and 6, and is written back in the next cycle, when it also holds the final peaks of a window.
  logic work_clk;

  clock_gate u_work_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (step[2] || step[3] || step[5] || step[6]),
    .test_enable (test_mode),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 4'b0;
      work_bin <= '0;
      work_mag <= '0;
      work_select <= 8'd0;
      work_exp <= 4'd0;
      work_last <= 1'b0;
    end else if (step[2]) begin
      work_valid <= bin_index == 7'd1 ? 4'b0 : peak_valid[bin_stream];
      work_bin <= peak_bin[bin_stream];
      work_mag <= peak_mag[bin_stream];
      work_select <= 8'd1 << bin_stream;
      work_exp <= bin_exp;
      work_last <= bin_last;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (write[k]) begin
          work_valid[k] <= 1'b1;
          work_bin[k] <= centre_bin;
          work_mag[k] <= centre_mag;
        end
      end
    end
  end

  // Side lobes
  // Of two peaks, the smaller goes when they are neighbours, or d bins apart and the larger is at least 2, 3, 4, 8 or
  // 16 times larger for d from 2, 3, 4, 8 or 16. Equal neighbours keep the lower-numbered entry.
  logic [3:0] side_lobe;

  always_comb begin
    logic [6:0]  difference;
    logic [6:0]  distance;
    logic        first_larger;
    logic        second_larger;
    logic [7:0]  smaller;
    logic [7:0]  larger;
    logic [9:0]  triple;
    logic [11:0] scaled;
    logic        lobe;
    side_lobe = 4'b0;
    for (int p = 0; p < 3; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        difference = work_bin[p] - work_bin[q];
        distance = difference[6] ? 7'd0 - difference : difference;
        first_larger = work_mag[p] > work_mag[q];
        second_larger = work_mag[q] > work_mag[p];
        smaller = first_larger ? work_mag[q] : work_mag[p];
        larger = first_larger ? work_mag[p] : work_mag[q];
        triple = {1'b0, smaller, 1'b0} + {2'b0, smaller};
        if (distance >= 7'd16) begin
          scaled = {smaller, 4'b0};
        end else if (distance >= 7'd8) begin
          scaled = {1'b0, smaller, 3'b0};
        end else if (distance >= 7'd4) begin
          scaled = {2'b0, smaller, 2'b0};
        end else if (distance == 7'd3) begin
          scaled = {2'b0, triple};
        end else begin
          scaled = {3'b0, smaller, 1'b0};
        end
        lobe = work_valid[p] && work_valid[q] && (distance == 7'd1 || {4'b0, larger} >= scaled);
        if (lobe && second_larger) begin
          side_lobe[p] = 1'b1;
        end
        if (lobe && (first_larger || (distance == 7'd1 && !second_larger))) begin
          side_lobe[q] = 1'b1;
        end
      end
    end
  end

  // Hand-off of a finished window
  // The judgement takes the cycle after the last candidate and ends in flops of its own, since the working set lies
  // among the entries and the trackers' match stage lies far off. The working set holds until the next odd bin's
  // step 2, two cycles after final_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_peak_valid <= 4'b0;
    end else begin
      final_valid <= write_back && work_last;
      if (write_back) begin
        final_peak_valid <= work_valid & ~side_lobe;
      end
    end
  end

  assign final_select = work_select;
  assign final_peak_bin = work_bin;
  assign final_peak_mag = work_mag;
  assign final_exp = work_exp;

endmodule
