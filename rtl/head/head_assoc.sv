// Association engine with the table SRAM
// A record reads the four places of each neighbouring beam (rows and columns wrap modulo 4) and then the four places of
// its own beam. The first entry of the window within one bin whose context still collects decides the copy, and the
// first own place that is empty or of another window takes the new entry. Dropped records leave the table alone. The
// table is cleared after reset and again in the first 128 cycles of every window, because an entry left from 256
// windows earlier would otherwise carry the same 8-bit window.
module head_assoc
#(
  parameter int LANES = 2,
  parameter int CONTEXTS = 15 * LANES,
  parameter int CTX_W = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run,
  input  logic [7:0]                   window,
  input  logic [12:0]                  window_cycle,

  // Records from the up stations
  input  logic [3:0]                   rec_valid,
  input  logic [3:0][2:0]              rec_stream,
  input  logic [3:0][6:0]              rec_bin,

  // Context state
  input  logic [CONTEXTS-1:0][1:0]     state,
  input  logic [CONTEXTS-1:0][1:0]     count,

  // Context writes
  output logic                         open_valid,
  output logic [CTX_W-1:0]             open_ctx,
  output logic                         open_channel,
  output logic [6:0]                   open_ref_bin,
  output logic [6:0]                   open_window,
  output logic                         join_valid,
  output logic [CTX_W-1:0]             join_ctx,
  output logic [1:0]                   copy_partition,
  output logic [2:0]                   copy_stream,

  // Counter events
  output logic                         ev_pkt_formed,
  output logic                         ev_pkt_drop,
  output logic                         ev_copy_drop,
  output logic                         ev_table_full
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] COLLECT = 2'd1;
  localparam int LAST_READ = 19;

  // Table clear
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (run && window_cycle == 13'd0) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // Arriving record
  logic       arrival;
  logic [1:0] arrival_partition;

  always_comb begin
    arrival = 1'b0;
    arrival_partition = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (rec_valid[q]) begin
        arrival = 1'b1;
        arrival_partition = 2'(q);
      end
    end
  end

  logic       busy;
  logic       reading;
  logic [4:0] read_index;
  logic [1:0] record_partition;
  logic [2:0] record_stream;
  logic [6:0] record_bin;
  logic [7:0] record_window;
  logic       deciding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_index <= 5'd0;
      record_partition <= 2'd0;
      record_stream <= 3'd0;
      record_bin <= 7'd0;
      record_window <= 8'd0;
    end else begin
      assert (!(arrival && busy));
      if (arrival && !busy) begin
        busy <= 1'b1;
        reading <= 1'b1;
        read_index <= 5'd0;
        record_partition <= arrival_partition;
        record_stream <= rec_stream[arrival_partition];
        record_bin <= rec_bin[arrival_partition];
        record_window <= window - 8'd2;
      end else begin
        if (reading) begin
          read_index <= read_index + 5'd1;
          if (read_index == 5'(LAST_READ)) begin
            reading <= 1'b0;
          end
        end
        if (deciding) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Read address: neighbours (u-1, v), (u+1, v), (u, v-1), (u, v+1), then the own beam
  logic [1:0] beam_u;
  logic [1:0] beam_v;
  logic [7:0] read_address;

  always_comb begin
    beam_u = record_partition;
    beam_v = record_stream[2:1];
    case (read_index[4:2])
      3'd0: beam_u = record_partition - 2'd1;
      3'd1: beam_u = record_partition + 2'd1;
      3'd2: beam_v = record_stream[2:1] - 2'd1;
      3'd3: beam_v = record_stream[2:1] + 2'd1;
      default: ;
    endcase
    read_address = {1'b0, record_stream[0], beam_u, beam_v, read_index[1:0]};
  end

  // Table port
  logic             write_pending;
  logic [7:0]       write_address;
  logic [31:0]      write_entry;
  logic             table_select;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_write_data;
  // Entries use 22 of the 32 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    table_select = clearing || write_pending || reading;
    table_write = clearing || write_pending;
    if (clearing) begin
      table_address = {1'b0, clear_address};
      table_write_data = 32'd0;
    end else if (write_pending) begin
      table_address = write_address;
      table_write_data = write_entry;
    end else begin
      table_address = read_address;
      table_write_data = 32'd0;
    end
  end

  sram_256x32 u_table (
    .clk        (clk),
    .select     (table_select),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // Read data register beside the SRAM
  logic             read_out_valid;
  logic [4:0]       read_out_index;
  logic             entry_loaded;
  logic [4:0]       entry_index;
  logic             entry_valid;
  logic [6:0]       entry_bin;
  logic [7:0]       entry_window;
  logic [CTX_W-1:0] entry_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_out_valid <= 1'b0;
      read_out_index <= 5'd0;
      entry_loaded <= 1'b0;
      entry_index <= 5'd0;
      entry_valid <= 1'b0;
      entry_bin <= 7'd0;
      entry_window <= 8'd0;
      entry_ctx <= '0;
    end else begin
      assert (!(reading && (clearing || write_pending)));
      read_out_valid <= reading && !clearing && !write_pending;
      read_out_index <= read_index;
      entry_loaded <= read_out_valid;
      entry_index <= read_out_index;
      if (read_out_valid) begin
        entry_valid <= table_read_data[31];
        entry_bin <= table_read_data[6:0];
        entry_window <= table_read_data[14:7];
        entry_ctx <= table_read_data[15 +: CTX_W];
      end
    end
  end

  // Entry check
  logic [6:0]       bin_distance;

  assign bin_distance = entry_bin - record_bin;

  logic             checked_valid;
  logic [4:0]       checked_index;
  logic             checked_near;
  logic             checked_empty;
  logic [CTX_W-1:0] checked_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_index <= 5'd0;
      checked_near <= 1'b0;
      checked_empty <= 1'b0;
      checked_ctx <= '0;
    end else begin
      checked_valid <= entry_loaded;
      checked_index <= entry_index;
      checked_near <= entry_valid && entry_window == record_window
                   && (bin_distance == 7'd0 || bin_distance == 7'd1 || bin_distance == 7'd127);
      checked_empty <= !entry_valid || entry_window != record_window;
      checked_ctx <= entry_ctx;
    end
  end

  // Context of the entry
  logic [1:0] entry_state;
  logic [1:0] entry_count;
  logic       collecting;

  always_comb begin
    entry_state = FREE;
    entry_count = 2'd0;
    for (int x = 0; x < CONTEXTS; x++) begin
      if (checked_ctx == CTX_W'(x)) begin
        entry_state = state[x];
        entry_count = count[x];
      end
    end
  end

  assign collecting = checked_near && entry_state == COLLECT;

  // First match, any full match and first own place
  logic             found;
  logic [CTX_W-1:0] found_ctx;
  logic             full_seen;
  logic             place_found;
  logic [1:0]       place;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_ctx <= '0;
      full_seen <= 1'b0;
      place_found <= 1'b0;
      place <= 2'd0;
      deciding <= 1'b0;
    end else begin
      deciding <= checked_valid && checked_index == 5'(LAST_READ);
      if (arrival && !busy) begin
        found <= 1'b0;
        full_seen <= 1'b0;
        place_found <= 1'b0;
      end else if (checked_valid) begin
        if (collecting && entry_count != 2'd3 && !found) begin
          found <= 1'b1;
          found_ctx <= checked_ctx;
        end
        if (collecting && entry_count == 2'd3) begin
          full_seen <= 1'b1;
        end
        if (checked_index[4] && checked_empty && !place_found) begin
          place_found <= 1'b1;
          place <= checked_index[1:0];
        end
      end
    end
  end

  // Lowest free context
  logic             any_free;
  logic [CTX_W-1:0] free_ctx;

  always_comb begin
    any_free = 1'b0;
    free_ctx = '0;
    for (int x = CONTEXTS - 1; x >= 0; x--) begin
      if (state[x] == FREE) begin
        any_free = 1'b1;
        free_ctx = CTX_W'(x);
      end
    end
  end

  // Decision, and only a record that joined or opened a context is entered in the table
  logic             opens;
  logic             kept;
  logic [CTX_W-1:0] kept_ctx;

  assign opens = !found && !full_seen && any_free;
  assign kept = found || opens;
  assign kept_ctx = found ? found_ctx : free_ctx;

  // Entry: valid in bit 31, context from bit 15, window in 14:7, bin in 6:0
  logic [31:0] new_entry;

  always_comb begin
    new_entry = 32'd0;
    new_entry[31] = 1'b1;
    new_entry[15 +: CTX_W] = kept_ctx;
    new_entry[14:7] = record_window;
    new_entry[6:0] = record_bin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_ctx <= '0;
      open_channel <= 1'b0;
      open_ref_bin <= 7'd0;
      open_window <= 7'd0;
      join_valid <= 1'b0;
      join_ctx <= '0;
      copy_partition <= 2'd0;
      copy_stream <= 3'd0;
      write_pending <= 1'b0;
      write_address <= 8'd0;
      write_entry <= 32'd0;
      ev_pkt_formed <= 1'b0;
      ev_pkt_drop <= 1'b0;
      ev_copy_drop <= 1'b0;
      ev_table_full <= 1'b0;
    end else begin
      open_valid <= deciding && opens;
      open_ctx <= free_ctx;
      open_channel <= record_stream[0];
      open_ref_bin <= record_bin;
      open_window <= record_window[6:0];
      join_valid <= deciding && found;
      join_ctx <= found_ctx;
      copy_partition <= record_partition;
      copy_stream <= record_stream;
      write_pending <= deciding && kept && place_found;
      write_address <= {1'b0, record_stream[0], record_partition, record_stream[2:1], place};
      write_entry <= new_entry;
      ev_pkt_formed <= deciding && opens;
      ev_pkt_drop <= deciding && !found && !full_seen && !any_free;
      ev_copy_drop <= deciding && !found && full_seen;
      ev_table_full <= deciding && kept && !place_found;
    end
  end

endmodule
