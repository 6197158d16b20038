// Self-checking top-level testbench of wheatear_mbg
`timescale 1ns/1ps
module wheatear_tb;

  localparam longint WINDOW = 8192;
  localparam int LANES = 2;
  localparam real CFG_PERIOD_NS = 50.0;
  localparam real RESET_MIN_NS = 200.0;
  localparam int STALL_CYCLES = 100000;
  localparam int FIFO_WORDS = 256;
  localparam int SYNC_STAGES = 2;

  // Register map
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] PRE_LEN = 8'h02;
  localparam logic [7:0] PEAK_MIN = 8'h03;
  localparam logic [7:0] PKT_LEN = 8'h04;
  localparam logic [7:0] SNAP_ZERO = 8'h10;
  localparam logic [7:0] SYM_DROP = 8'h15;
  localparam logic [7:0] SYM_COUNT = 8'h16;
  localparam logic [7:0] BINLAT0 = 8'h18;
  localparam logic [7:0] CAL0 = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5745_4D42;

  // Sink and controller modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int DONE = 0;

  typedef enum int {CORE_ONLY, CFG_ONLY, BOTH} reset_kind_t;

  // Clocks
  real  period_ns = 7.41;
  real  cfg_phase_ns = 13.37;
  logic clk_core = 0;
  logic cfg_clk = 0;

  // Ports
  logic        rst_core_n = 1;
  logic        rst_cfg_n = 1;
  logic        elem_valid;
  logic        elem_ready;
  logic        elem_first;
  logic [95:0] elem_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] sym_data;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  // Run state
  string       test_name = "";
  string       case_name = "";
  string       case_folder = "";
  int          errors = 0;
  longint      end_cycle = 0;
  longint      quiet_frames = 0;
  logic [43:0] register_lines [0:256];
  int          register_count = 0;
  logic [43:0] counter_lines [0:256];
  int          counter_count = 0;

  // Register model
  logic [31:0] shadow [256];
  logic [31:0] shadow_other [256];
  bit          shadow_either [256];
  int          snap_zero_base = 0;

  // Where the acknowledge fell against the reset in the sweeps
  int          acknowledged [3] = '{0, 0, 0};
  int          aborted = 0;

  wheatear_mbg dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cfg_clk    (cfg_clk),
    .rst_cfg_n  (rst_cfg_n),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_first (elem_first),
    .elem_data  (elem_data),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  element_source source (
    .clk        (clk_core),
    .reset_n    (rst_core_n),
    .elem_ready (elem_ready),
    .elem_valid (elem_valid),
    .elem_first (elem_first),
    .elem_data  (elem_data)
  );

  symbol_sink sink (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .started   (source.started),
    .cycle     (source.cycle),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_ready (sym_ready)
  );

  register_master master (
    .cfg_clk      (cfg_clk),
    .rst_cfg_n    (rst_cfg_n),
    .rst_core_n   (rst_core_n),
    .core_started (source.started),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  function automatic void fail(input string reason);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
  endfunction

  function automatic int all_errors();
    return errors + source.errors + sink.errors + master.errors;
  endfunction

  // Clocks, cfg_clk at an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
    join_none
  end

  initial begin
    cfg_phase_ns = $urandom_range(47000, 3000) / 1000.0 + 0.0137;
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Last clk_core edge, for resets placed against the core's capture
  realtime last_core_edge = 0;

  always @(posedge clk_core)
    last_core_edge = $realtime;

  // Register map facts
  function automatic logic [31:0] reset_value(input logic [7:0] address);
    if (address == ID_ADDRESS)
      return ID_VALUE;
    if (address == PRE_LEN)
      return 8;
    if (address == PEAK_MIN)
      return 1024;
    if (address == PKT_LEN)
      return 16;
    if (address >= CAL0 && address <= 8'h3f)
      return 32'h0000_4000;
    return 0;
  endfunction

  function automatic logic [31:0] write_mask(input logic [7:0] address);
    if (address == PRE_LEN)
      return 32'h1f;
    if (address == PEAK_MIN)
      return 32'hffff;
    if (address == PKT_LEN)
      return 32'hff;
    if (address >= CAL0 && address <= 8'h3f)
      return 32'hffff_ffff;
    return 0;
  endfunction

  function automatic bit is_counter(input logic [7:0] address);
    return (address >= SNAP_ZERO && address <= SYM_COUNT) || (address >= BINLAT0 && address <= 8'h1b);
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 256; i++) begin
      shadow[i] = reset_value(8'(i));
      shadow_either[i] = 0;
    end
    snap_zero_base = 0;
  endfunction

  // A core reset clears the registers and the counters
  always @(negedge rst_core_n)
    reset_shadow();

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data, input bit certain);
    logic [31:0] value;
    if (is_counter(address)) begin
      value = 0;
      if (address == SNAP_ZERO)
        snap_zero_base = source.zero_slots;
    end else begin
      value = (data & write_mask(address)) | (reset_value(address) & ~write_mask(address));
    end
    if (certain) begin
      shadow[address] = value;
      shadow_either[address] = 0;
    end else if (value != shadow[address]) begin
      shadow_other[address] = value;
      shadow_either[address] = 1;
    end
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    master.write(address, data);
    note_write(address, data, 1);
  endtask

  // Reads a register and holds it to the model. SNAP_ZERO follows the element receiver model, so it
  // must be read while the stimulus is steady.
  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    logic [31:0] wanted;
    master.read(address, data);
    wanted = address == SNAP_ZERO ? 32'(source.zero_slots - snap_zero_base) : shadow[address];
    if (shadow_either[address] && data === shadow_other[address]) begin
      shadow[address] = data;
      shadow_either[address] = 0;
    end else if (data !== wanted) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, wanted));
    end else begin
      shadow_either[address] = 0;
    end
  endtask

  // Waits
  task automatic wait_started();
    for (int i = 0; i < 2000 && !source.started; i++)
      @(posedge clk_core);
    if (!source.started)
      fail("elem_ready never rose after reset");
  endtask

  task automatic wait_cycle(input longint target);
    longint left;
    while (source.started && source.cycle < target) begin
      left = target - source.cycle;
      if (left > 16)
        #(real'(left - 8) * period_ns);
      else
        @(posedge clk_core);
    end
  endtask

  task automatic wait_cfg(input int edges);
    repeat (edges) @(posedge cfg_clk);
  endtask

  // Case files
  task automatic load_lines(input string path, ref logic [43:0] store [0:256], output int count);
    int handle;
    count = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i <= 256; i++)
      store[i] = 44'hf00_0000_0000;
    $readmemh(path, store);
    count = int'(store[0][31:0]);
    if (store[0][43:32] != 0 || count < 0 || count > 255) begin
      fail($sformatf("%s gives a bad line count", path));
      count = 0;
      return;
    end
    for (int i = 1; i <= count; i++)
      if (store[i][43:40] != 0) begin
        fail($sformatf("%s: line %0d is missing or malformed", path, i));
        count = 0;
        return;
      end
    if (count < 256 && store[count + 1][43:40] != 4'hf)
      fail($sformatf("%s holds more lines than its count", path));
  endtask

  task automatic load_case();
    if (case_name == "") begin
      fail("no +case= given");
      return;
    end
    case_folder = {"tests/cases/", case_name};
    source.load({case_folder, "/stim.hex"});
    load_lines({case_folder, "/regs.hex"}, register_lines, register_count);
    load_lines({case_folder, "/counters.hex"}, counter_lines, counter_count);
    sink.load_case(case_folder);
    // Run into window last + 3 far enough to see a lane's first words of window last + 1
    end_cycle = WINDOW * (sink.last_expected_window() + 3) + 2048;
    if (sink.expected_count == 0)
      end_cycle = WINDOW * ((source.line_count + 1023) / 1024 + 3);
    quiet_frames = source.line_count;
    for (int k = source.line_count; k >= 1; k--)
      if (source.lines[k][95:0] != 0)
        quiet_frames = k - 1;
  endtask

  // The case's writes must land before its first non-zero element sample
  task automatic apply_registers(input int from);
    for (int i = from; i <= register_count; i++)
      write_register(register_lines[i][39:32], register_lines[i][31:0]);
    if (source.frame > quiet_frames)
      fail($sformatf("register writes ended in frame %0d, after the first sample in frame %0d", source.frame, quiet_frames));
  endtask

  // Reset control
  // Both resets fall after time zero, so the asynchronous clears see an edge
  task automatic power_on(input real length_ns);
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #(length_ns);
    rst_core_n = 1;
    rst_cfg_n = 1;
  endtask

  task automatic pulse(input reset_kind_t kind, input real length_ns);
    if (kind != CFG_ONLY)
      rst_core_n = 0;
    if (kind != CORE_ONLY)
      rst_cfg_n = 0;
    #(length_ns);
    rst_core_n = 1;
    rst_cfg_n = 1;
  endtask

  function automatic real random_phase_ns();
    return $urandom_range(48000, 1000) / 1000.0 + 0.0031;
  endfunction

  function automatic real random_length_ns();
    return RESET_MIN_NS + $urandom_range(150000, 0) / 1000.0;
  endfunction

  // Counters at the end of a case
  task automatic check_counters(input bit skip_symbol_counts);
    logic [31:0] data;
    logic [7:0] address;
    for (int i = 1; i <= counter_count; i++) begin
      address = counter_lines[i][39:32];
      if (!(skip_symbol_counts && (address == SYM_DROP || address == SYM_COUNT))) begin
        master.read(address, data);
        if (data !== counter_lines[i][31:0])
          fail($sformatf("counter %02h reads %0d, the case expects %0d", address, data, counter_lines[i][31:0]));
      end
    end
    master.read(SNAP_ZERO, data);
    if (data !== 32'(source.zero_slots - snap_zero_base))
      fail($sformatf("SNAP_ZERO reads %0d, the element stream gives %0d", data, source.zero_slots - snap_zero_base));
  endtask

  // Bin-read latency of every partition; all four must show 6 when every partition was read
  task automatic check_latency(input bit all_read, output int largest);
    logic [31:0] data;
    largest = 0;
    for (int q = 0; q < 4; q++) begin
      master.read(BINLAT0 + 8'(q), data);
      $display("bin read latency, partition %0d: %0d cycles", q, data);
      if (data > largest)
        largest = data;
      if (data !== 6 && (all_read || data !== 0))
        fail($sformatf("BINLAT%0d reads %0d, the read path is 6 cycles", q, data));
    end
  endtask

  // Each counter clears on a write once traffic has ended
  task automatic check_counter_clear();
    logic [31:0] data;
    for (int address = SNAP_ZERO; address <= 8'h1b; address++) begin
      if (is_counter(8'(address))) begin
        write_register(8'(address), 32'hffff_ffff);
        master.read(8'(address), data);
        if (data !== 0)
          fail($sformatf("counter %02h reads %0d after its clear", address, data));
      end
    end
  endtask

  task automatic check_words();
    void'(sink.missing(1));
  endtask

  // Runs
  task automatic run_case(input bit workload);
    int largest;
    int pairs;
    real mac_cycles;
    real sample_cycles;
    load_case();
    sink.ready_mode = workload ? READY_HIGH : READY_RANDOM;
    power_on(10 * CFG_PERIOD_NS);
    wait_started();
    apply_registers(1);
    wait_cycle(end_cycle);

    check_words();
    check_counters(0);
    check_latency(workload, largest);
    if (workload) begin
      sample_cycles = source.beats > 1
        ? real'(source.last_beat_cycle - source.first_beat_cycle) / real'(source.beats - 1) : 0.0;
      if (sample_cycles > 8.0 || source.beats < 2)
        fail($sformatf("beats were taken every %0.3f cycles", sample_cycles));
      mac_cycles = sink.lane_mac_cycles(LANES, pairs);
      if (pairs == 0)
        fail("no two symbol words of one lane in one window to time");
      $display("lane timing from %0d pairs of symbol words", pairs);
      $display("FIGURE quad_sample_cycles %0.3f", sample_cycles);
      $display("FIGURE lane_mac_cycles %0.4f", mac_cycles);
      $display("FIGURE bin_read_cycles %0d", largest);
      $display("FIGURE packets_combined %0d", sink.packets_combined());
    end
    if (sink.report_count > 0)
      sink.report_errors();
    check_counter_clear();
  endtask

  // Cases joined by '+' run one after another, each from a reset of both domains
  task automatic run_traffic(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        case_name = names.substr(first, i - 1);
        first = i + 1;
        run_case(0);
      end
  endtask

  task automatic run_fifo_full();
    longint stall_start;
    logic [31:0] dropped;
    logic [31:0] written;
    int produced;
    int window;
    load_case();
    sink.ready_mode = READY_HIGH;
    power_on(10 * CFG_PERIOD_NS);
    wait_started();
    apply_registers(1);

    stall_start = WINDOW * (sink.first_expected_window() + 2);
    wait_cycle(stall_start);
    sink.late_check = 0;
    sink.ready_mode = READY_LOW;
    wait_cycle(stall_start + STALL_CYCLES);
    if (sym_valid !== 1'b1)
      fail("no symbol word was waiting at the end of the stall");

    // Once a word has been dropped the FIFO stays full while the port stalls, so it holds exactly
    // FIFO_WORDS words, the port register included
    master.read(SYM_DROP, dropped);
    master.read(SYM_COUNT, written);
    if (dropped != 0 && int'(written) - sink.word_count != FIFO_WORDS)
      fail($sformatf("the stalled FIFO holds %0d words after a drop, not %0d", int'(written) - sink.word_count,
                     FIFO_WORDS));
    $display("fifo_full: %0d words held at the end of the stall, %0d dropped so far", int'(written) - sink.word_count,
             dropped);
    sink.ready_mode = READY_RANDOM;
    wait_cycle(end_cycle > stall_start + STALL_CYCLES + 4096 ? end_cycle : stall_start + STALL_CYCLES + 4096);

    check_counters(1);
    master.read(SYM_DROP, dropped);
    master.read(SYM_COUNT, written);
    $display("fifo_full: %0d words received, %0d dropped, %0d expected", sink.word_count, dropped, sink.expected_count);
    if (sink.word_count + int'(dropped) != sink.expected_count)
      fail($sformatf("%0d words received and %0d dropped, but %0d expected", sink.word_count, dropped, sink.expected_count));
    // Words made while the port stalls can overflow the 256-word FIFO only when there are more than 256 of them
    produced = 0;
    for (int i = 1; i <= sink.expected_count; i++) begin
      window = sink.window_of(sink.expected[i]);
      if (WINDOW * (window + 2) + 256 < stall_start + STALL_CYCLES && WINDOW * (window + 3) + 1024 > stall_start)
        produced++;
    end
    if (produced <= 256 && dropped != 0)
      fail($sformatf("%0d words dropped, but at most %0d words were made during the stall", dropped, produced));
    if (produced > 256 && dropped == 0)
      fail($sformatf("%0d words were made during the stall, but none was dropped", produced));
    $display("fifo_full: %0d words made during the stall", produced);
    if (int'(written) != sink.word_count)
      fail($sformatf("SYM_COUNT reads %0d, but %0d words were received", written, sink.word_count));
  endtask

  // A reset in cycle `edges` of a transfer. After a core reset alone the register keeps or loses its
  // value by whether the acknowledge came from an access before the reset or from the repeat after it.
  task automatic core_reset_in_transfer(input bit write, input int edges, input reset_kind_t kind, input real length_ns);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    realtime reset_start;
    realtime reset_end;
    int status;
    old_value = 32'h40 + edges;
    value = 32'h80 + edges;
    write_register(PKT_LEN, old_value);
    reset_start = 0;
    reset_end = 0;
    fork
      master.access(write, PKT_LEN, value, data, status);
      begin
        wait_cfg(edges);
        #(random_phase_ns());
        reset_start = $realtime;
        pulse(kind, length_ns);
        reset_end = $realtime;
      end
    join
    wait_started();
    if (status != DONE)
      aborted++;
    else if (master.ack_rise_time < reset_start)
      acknowledged[0]++;
    else if (master.ack_rise_time <= reset_end)
      acknowledged[1]++;
    else
      acknowledged[2]++;

    if (kind == CORE_ONLY) begin
      if (status != DONE)
        fail("a transfer was lost in a core reset");
      else if (write) begin
        shadow[PKT_LEN] = master.ack_rise_time > reset_end ? value : reset_value(PKT_LEN);
      end else if (master.ack_rise_time > reset_end && data !== reset_value(PKT_LEN)) begin
        fail($sformatf("read acknowledged after a core reset gave %08h, expected %08h", data, reset_value(PKT_LEN)));
      end else if (master.ack_rise_time <= reset_end && data !== old_value) begin
        fail($sformatf("read acknowledged before the end of a core reset gave %08h, expected %08h", data, old_value));
      end
    end else begin
      if (status == DONE && !write && data !== old_value)
        fail($sformatf("read before a reset gave %08h, expected %08h", data, old_value));
      if (write && kind == CFG_ONLY)
        note_write(PKT_LEN, value, status == DONE);
    end

    master.expect_read(ID_ADDRESS, ID_VALUE);
    check_register(PKT_LEN);
  endtask

  // An access in the first cfg_clk cycle after a reset ends
  task automatic access_after_reset(input reset_kind_t kind);
    wait_cfg(1);
    #(random_phase_ns());
    pulse(kind, random_length_ns());
    master.expect_read(ID_ADDRESS, ID_VALUE);
    check_register(PKT_LEN);
    check_register(PRE_LEN);
  endtask

  task automatic run_core_reset();
    longint stall_start;
    load_case();
    sink.ready_mode = READY_RANDOM;
    power_on(10 * CFG_PERIOD_NS);
    wait_started();

    for (int write = 0; write < 2; write++)
      for (int edges = 0; edges < 18; edges++)
        core_reset_in_transfer(write[0], edges, CORE_ONLY, random_length_ns());
    for (int i = 0; i < 4; i++)
      access_after_reset(CORE_ONLY);

    // Traffic with words waiting at the port, then the reset
    wait_started();
    apply_registers(1);
    stall_start = WINDOW * (sink.first_expected_window() + 2);
    wait_cycle(stall_start);
    sink.ready_mode = READY_LOW;
    wait_cycle(stall_start + WINDOW - 64);
    if (sym_valid !== 1'b1)
      fail("no symbol word was waiting before the core reset");
    #(random_phase_ns());
    pulse(CORE_ONLY, random_length_ns());
    sink.ready_mode = READY_RANDOM;
    master.expect_read(ID_ADDRESS, ID_VALUE);
    check_register(PKT_LEN);

    // A write held across the end of the reset, then the case again on the new time base
    wait_cfg(1);
    #(random_phase_ns());
    rst_core_n = 0;
    fork
      begin
        #(random_length_ns());
        wait_cfg(1);
        #(random_phase_ns());
        rst_core_n = 1;
      end
      if (register_count > 0)
        write_register(register_lines[1][39:32], register_lines[1][31:0]);
    join
    wait_started();
    apply_registers(2);
    if (register_count > 0)
      check_register(register_lines[1][39:32]);
    wait_cycle(end_cycle);
    check_words();
    check_counters(0);
  endtask

  // A cfg reset in cycle `edges` of a transfer; the write puts back a value the case already holds
  task automatic cfg_reset_in_transfer(input int number, input int edges);
    logic [7:0] targets [4];
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit write;
    int status;
    targets = '{ID_ADDRESS, PKT_LEN, PEAK_MIN, PRE_LEN};
    first = targets[number % 4];
    second = targets[(number + 1) % 4];
    write = number % 3 == 2;
    address = write ? (register_count > 0 ? register_lines[register_count][39:32] : PKT_LEN) : first;
    value = write && register_count > 0 ? register_lines[register_count][31:0] : shadow[address];
    fork
      master.access(write, address, value, data, status);
      begin
        wait_cfg(edges);
        #(random_phase_ns());
        pulse(CFG_ONLY, random_length_ns());
      end
    join
    if (status == DONE && !write && data !== shadow[address])
      fail($sformatf("read of %02h before a cfg reset gave %08h, expected %08h", address, data, shadow[address]));
    if (write)
      note_write(address, value, status == DONE);
    check_register(second);
  endtask

  task automatic run_cfg_reset();
    load_case();
    sink.ready_mode = READY_RANDOM;
    power_on(10 * CFG_PERIOD_NS);
    wait_started();
    apply_registers(1);
    for (int edges = 0; edges < 16; edges++)
      cfg_reset_in_transfer(edges, edges);
    wait_cycle(WINDOW * (sink.first_expected_window() + 2) + 1000);
    for (int edges = 0; edges < 16; edges++)
      cfg_reset_in_transfer(edges + 1, edges);
    wait_cycle(end_cycle);
    check_words();
    check_counters(0);
  endtask

  // A write with rst_cfg_n asserted in cycle `edges` of the transfer at a random phase, or, for a core
  // edge of at least 1, `offset_ns` from that clk_core edge after the cfg_clk edge at which the port
  // takes the request. The write may take effect or not, and every other writable register keeps its
  // value. Counters and unlisted addresses read zero here whatever is written to them.
  task automatic aborted_write(input logic [7:0] address, input int edges, input int core_edge,
                               input real offset_ns, inout int took_effect, inout int lost);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    real delay_ns;
    int status;
    old_value = shadow[address];
    value = ~old_value;
    fork
      master.access(1, address, value, data, status);
      begin
        if (core_edge == 0) begin
          wait_cfg(edges);
          #(random_phase_ns());
        end else begin
          wait_cfg(2);
          delay_ns = last_core_edge + core_edge * period_ns + offset_ns - $realtime;
          #(delay_ns > 0.0 ? delay_ns : 0.0);
        end
        pulse(CFG_ONLY, random_length_ns());
      end
    join
    note_write(address, value, status == DONE);

    for (int i = PRE_LEN; i < CAL0 + 32; i++)
      if (write_mask(8'(i)) != 0)
        check_register(8'(i));
    if (shadow[address] == old_value)
      lost++;
    else
      took_effect++;
  endtask

  // Writes aborted by rst_cfg_n, once every register holds a value of its own. CAL[3] and PEAK_MIN
  // differ in one address bit, so a write that lands on the wrong address is seen.
  task automatic aborted_writes();
    logic [7:0] targets [5];
    int took_effect;
    int lost;
    int point;
    targets = '{CAL0 + 8'd3, PEAK_MIN, CAL0 + 8'd31, PKT_LEN, PRE_LEN};
    took_effect = 0;
    lost = 0;

    // Each cfg_clk cycle from before the request to after the acknowledge
    point = 0;
    for (int edges = 0; edges < 12; edges++) begin
      aborted_write(targets[point % 5], edges, 0, 0.0, took_effect, lost);
      point++;
    end

    // Just before and just after each core edge around the capture
    for (int core_edge = 1; core_edge <= 4; core_edge++)
      for (int after = 0; after < 2; after++) begin
        aborted_write(targets[point % 5], 0, core_edge,
                      (after ? 1.0 : -1.0) * (0.05 + $urandom_range(950, 0) / 1000.0), took_effect, lost);
        point++;
      end

    $display("aborted writes: %0d took effect, %0d did not", took_effect, lost);
    if (took_effect == 0 || lost == 0)
      fail("the sweep did not reach both outcomes of an aborted write");
  endtask

  // Random accesses, checked against the register model
  task automatic random_traffic(input int count);
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(3, 0))
        0: address = 8'($urandom);
        1: address = CAL0 + 8'($urandom_range(31, 0));
        2: address = 8'($urandom_range(4, 2));
        default: address = 8'($urandom_range(8'h1b, 8'h10));
      endcase
      if (address == SNAP_ZERO || address == ID_ADDRESS || $urandom_range(1, 0))
        check_register(address);
      else
        write_register(address, $urandom);
    end
  endtask

  task automatic settle_and_check();
    wait_started();
    wait_cycle(192);
    master.expect_read(ID_ADDRESS, ID_VALUE);
    check_register(PKT_LEN);
    check_register(SNAP_ZERO);
  endtask

  // Cycles from the release of both resets, 1 ns after a clk_core edge, to the first elem_ready
  task automatic release_cycles(input bit bypass, output int cycles);
    test_mode = bypass;
    @(posedge clk_core);
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #(RESET_MIN_NS);
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    rst_cfg_n = 1;
    cycles = 0;
    while (elem_ready !== 1'b1 && cycles < 1000) begin
      @(posedge clk_core);
      #0.1;
      cycles++;
    end
    test_mode = 0;
  endtask

  // cfg_clk edges from the end of a core reset alone, released mid-cycle, to the acknowledge of a
  // read of ID held across it
  task automatic acknowledge_edges(input bit bypass, output int edges);
    logic [31:0] data;
    int status;
    test_mode = bypass;
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS / 2.0);
    rst_core_n = 0;
    edges = 0;
    fork
      master.access(0, ID_ADDRESS, 0, data, status);
      begin
        #(RESET_MIN_NS);
        rst_core_n = 1;
        while (reg_ack !== 1'b1 && edges < 100) begin
          @(posedge cfg_clk);
          #1;
          edges++;
        end
      end
    join
    test_mode = 0;
    if (status != DONE || data !== ID_VALUE)
      fail($sformatf("a read of ID held across a core reset gave %08h", data));
  endtask

  // Test mode bypasses every reset synchronizer, so the time base starts the synchronizer depth
  // earlier. The cfg_clk side sees the end of a core reset through its own reset synchronizer, so a
  // held request is acknowledged that many cfg_clk cycles earlier too. Its open clock gates load
  // registers with whatever they see, so a plain reset follows.
  task automatic check_test_mode();
    int bypassed;
    int normal;
    release_cycles(1, bypassed);
    release_cycles(0, normal);
    $display("time base started %0d cycles after the reset in test mode, %0d cycles without", bypassed, normal);
    if (normal - bypassed != SYNC_STAGES)
      fail($sformatf("test mode starts the time base %0d cycles earlier, not %0d", normal - bypassed, SYNC_STAGES));
    acknowledge_edges(1, bypassed);
    acknowledge_edges(0, normal);
    $display("held read acknowledged %0d cfg_clk cycles after a core reset in test mode, %0d without", bypassed, normal);
    if (normal - bypassed != SYNC_STAGES)
      fail($sformatf("test mode acknowledges a read held across a core reset %0d cfg_clk cycles earlier, not %0d",
                     normal - bypassed, SYNC_STAGES));
    settle_and_check();
    random_traffic(8);
  endtask

  task automatic run_resets();
    reset_kind_t kinds [3];
    kinds = '{BOTH, CORE_ONLY, CFG_ONLY};
    power_on(RESET_MIN_NS);
    wait_started();
    random_traffic(24);
    check_test_mode();

    // Alone and together, at their minimum length
    for (int k = 0; k < 3; k++) begin
      #(random_phase_ns() * $urandom_range(20, 1));
      pulse(kinds[k], RESET_MIN_NS);
      settle_and_check();
      random_traffic(4);
    end

    // Apart, overlapping and not
    for (int order = 0; order < 4; order++) begin
      #(random_phase_ns() * $urandom_range(20, 1));
      fork
        begin
          if (order == 1 || order == 3)
            #(order == 1 ? 100.0 : 350.0);
          rst_core_n = 0;
          #(RESET_MIN_NS);
          rst_core_n = 1;
        end
        begin
          if (order == 0 || order == 2)
            #(order == 0 ? 100.0 : 350.0);
          rst_cfg_n = 0;
          #(RESET_MIN_NS);
          rst_cfg_n = 1;
        end
      join
      settle_and_check();
      random_traffic(4);
    end

    // In each cycle of a transfer between the clocks
    for (int k = 0; k < 3; k++)
      for (int edges = 0; edges < 16; edges++) begin
        core_reset_in_transfer(edges[0], edges, kinds[k], RESET_MIN_NS);
        settle_and_check();
      end
  endtask

  task automatic run_registers();
    logic [31:0] pattern;
    master.input_delay_ns = 19.0;
    power_on(10 * CFG_PERIOD_NS);
    wait_started();
    wait_cycle(192);

    // Reset values
    for (int address = 0; address < 256; address++)
      check_register(8'(address));

    // All ones everywhere, then random values
    for (int address = 0; address < 256; address++)
      write_register(8'(address), 32'hffff_ffff);
    for (int address = 0; address < 256; address++)
      check_register(8'(address));
    for (int address = 0; address < 256; address++)
      if (write_mask(8'(address)) != 0 || $urandom_range(15, 0) == 0) begin
        pattern = $urandom;
        write_register(8'(address), pattern);
        check_register(8'(address));
      end

    // SNAP_ZERO counts slots without a snapshot and clears on a write
    source.paused = 1;
    wait_cycle(source.cycle + 10 * 64);
    source.paused = 0;
    wait_cycle(source.cycle + 3 * 64);
    check_register(SNAP_ZERO);
    if (source.zero_slots - snap_zero_base < 10)
      fail("the element stream pause gave too few empty slots");
    write_register(SNAP_ZERO, 0);
    check_register(SNAP_ZERO);
    write_register(PRE_LEN, 32'h0000_0013);
    check_register(PRE_LEN);

    aborted_writes();
    master.expect_read(ID_ADDRESS, ID_VALUE);
  endtask

  // Watchdog and early stop
  task automatic finish_run();
    if (all_errors() > 0)
      $display("BENCH FAIL: %0d errors in run %s", all_errors(), test_name);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline && all_errors() < 40)
      #(1000.0);
    if (all_errors() >= 40)
      $display("BENCH FAIL: stopped after %0d errors", all_errors());
    else
      $display("BENCH FAIL: watchdog, run %s still going after %0.0f us", test_name, limit_ns / 1000.0);
    $finish;
  endtask

  initial begin
    real limit_ns;
    reset_shadow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    #0;
    limit_ns = 40.0 * WINDOW * period_ns;
    if (test_name == "workload" || test_name == "fifo_full")
      limit_ns = 80.0 * WINDOW * period_ns;
    for (int i = 0; i < case_name.len(); i++)
      if (case_name[i] == "+")
        limit_ns += 40.0 * WINDOW * period_ns;
    fork
      watchdog(limit_ns);
    join_none

    case (test_name)
      "workload": run_case(1);
      "traffic": run_traffic(case_name);
      "fifo_full": run_fifo_full();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "resets": run_resets();
      "registers": run_registers();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase

    if (test_name == "core_reset" || test_name == "resets")
      $display("reset sweep: %0d transfers acknowledged before the reset, %0d during it, %0d after it, %0d aborted",
               acknowledged[0], acknowledged[1], acknowledged[2], aborted);
    $display("register port: acknowledge rose after at most %0d and fell after at most %0d sampled cycles",
             master.longest_rise, master.longest_fall);
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    finish_run();
  end

endmodule
