// Preamble trackers and record sender
// Every stream has four trackers that follow its peaks from window to window. When the final peaks of a stream arrive,
// the trackers are matched, continued and restarted in three pipeline stages. A tracker continues only on a peak of
// like order (level within about a factor of four), and one whose count reaches PRE_LEN marks a pending record. A grant is answered two cycles after it leaves the input
// register with the lowest pending record by stream and tracker, or with no record when none is pending.
module quad_trackers
  import wheatear_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [4:0]      pre_len,
  input  logic            final_valid,
  input  logic [7:0]      final_select,
  input  logic [3:0]      final_peak_valid,
  input  logic [3:0][6:0] final_peak_bin,
  input  logic [3:0][7:0] final_peak_mag,
  input  logic [3:0]      final_exp,
  input  logic            rec_grant,
  output logic            rec_valid,
  output logic [2:0]      rec_stream,
  output logic [6:0]      rec_bin
);

  function automatic logic [7:0] lowest_of_eight(input logic [7:0] bits);
    logic [7:0] found;
    found = 8'b0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k]) begin
        found = 8'b0;
        found[k] = 1'b1;
      end
    end
    return found;
  endfunction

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

  // Tracker state
  logic [STREAMS-1:0][3:0]      tracker_valid;
  logic [STREAMS-1:0][3:0][6:0] tracker_bin;
  logic [STREAMS-1:0][3:0][4:0] tracker_count;
  logic [STREAMS-1:0][3:0][4:0] tracker_order;
  logic [STREAMS-1:0][3:0]      pending;

  // Match stage
  logic [3:0]      current_valid;
  logic [3:0][6:0] current_bin;
  logic [3:0][4:0] current_count;
  logic [3:0][4:0] current_order;
  logic [3:0][6:0] peak_up;
  logic [3:0][6:0] peak_down;
  logic [15:0]     near;

  always_comb begin
    current_valid = 4'b0;
    current_bin = '0;
    current_count = '0;
    current_order = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (final_select[s]) begin
        current_valid = current_valid | tracker_valid[s];
        current_bin = current_bin | tracker_bin[s];
        current_count = current_count | tracker_count[s];
        current_order = current_order | tracker_order[s];
      end
    end
  end

  // Orders and neighbours
  // A peak's order is the highest set bit of its level m << e, and a tracker takes only a peak of like order, within 2.
  // The peak search has already dropped the side lobes from final_peak_valid, which the continue stage applies.
  logic [3:0][4:0] peak_order;
  logic [15:0]     like;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      peak_order[p] = {1'b0, final_exp};
      for (int k = 1; k < 8; k++) begin
        if (final_peak_mag[p][k]) begin
          peak_order[p] = {1'b0, final_exp} + 5'(k);
        end
      end
      peak_up[p] = final_peak_bin[p] + 7'd1;
      peak_down[p] = final_peak_bin[p] - 7'd1;
    end
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 4; p++) begin
        like[4*t+p] = 6'({1'b0, current_order[t]} - {1'b0, peak_order[p]} + 6'd2) <= 6'd4;
        near[4*t+p] = current_valid[t] && like[4*t+p]
                   && (current_bin[t] == final_peak_bin[p] || current_bin[t] == peak_up[p]
                       || current_bin[t] == peak_down[p]);
      end
    end
  end

  logic            match_valid;
  logic [7:0]      match_select;
  logic [3:0]      match_peak_valid;
  logic [3:0][6:0] match_peak_bin;
  logic [3:0][4:0] match_peak_order;
  logic [3:0][6:0] match_bin;
  logic [3:0][4:0] match_count;
  logic [3:0][3:0] match_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      match_select <= 8'd0;
      match_peak_valid <= 4'b0;
      match_peak_bin <= '0;
      match_peak_order <= '0;
      match_bin <= '0;
      match_count <= '0;
      match_near <= '0;
    end else begin
      match_valid <= final_valid;
      match_select <= final_select;
      match_peak_valid <= final_peak_valid;
      match_peak_bin <= final_peak_bin;
      match_peak_order <= peak_order;
      match_bin <= current_bin;
      match_count <= current_count;
      match_near <= near;
    end
  end

  // Continue stage
  // We sample PRE_LEN in this stage only, to keep a configuration write from splitting one update.
  logic [3:0]      kept;
  logic [3:0]      used;
  logic [3:0][4:0] count_up;
  logic [3:0][4:0] kept_order;
  logic [3:0]      repeat_flag;

  always_comb begin
    logic [3:0] pick;
    used = 4'b0;
    kept_order = '0;
    for (int t = 0; t < 4; t++) begin
      pick = lowest_of_four(match_near[t] & match_peak_valid & ~used);
      kept[t] = |pick;
      used = used | pick;
      for (int p = 0; p < 4; p++) begin
        if (pick[p]) begin
          kept_order[t] = match_peak_order[p];
        end
      end
      count_up[t] = match_count[t] == 5'd31 ? 5'd31 : match_count[t] + 5'd1;
      repeat_flag[t] = match_count[t] != 5'd31 && count_up[t] == pre_len;
    end
  end

  logic            continue_valid;
  logic [7:0]      continue_select;
  logic [3:0]      continue_peak_free;
  logic [3:0][6:0] continue_peak_bin;
  logic [3:0][4:0] continue_peak_order;
  logic [3:0][6:0] continue_bin;
  logic [3:0][4:0] continue_count;
  logic [3:0][4:0] continue_order;
  logic [3:0]      continue_kept;
  logic [3:0]      continue_flag;
  logic            continue_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continue_valid <= 1'b0;
      continue_select <= 8'd0;
      continue_peak_free <= 4'b0;
      continue_peak_bin <= '0;
      continue_peak_order <= '0;
      continue_bin <= '0;
      continue_count <= '0;
      continue_order <= '0;
      continue_kept <= 4'b0;
      continue_flag <= 4'b0;
      continue_single <= 1'b0;
    end else begin
      assert (!(final_valid && match_valid && |(final_select & match_select)));
      assert (!(final_valid && continue_valid && |(final_select & continue_select)));
      continue_valid <= match_valid;
      continue_select <= match_select;
      continue_peak_free <= match_peak_valid & ~used;
      continue_peak_bin <= match_peak_bin;
      continue_peak_order <= match_peak_order;
      continue_bin <= match_bin;
      continue_count <= count_up;
      continue_order <= kept_order;
      continue_kept <= kept;
      continue_flag <= kept & repeat_flag;
      continue_single <= pre_len <= 5'd1;
    end
  end

  // Start stage
  logic [3:0]      started;
  logic [3:0]      next_valid;
  logic [3:0][6:0] next_bin;
  logic [3:0][4:0] next_count;
  logic [3:0][4:0] next_order;
  logic [3:0]      flag;

  always_comb begin
    logic [3:0] free;
    logic [3:0] take;
    free = ~continue_kept;
    started = 4'b0;
    next_bin = continue_bin;
    next_order = continue_order;
    for (int p = 0; p < 4; p++) begin
      take = continue_peak_free[p] ? lowest_of_four(free) : 4'b0;
      for (int t = 0; t < 4; t++) begin
        if (take[t]) begin
          next_bin[t] = continue_peak_bin[p];
          next_order[t] = continue_peak_order[p];
        end
      end
      started = started | take;
      free = free & ~take;
    end
    for (int t = 0; t < 4; t++) begin
      next_valid[t] = continue_kept[t] || started[t];
      next_count[t] = started[t] ? 5'd1 : continue_count[t];
      flag[t] = continue_flag[t] || (started[t] && continue_single);
    end
  end

  // Tracker storage, one clock gate per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic            gated_clk;
    logic [3:0]      stored_valid;
    logic [3:0][6:0] stored_bin;
    logic [3:0][4:0] stored_count;
    logic [3:0][4:0] stored_order;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (continue_valid && continue_select[s]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 4'b0;
        stored_bin <= '0;
        stored_count <= '0;
        stored_order <= '0;
      end else begin
        stored_valid <= next_valid;
        stored_bin <= next_bin;
        stored_count <= next_count;
        stored_order <= next_order;
      end
    end

    assign tracker_valid[s] = stored_valid;
    assign tracker_bin[s] = stored_bin;
    assign tracker_count[s] = stored_count;
    assign tracker_order[s] = stored_order;
  end

  // Record choice
  // A record takes its tracker's bin when it leaves. Every record leaves within 4096 cycles of its update (one grant
  // per 128 cycles, 32 records at most), before the stream's next update a window later, so that is still the bin at
  // the time its flag rose.
  logic [7:0]      stream_pending;
  logic [7:0]      stream_pick;
  logic [3:0]      pick_pending;
  logic [3:0][6:0] pick_records;
  logic [3:0]      tracker_pick;
  logic [2:0]      pick_stream;
  logic [6:0]      pick_bin;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_pending[s] = |pending[s];
    end
    stream_pick = lowest_of_eight(stream_pending);
    pick_pending = 4'b0;
    pick_records = '0;
    pick_stream = 3'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_pick[s]) begin
        pick_pending = pick_pending | pending[s];
        pick_records = pick_records | tracker_bin[s];
        pick_stream = pick_stream | 3'(s);
      end
    end
    tracker_pick = lowest_of_four(pick_pending);
    pick_bin = 7'd0;
    for (int t = 0; t < 4; t++) begin
      if (tracker_pick[t]) begin
        pick_bin = pick_bin | pick_records[t];
      end
    end
  end

  // Pending flags
  // A new flag wins over a clear of the same record in one cycle, and the newer record waits for the next grant.
  logic                 grant_delayed;
  logic [STREAMS*4-1:0] pending_set;
  logic [STREAMS*4-1:0] pending_clear;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int t = 0; t < 4; t++) begin
        pending_set[4*s+t] = continue_valid && continue_select[s] && flag[t];
        pending_clear[4*s+t] = grant_delayed && stream_pick[s] && tracker_pick[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      assert (!(continue_valid && |(continue_select & stream_pending)));
      pending <= pending_set | (pending & ~pending_clear);
    end
  end

  // Grant answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delayed <= 1'b0;
      rec_valid <= 1'b0;
      rec_stream <= 3'd0;
      rec_bin <= 7'd0;
    end else begin
      grant_delayed <= rec_grant;
      rec_valid <= grant_delayed && |stream_pending;
      rec_stream <= pick_stream;
      rec_bin <= pick_bin;
    end
  end

endmodule
