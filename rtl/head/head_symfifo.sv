// Symbol FIFO in front of the symbol port
// The single-port SRAM is shared by lane writes and port reads, with writes first. A lane holds its word until it is
// taken, lower lanes first, and a word that finds 256 words stored (the output register included) is dropped. The SRAM
// read data go straight into the sym_data register, so the port delivers at most one word every two cycles.
module head_symfifo #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lane words
  input  logic [LANES-1:0]       word_valid,
  input  logic [LANES-1:0][31:0] word_data,
  output logic [LANES-1:0]       word_taken,

  // Symbol port
  output logic                   sym_valid,
  input  logic                   sym_ready,
  output logic [31:0]            sym_data,

  // Counter events
  output logic                   ev_sym_drop,
  output logic                   ev_sym_count
);

  // Lowest waiting lane
  logic        offer_valid;
  logic [31:0] offer_data;

  always_comb begin
    word_taken = '0;
    offer_valid = 1'b0;
    offer_data = 32'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (word_valid[l]) begin
        word_taken = '0;
        word_taken[l] = 1'b1;
        offer_valid = 1'b1;
        offer_data = word_data[l];
      end
    end
  end

  // Fill levels
  logic [8:0] stored;
  logic [8:0] in_memory;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       read_pending;
  logic       full;
  logic       write_now;
  logic       read_now;
  logic       port_take;

  assign full = stored[8];
  assign write_now = offer_valid && !full;
  assign port_take = sym_valid && sym_ready;
  assign read_now = !write_now && in_memory != 9'd0 && !read_pending && (!sym_valid || sym_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 9'd0;
      in_memory <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
      ev_sym_drop <= 1'b0;
      ev_sym_count <= 1'b0;
    end else begin
      assert (stored <= 9'd256);
      stored <= stored + 9'(write_now) - 9'(port_take);
      in_memory <= in_memory + 9'(write_now) - 9'(read_now);
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_pending <= read_now;
      ev_sym_drop <= offer_valid && full;
      ev_sym_count <= write_now;
    end
  end

  // Storage
  logic [31:0] read_data;

  sram_256x32 u_fifo (
    .clk        (clk),
    .select     (write_now || read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer : read_pointer),
    .write_data (offer_data),
    .read_data  (read_data)
  );

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data <= 32'd0;
    end else begin
      if (read_pending) begin
        sym_valid <= 1'b1;
        sym_data <= read_data;
      end else if (port_take) begin
        sym_valid <= 1'b0;
      end
    end
  end

endmodule
