// Association crossbar and bin-read latency monitor
// Requesters take turns in the 4-cycle frame, so at most one request leaves per cycle. We keep its partition and
// requester for six cycles and hand the word that partition's up station shows then to that requester alone. The
// monitor pairs every word with bin_valid with the oldest open request to its partition and keeps the largest age.
module head_xbar
  import wheatear_pkg::*;
#(
  parameter int REQUESTERS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Requests, at most one per cycle
  input  logic [REQUESTERS-1:0]           req_valid,
  input  logic [REQUESTERS-1:0][1:0]      req_partition,
  input  logic [REQUESTERS-1:0][2:0]      req_stream,
  input  logic [REQUESTERS-1:0][4:0]      req_word,
  input  logic                            buffer,
  input  logic [3:0]                      ready,

  output logic [3:0]                      rd_valid,
  output logic [3:0][2:0]                 rd_stream,
  output logic [3:0]                      rd_buffer,
  output logic [3:0][4:0]                 rd_word,

  // Answers
  input  logic [4*UP_W-1:0]               up_word,
  output logic [REQUESTERS-1:0]           answer_take,
  output logic [63:0]                     answer_data,
  output logic [3:0]                      answer_exp,

  // Latency monitor
  output logic [3:0][2:0]                 binlat,
  input  logic [3:0]                      binlat_clear
);

  localparam int RID_W = REQUESTERS > 2 ? 2 : 1;
  localparam int LATENCY = 6;

  // Request merge
  logic                    merged_valid;
  logic [1:0]              merged_partition;
  logic [RID_W-1:0]        merged_requester;

  always_comb begin
    rd_valid = 4'b0;
    rd_stream = '0;
    rd_word = '0;
    merged_valid = 1'b0;
    merged_partition = 2'd0;
    merged_requester = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (req_valid[r]) begin
        merged_valid = 1'b1;
        merged_partition = merged_partition | req_partition[r];
        merged_requester = merged_requester | RID_W'(r);
      end
      for (int q = 0; q < 4; q++) begin
        if (req_valid[r] && req_partition[r] == 2'(q)) begin
          rd_valid[q] = ready[q];
          rd_stream[q] = rd_stream[q] | req_stream[r];
          rd_word[q] = rd_word[q] | req_word[r];
        end
      end
    end
    rd_buffer = {4{buffer}};
  end

  // Answer tags
  logic [LATENCY:1]                  tag_valid;
  logic [LATENCY:1][1:0]             tag_partition;
  logic [LATENCY:1][RID_W-1:0]       tag_requester;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_partition <= '0;
      tag_requester <= '0;
    end else begin
      assert ((req_valid & (req_valid - 1'b1)) == '0);
      tag_valid <= {tag_valid[LATENCY-1:1], merged_valid};
      tag_partition <= {tag_partition[LATENCY-1:1], merged_partition};
      tag_requester <= {tag_requester[LATENCY-1:1], merged_requester};
    end
  end

  // Word of the asked partition
  logic [UP_W-1:0] answer_slot;
  logic            answer_bin_valid;

  assign answer_slot = up_word[tag_partition[LATENCY]*UP_W +: UP_W];
  assign answer_bin_valid = answer_slot[UP_BIN_VALID];

  // A missing answer reads as zero bins
  assign answer_data = answer_bin_valid ? answer_slot[UP_BIN_DATA +: 64] : 64'd0;
  assign answer_exp = answer_bin_valid ? answer_slot[UP_BIN_EXP +: 4] : 4'd0;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      answer_take[r] = tag_valid[LATENCY] && tag_requester[LATENCY] == RID_W'(r);
    end
  end

  // Latency monitor, ages 1 to 7 per partition
  logic [3:0][7:1] open_age;
  logic [3:0][6:1] open_next;
  logic [3:0][2:0] seen;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      open_next[q] = open_age[q][6:1];
      seen[q] = 3'd0;

      // The oldest open request takes the word; one left at age 7 counts as 7 in any case
      if (open_age[q][7]) begin
        seen[q] = 3'd7;
      end else if (up_word[q*UP_W + UP_BIN_VALID]) begin
        for (int a = 1; a <= 6; a++) begin
          if (open_age[q][a]) begin
            seen[q] = 3'(a);
          end
        end
        for (int a = 1; a <= 6; a++) begin
          if (seen[q] == 3'(a)) begin
            open_next[q][a] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_age <= '0;
      binlat <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        open_age[q] <= {open_next[q], rd_valid[q]};
        if (binlat_clear[q]) begin
          binlat[q] <= 3'd0;
        end else if (seen[q] > binlat[q]) begin
          binlat[q] <= seen[q];
        end
      end
    end
  end

endmodule
