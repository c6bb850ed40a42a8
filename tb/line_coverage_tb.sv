// Self-checking testbench of line_coverage, driven by the programs in tests/cases
`timescale 1ns/1ps

module line_coverage_tb;

  import line_coverage_pkg::FINE_WIDTH;

  localparam int PROGRAM_WORDS = 16384;
  localparam int EXPECTED_WORDS = 32768;
  localparam int MAX_ERRORS = 20;
  localparam real REG_HALF_PERIOD = 2.5;
  localparam real REG_FIRST_EDGE = 1.3;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int REG_TIMEOUT = 400;
  localparam int IDLE_SETTLE = 8;

  // Waits on the fine stage, longer at the narrow width
  localparam int BLOCK_CYCLES = 16 / FINE_WIDTH;
  localparam int LINE_TIMEOUT = 20000 * BLOCK_CYCLES;
  localparam int DRAIN_TIMEOUT = 60000 * BLOCK_CYCLES;
  localparam int IDLE_TIMEOUT = 600 * BLOCK_CYCLES;
  localparam int GROUP_ROUNDS = 60 * BLOCK_CYCLES;

  // Bounds on cycles per line
  localparam real SETUP_CYCLES = 2.0;
  localparam real BACKLOG_ALLOWANCE = 0.25;

  // Program opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_LINE = 8'h01;
  localparam logic [7:0] OP_LINE_EITHER = 8'h02;
  localparam logic [7:0] OP_REG_WRITE = 8'h03;
  localparam logic [7:0] OP_REG_READ = 8'h04;
  localparam logic [7:0] OP_DRAIN = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_READER = 8'h07;
  localparam logic [7:0] OP_PERF_END = 8'h08;
  localparam logic [7:0] OP_REPORT = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_REG_RESET = 8'h0B;
  localparam logic [7:0] OP_WAIT_RESET = 8'h0C;
  localparam logic [7:0] OP_SWEEP = 8'h0D;
  localparam logic [7:0] OP_GROUP_BEGIN = 8'h0E;
  localparam logic [7:0] OP_GROUP_CHECK = 8'h0F;
  localparam logic [7:0] OP_PORT_CHECK = 8'h10;
  localparam logic [7:0] OP_REG_POLL = 8'h11;
  localparam logic [7:0] OP_BACKLOG = 8'h12;
  localparam logic [7:0] OP_CYCLES_CHECK = 8'h13;
  localparam logic [7:0] OP_IDLE_COUNT = 8'h14;
  localparam logic [7:0] OP_IDLE_CHECK = 8'h15;
  localparam logic [7:0] OP_READ_OUT = 8'h16;
  localparam logic [7:0] OP_HOLD_CHECK = 8'h17;

  // Reader modes
  localparam int READER_OFF = 0;
  localparam int READER_SMART = 1;
  localparam int READER_RANDOM = 2;
  localparam int READER_POLL = 3;
  localparam int READER_ROUND_ROBIN = 4;
  localparam int READER_STEADY = 5;

  // Performance phases
  localparam int PHASE_SETUP = 0;
  localparam int PHASE_FINE = 1;
  localparam int PHASE_POLL = 2;
  localparam int PHASE_BACKLOG = 3;

  // Registers
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] IRQ_STATUS = 8'h04;
  localparam logic [7:0] ID = 8'h06;
  localparam logic [7:0] WITNESS = 8'h00;
  localparam logic [31:0] WITNESS_VALUE = 32'h2;
  localparam logic [7:0] SETUP_LINES = 8'h0A;
  localparam logic [7:0] BIN_COUNT = 8'h10;
  localparam logic [7:0] PERF_CYCLES = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h4C430100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic line_valid = 1'b0;
  logic [127:0] line_data = '0;
  logic line_ready;
  logic cov_req_valid = 1'b0;
  logic [3:0] cov_req_bin = '0;
  logic cov_req_ready;
  logic cov_valid;
  logic [127:0] cov_data;
  logic cov_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic idle;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  line_coverage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .line_valid    (line_valid),
    .line_data     (line_data),
    .line_ready    (line_ready),
    .cov_req_valid (cov_req_valid),
    .cov_req_bin   (cov_req_bin),
    .cov_req_ready (cov_req_ready),
    .cov_valid     (cov_valid),
    .cov_data      (cov_data),
    .cov_ready     (cov_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .idle          (idle),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "";
  real clk_period = 0.943;
  real clk_high = 0.471;
  real clk_low = 0.472;
  int unsigned seed = 1;
  bit configured = 1'b0;
  bit verbose = 1'b0;
  bit checking = 1'b0;
  int errors = 0;

  // Program and expected bin entries
  logic [191:0] program_memory [PROGRAM_WORDS];
  logic [95:0] expected_memory [EXPECTED_WORDS];
  int expected_next = 0;

  // Clock edges, for the check that handshake outputs move only on them
  realtime clk_edge_time = -1.0;
  realtime reg_edge_time = -1.0;
  longint cycle = 0;

  // Results
  real cycles_per_line = -1.0;
  real pixels_per_cycle = -1.0;
  int read_latency_max = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // The caller stops here; $finish ends the run at the end of this time step
  task automatic fatal(input string message);
    error(message);
    finish_run();
    forever #1000.0;
  endtask

  // Bench-side random numbers, independent of $urandom
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    logic [31:0] state;
    state = random_state;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state = state;
    return state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Settings and clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.943;
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ seed;
    end
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    configured = 1'b1;
    forever begin
      #(clk_low);
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_FIRST_EDGE);
    forever begin
      reg_edge_time = $realtime;
      reg_clk = 1'b1;
      #(REG_HALF_PERIOD);
      reg_clk = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fatal("watchdog: the run did not finish");
  end

  // Threads drive inputs only away from clock edges. Verilator makes a non-blocking assignment in
  // an initial block blocking, which would race the flops that sample the input at that edge.
  function automatic bit near_edge();
    realtime now;
    bit near_clk;
    bit near_reg_clk;
    now = $realtime;
    near_clk = clk_edge_time >= 0.0 && (now - clk_edge_time < 0.004 || clk_edge_time + clk_period - now < 0.004);
    near_reg_clk = reg_edge_time >= 0.0 &&
                   (now - reg_edge_time < 0.004 || reg_edge_time + 2.0 * REG_HALF_PERIOD - now < 0.004);
    return near_clk || near_reg_clk;
  endfunction

  task automatic clear_of_edges();
    while (near_edge()) #0.009;
  endtask

  task automatic set_core_reset(input logic value);
    clear_of_edges();
    rst_n = value;
  endtask

  task automatic set_register_reset(input logic value);
    clear_of_edges();
    reg_rst_n = value;
  endtask

  // Reset windows
  // The monitors sample each output just before an edge, so a value is seen one edge after it is set.
  // The handshake outputs fall at the third edge after a reset input falls, or at the fourth when the
  // fall comes too close to an edge for the synchroniser's first flop, so they are checked low from the
  // fourth or the fifth edge. They stay low until the fourth edge after the input rises.
  localparam real SYNC_SETUP_NS = 0.1;

  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  realtime register_fall_time = -1.0;
  realtime register_rise_time = -1.0;
  int core_fall_edges = 1000;
  int core_rise_edges = 1000;
  int register_fall_edges = 1000;
  int register_rise_edges = 1000;
  int core_fall_limit = 5;
  int register_fall_limit = 5;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    core_fall_edges = 0;
    core_fall_limit = (clk_edge_time + clk_period - $realtime >= SYNC_SETUP_NS) ? 4 : 5;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    core_rise_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    register_fall_time = $realtime;
    register_fall_edges = 0;
    register_fall_limit = (reg_edge_time + 2.0 * REG_HALF_PERIOD - $realtime >= SYNC_SETUP_NS) ? 4 : 5;
  end

  always @(posedge reg_rst_n) begin
    register_rise_time = $realtime;
    register_rise_edges = 0;
  end

  function automatic bit core_blocked();
    return core_fall_edges >= core_fall_limit && (!rst_n || core_rise_edges <= 4);
  endfunction

  function automatic bit register_blocked();
    return register_fall_edges >= register_fall_limit && (!reg_rst_n || register_rise_edges <= 4);
  endfunction

  // Handshake outputs change only at rising edges of their own clock
  always @(line_ready) begin
    if ($realtime > 0.0 && $realtime != clk_edge_time) error("line_ready changed between clk edges");
  end

  always @(cov_req_ready) begin
    if ($realtime > 0.0 && $realtime != clk_edge_time) error("cov_req_ready changed between clk edges");
  end

  always @(cov_valid) begin
    if ($realtime > 0.0 && $realtime != clk_edge_time) error("cov_valid changed between clk edges");
  end

  always @(reg_ack) begin
    if ($realtime > 0.0 && $realtime != reg_edge_time) error("reg_ack changed between reg_clk edges");
  end

  // Expected bin contents and read tracking
  logic [85:0] expected_queue [16][$];
  logic [85:0] received_queue [16][$];
  int inflight [16];
  int owed = 0;
  int request_bin [$];
  longint request_cycle [$];
  longint last_transfer_cycle = -100;
  longint ready_low_cycle = -100;
  bit held_valid = 1'b0;
  logic [127:0] held_data = '0;
  int lines_accepted = 0;
  longint requests_taken = 0;
  realtime last_entry_time = -1.0;

  // Bins read with a backlog: entries known to be held, from a BIN_COUNT read with the reader stopped.
  // At the fine stage's rate a write comes at most every 16 / FINE_WIDTH cycles, so with a backlog of
  // three or more and no bin full, writes can never take both cycles open to a read, and every read
  // must return an entry.
  localparam int BACKLOG_MARGIN = 3;

  bit [15:0] backlog_checked = '0;
  int backlog_known [16];

  // Reader settings
  int reader_mode = READER_OFF;
  bit reader_paused = 1'b0;
  logic [15:0] reader_mask = 16'hFFFF;
  int reader_request_percent = 100;
  int reader_ready_percent = 100;
  int reader_poll_bin = 0;
  int reader_last_bin = 15;
  int reader_spacing = 0;
  int reader_wait = 0;

  // Group of lines that may see the old or the new value of a register
  bit group_active = 1'b0;
  int group_offset [$];
  int group_old [$];
  int group_new [$];
  int group_limit = -1;
  bit tracked_write_done = 1'b0;

  function automatic void flush_core_state();
    for (int b = 0; b < 16; b++) begin
      expected_queue[b].delete();
      received_queue[b].delete();
      inflight[b] = 0;
      backlog_known[b] = 0;
    end
    request_bin.delete();
    request_cycle.delete();
    owed = 0;
    held_valid = 1'b0;
  endfunction

  function automatic int choose_round_robin();
    for (int step = 1; step <= 16; step++) begin
      int b;
      b = (reader_last_bin + step) % 16;
      if (reader_mask[b]) return b;
    end
    return -1;
  endfunction

  function automatic int choose_smart();
    for (int step = 1; step <= 16; step++) begin
      int b;
      b = (reader_last_bin + step) % 16;
      if (reader_mask[b] && expected_queue[b].size() > inflight[b]) return b;
    end
    if (group_active) return choose_round_robin();
    return -1;
  endfunction

  function automatic int choose_steady();
    int b;
    b = choose_smart();
    if (b < 0) b = choose_round_robin();
    return b;
  endfunction

  function automatic int choose_bin();
    int b;
    b = -1;
    if (reader_paused) return -1;
    case (reader_mode)
      READER_SMART: b = choose_smart();
      READER_RANDOM: begin
        if (chance(reader_request_percent)) begin
          for (int attempt = 0; attempt < 32 && b < 0; attempt++) begin
            int candidate;
            candidate = next_random() % 16;
            if (reader_mask[candidate]) b = candidate;
          end
        end
      end
      READER_POLL: b = chance(reader_request_percent) ? reader_poll_bin : -1;
      READER_ROUND_ROBIN: b = choose_round_robin();
      READER_STEADY: begin
        if (reader_wait > 0) begin
          reader_wait--;
        end
        else begin
          b = choose_steady();
          reader_wait = reader_spacing;
        end
      end
      default: b = -1;
    endcase
    return b;
  endfunction

  // Coverage read port: requests, responses, protocol, latency and the reader
  always @(posedge clk) begin
    int b;
    longint accepted;
    int latency;

    if (core_fall_edges < 1000 && $realtime > core_fall_time) core_fall_edges++;
    if (core_rise_edges < 1000 && $realtime > core_rise_time) core_rise_edges++;

    if (checking) begin
      // Nothing moves while the core is in reset
      if (core_blocked()) begin
        if (line_ready) error("line_ready high while the core is in reset");
        if (cov_req_ready) error("cov_req_ready high while the core is in reset");
        if (cov_valid) error("cov_valid high while the core is in reset");
        if (core_fall_edges == 5) flush_core_state();
      end

      // Response held until taken
      if (held_valid && core_fall_edges > 4) begin
        if (!cov_valid) error("cov_valid fell before its transfer");
        else if (cov_data != held_data) error("cov_data changed before its transfer");
      end

      // Request accepted
      if (cov_req_valid && cov_req_ready) begin
        request_bin.push_back(int'(cov_req_bin));
        request_cycle.push_back(cycle);
        inflight[cov_req_bin]++;
        requests_taken++;
      end

      // Response transferred
      if (cov_valid && cov_ready) begin
        if (request_bin.size() == 0) begin
          error("response without a request");
        end
        else begin
          b = request_bin.pop_front();
          accepted = request_cycle.pop_front();
          inflight[b]--;
          latency = int'(cycle - accepted);
          if (latency < 4) begin
            error($sformatf("response after %0d cycles, before the fourth edge", latency));
          end
          if (ready_low_cycle < accepted - 16 && last_transfer_cycle < accepted + 4 && latency != 4) begin
            error($sformatf("response after %0d cycles with cov_ready high throughout", latency));
          end
          if (ready_low_cycle < accepted && latency > read_latency_max) begin
            read_latency_max = latency;
          end
          if (backlog_checked[b] && !cov_data[127] && BLOCK_CYCLES >= 2 && backlog_known[b] >= BACKLOG_MARGIN) begin
            error($sformatf("bin %0d: no entry while it held at least %0d", b, backlog_known[b]));
          end
          if (cov_data[127] && backlog_known[b] > 0) backlog_known[b]--;
          if (cov_data[127]) begin
            last_entry_time = $realtime;
            if (cov_data[126:86] != '0) error("reserved bits of an entry are not 0");
            if (expected_queue[b].size() > 0) begin
              logic [85:0] expected;
              expected = expected_queue[b].pop_front();
              owed--;
              if (cov_data[85:0] != expected) begin
                error($sformatf("bin %0d: entry %h, expected %h", b, cov_data[85:0], expected));
              end
            end
            else if (group_active) begin
              received_queue[b].push_back(cov_data[85:0]);
            end
            else begin
              error($sformatf("bin %0d: entry %h beyond the expected ones", b, cov_data[85:0]));
            end
          end
          else if (cov_data != '0) begin
            error($sformatf("bin %0d: response without an entry is not all zero: %h", b, cov_data));
          end
        end
        last_transfer_cycle = cycle;
      end
      if (!cov_ready) ready_low_cycle = cycle;
      held_valid = cov_valid && !cov_ready;
      held_data = cov_data;

      // Line taken in reset
      if (line_valid && line_ready && core_blocked()) error("line transferred while the core is in reset");
    end

    // Next request, held until it is taken
    if (!(cov_req_valid && !cov_req_ready)) begin
      b = choose_bin();
      if (b >= 0) begin
        cov_req_valid <= 1'b1;
        cov_req_bin <= 4'(b);
        reader_last_bin = b;
      end
      else begin
        cov_req_valid <= 1'b0;
      end
    end
    cov_ready <= chance(reader_ready_percent);
  end

  // Register port monitor: acknowledge protocol, sideband in reset, idle against waiting entries
  logic previous_ack = 1'b0;
  int owed_edges = 0;

  // Rises of the idle pin, and its level while an entry is held at the pins
  logic previous_idle = 1'b0;
  int idle_rises = 0;
  realtime idle_rise_time = -1.0;
  bit hold_watch = 1'b0;
  int hold_edges = 0;
  int hold_idle_edges = 0;

  always @(posedge reg_clk) begin
    if (register_fall_edges < 1000 && $realtime > register_fall_time) register_fall_edges++;
    if (register_rise_edges < 1000 && $realtime > register_rise_time) register_rise_edges++;

    if (checking) begin
      if (register_blocked() && reg_ack) error("reg_ack high while the register side is in reset");
      if (register_fall_edges >= 5 && (!reg_rst_n || register_rise_edges <= 3)) begin
        if (idle) error("idle high while the register side is in reset");
        if (irq) error("irq high while the register side is in reset");
      end
      if (reg_ack && previous_ack) error("reg_ack high for more than one cycle");
      if (reg_ack && !reg_req && register_fall_edges > 4) error("reg_ack without a request");

      // The hold check counts these edges itself
      owed_edges = (owed > 0 && !group_active) ? owed_edges + 1 : 0;
      if (owed_edges >= IDLE_SETTLE && idle && !hold_watch) begin
        error($sformatf("idle high while %0d entries wait", owed));
      end

      if (idle && !previous_idle) begin
        idle_rises++;
        idle_rise_time = $realtime;
      end
      if (hold_watch) begin
        hold_edges++;
        if (idle) hold_idle_edges++;
      end
    end
    previous_ack = reg_ack;
    previous_idle = idle;
  end

  // Register master
  bit reg_busy = 1'b0;
  realtime reg_done_time = -1.0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata, output bit acknowledged);
    int cycles;
    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    if ($realtime - reg_done_time > 0.1) @(posedge reg_clk);
    while (!reg_rst_n) @(posedge reg_clk);
    clear_of_edges();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    acknowledged = 1'b0;
    rdata = '0;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acknowledged = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (!reg_rst_n) break;
      cycles++;
      if (cycles > REG_TIMEOUT) fatal($sformatf("register access to %h not acknowledged", address));
    end
    reg_done_time = $realtime;
    if (acknowledged && write && rdata != '0) error("reg_rdata not 0 for a write");
    clear_of_edges();
    reg_req = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acknowledged;
    register_access(1'b1, address, data, rdata, acknowledged);
    if (!acknowledged) error($sformatf("write of %h cut by a register-side reset", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    bit acknowledged;
    register_access(1'b0, address, '0, rdata, acknowledged);
    if (!acknowledged) error($sformatf("read of %h cut by a register-side reset", address));
  endtask

  // Register write in the background, while lines go on
  event write_request;
  logic [7:0] later_address = '0;
  logic [31:0] later_data = '0;
  int later_delay = 0;
  bit later_track = 1'b0;
  bit later_pending = 1'b0;

  initial begin
    forever begin
      @(write_request);
      repeat (later_delay) @(posedge clk);
      register_write(later_address, later_data);
      if (later_track) tracked_write_done = 1'b1;
      later_pending = 1'b0;
    end
  end

  task automatic register_write_later(input logic [7:0] address, input logic [31:0] data, input int delay,
                                      input bit track);
    if (later_pending) fatal("program starts a background write while one is pending");
    later_address = address;
    later_data = data;
    later_delay = delay;
    later_track = track;
    later_pending = 1'b1;
    -> write_request;
  endtask

  // Lines
  function automatic void book_line(input bit either, input int count_old, input int count_new);
    lines_accepted++;
    if (either) begin
      if (tracked_write_done && group_limit < 0) group_limit = group_offset.size();
      group_offset.push_back(expected_next);
      group_old.push_back(count_old);
      group_new.push_back(count_new);
      expected_next += count_old + count_new;
      return;
    end
    for (int index = 0; index < count_old; index++) begin
      logic [95:0] word;
      word = expected_memory[expected_next + index];
      expected_queue[word[91:88]].push_back(word[85:0]);
    end
    expected_next += count_old;
    owed += count_old;
  endfunction

  task automatic send_line(input logic [127:0] data, input int gap, input bit either, input int count_old,
                           input int count_new);
    int cycles;
    clear_of_edges();
    if (gap > 0) begin
      line_valid = 1'b0;
      repeat (gap) @(posedge clk);
      clear_of_edges();
    end
    line_valid = 1'b1;
    line_data = data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles > LINE_TIMEOUT) fatal($sformatf("line %0d not accepted", lines_accepted));
    end while (!line_ready);
    book_line(either, count_old, count_new);
    clear_of_edges();
    line_valid = 1'b0;
  endtask

  // Waiting for the unit to empty
  task automatic wait_reads_done();
    int cycles;
    reader_paused = 1'b1;
    cycles = 0;
    while (cov_req_valid || request_bin.size() > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) fatal("read responses missing");
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (cycles > IDLE_TIMEOUT) fatal("idle did not rise");
    end while (!idle);
  endtask

  task automatic wait_entries_read();
    int cycles;
    cycles = 0;
    while (owed > 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > DRAIN_TIMEOUT) begin
        for (int b = 0; b < 16; b++) begin
          if (expected_queue[b].size() > 0) begin
            error($sformatf("bin %0d: %0d expected entries never read, next %h", b, expected_queue[b].size(),
                            expected_queue[b][0]));
          end
        end
        fatal("entries missing");
      end
    end
  endtask

  task automatic drain(input bit with_idle);
    wait_entries_read();
    wait_reads_done();
    if (with_idle) wait_idle();
    if (!group_active) check_bin_counts();
    reader_mode = READER_OFF;
    reader_paused = 1'b0;
  endtask

  // Every bin holds exactly the entries that were written to it and not yet read
  task automatic check_bin_counts();
    logic [31:0] count;
    for (int b = 0; b < 16; b++) begin
      register_read(BIN_COUNT + 8'(b), count);
      if (count != 32'(expected_queue[b].size())) begin
        error($sformatf("BIN_COUNT %0d reads %0d with %0d entries unread", b, count, expected_queue[b].size()));
      end
    end
  endtask

  // Idle under steady reads
  // The idle pin crosses a synchroniser, so a rise is checked against a settle time after the last
  // entry left the pins rather than at an exact edge.
  localparam int RISE_SETTLE = 16;

  longint reader_start_cycle = 0;
  longint reader_start_requests = 0;

  function automatic string reading();
    if (reader_mode == READER_STEADY && reader_ready_percent == 0) begin
      return $sformatf("requests every %0d cycles with cov_ready low", reader_spacing + 1);
    end
    if (reader_mode == READER_STEADY) return $sformatf("requests every %0d cycles", reader_spacing + 1);
    if (reader_mode == READER_OFF) return "no requests";
    return $sformatf("reader mode %0d", reader_mode);
  endfunction

  task automatic idle_count();
    idle_rises = 0;
    idle_rise_time = -1.0;
  endtask

  task automatic idle_check(input int rises, input bit irq_set, input bit with_irq);
    logic [31:0] value;
    longint cycles;
    longint requests;
    longint slots;
    realtime settle;
    realtime lag;

    @(posedge reg_clk);
    if (!idle) error($sformatf("idle low with every entry read, %s", reading()));
    if (with_irq && irq != irq_set) error($sformatf("irq %0d, expected %0d, %s", irq, irq_set, reading()));
    register_read(STATUS, value);
    if (!value[0]) error($sformatf("STATUS[0] 0 with every entry read, %s", reading()));
    register_read(IRQ_STATUS, value);
    if (value[0] != irq_set) begin
      error($sformatf("IRQ_STATUS[0] %0d, expected %0d, %s", value[0], irq_set, reading()));
    end
    if (idle_rises != rises) begin
      error($sformatf("idle rose %0d times since IRQ_STATUS was cleared, expected %0d, %s", idle_rises, rises,
                      reading()));
    end

    // The last rise follows the last entry within the settle time
    settle = RISE_SETTLE * 2.0 * REG_HALF_PERIOD;
    lag = idle_rise_time - last_entry_time;
    if (idle_rises > 0 && last_entry_time >= 0.0 && lag > settle) begin
      error($sformatf("idle rose %0.1f ns after the last entry left the pins, later than %0.1f ns", lag, settle));
    end
    if (idle_rises > 0 && last_entry_time >= 0.0 && lag < 0.0) begin
      error($sformatf("idle rose %0.1f ns before the last entry left the pins", -lag));
    end

    // The reads went on at their rate
    cycles = cycle - reader_start_cycle;
    requests = requests_taken - reader_start_requests;
    slots = reader_mode == READER_STEADY ? cycles / (reader_spacing + 1) : 0;
    if (requests * 10 < slots * 9) begin
      error($sformatf("%0d requests taken in %0d cycles, %s", requests, cycles, reading()));
    end
    if (idle_rises > 0) begin
      $display("%s: %s, %0d taken in %0d cycles: %0d rises of idle, %0.1f ns after the last entry, IRQ_STATUS[0] %0d",
               test_name, reading(), requests, cycles, idle_rises, lag, value[0]);
    end
  endtask

  // An entry held at the pins by cov_ready low is still work
  task automatic hold_check(input int cycles, input bit irq_cleared);
    logic [31:0] status;
    logic [31:0] irq_status;
    longint start;
    int waited;
    int reads;
    int reads_idle;

    waited = 0;
    while (!(cov_valid && cov_data[127] && !cov_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > 200) fatal($sformatf("no entry held at the pins, %s", reading()));
    end
    hold_edges = 0;
    hold_idle_edges = 0;
    hold_watch = 1'b1;
    start = cycle;
    reads = 0;
    reads_idle = 0;
    while (cycle - start < cycles) begin
      register_read(STATUS, status);
      reads++;
      if (status[0]) reads_idle++;
    end
    register_read(IRQ_STATUS, irq_status);
    hold_watch = 1'b0;
    if (!(cov_valid && cov_data[127])) error("the held entry left the pins while cov_ready was low");
    if (hold_idle_edges > 0) begin
      error($sformatf("idle high at %0d of %0d reg_clk edges while an entry waited at the pins", hold_idle_edges,
                      hold_edges));
    end
    if (reads_idle > 0) begin
      error($sformatf("STATUS[0] 1 in %0d of %0d reads while an entry waited at the pins", reads_idle, reads));
    end
    if (irq_cleared && irq_status[0]) error("IRQ_STATUS[0] set while an entry waited at the pins");
    $display("%s: entry held at the pins for %0d cycles: idle high at %0d of %0d edges, in %0d of %0d STATUS reads",
             test_name, cycle - start, hold_idle_edges, hold_edges, reads_idle, reads);
  endtask

  // Lines of a group end up in bins as old-setting lines up to some line and new-setting lines from it on
  task automatic group_check();
    logic [31:0] status;
    int rounds;
    int limit;
    int found;
    int saved_mode;
    logic [15:0] saved_mask;

    saved_mode = reader_mode;
    saved_mask = reader_mask;
    rounds = 0;
    forever begin
      reader_mode = READER_ROUND_ROBIN;
      reader_mask = 16'hFFFF;
      reader_paused = 1'b0;
      repeat (300) @(posedge clk);
      wait_reads_done();
      repeat (20) @(posedge clk);
      register_read(STATUS, status);
      if (status[0] && owed == 0) break;
      rounds++;
      if (rounds > GROUP_ROUNDS) fatal("group never drained");
    end
    reader_paused = 1'b0;
    reader_mode = saved_mode;
    reader_mask = saved_mask;

    limit = group_limit < 0 ? group_offset.size() : group_limit;
    found = -1;
    for (int k = 0; k <= limit && found < 0; k++) begin
      int position [16];
      bit match;
      match = 1'b1;
      for (int b = 0; b < 16; b++) position[b] = 0;
      for (int line = 0; line < group_offset.size() && match; line++) begin
        int first;
        int count;
        first = group_offset[line] + (line < k ? 0 : group_old[line]);
        count = line < k ? group_old[line] : group_new[line];
        for (int index = 0; index < count && match; index++) begin
          logic [95:0] word;
          int b;
          word = expected_memory[first + index];
          b = int'(word[91:88]);
          if (position[b] >= received_queue[b].size() || received_queue[b][position[b]] != word[85:0]) match = 1'b0;
          else position[b]++;
        end
      end
      for (int b = 0; b < 16; b++) begin
        if (position[b] != received_queue[b].size()) match = 1'b0;
      end
      if (match) found = k;
    end
    if (found < 0) begin
      error($sformatf("group of %0d lines: bins match no switch from the old to the new setting at lines 0 to %0d",
                      group_offset.size(), limit));
    end
    else begin
      $display("group of %0d lines: new setting from line %0d (bound %0d)", group_offset.size(), found, limit);
    end
    group_active = 1'b0;
    for (int b = 0; b < 16; b++) received_queue[b].delete();
  endtask

  // Performance counters
  task automatic perf_end(input int kind, input bit figure, input logic [31:0] expected_lines,
                          input logic [31:0] expected_pixels, input logic [31:0] phase_blocks,
                          input logic [31:0] phase_lines);
    logic [31:0] counter [6];
    real cpl;
    real ppc;
    real fine_need;
    real bound;
    for (int index = 0; index < 6; index++) begin
      register_read(SETUP_LINES + 8'(index), counter[index]);
    end
    if (expected_lines != 0 && counter[0] != expected_lines) begin
      error($sformatf("SETUP_LINES %0d, expected %0d", counter[0], expected_lines));
    end
    if (expected_pixels != 0 && counter[3] != expected_pixels) begin
      error($sformatf("FINE_PIXELS %0d, expected %0d", counter[3], expected_pixels));
    end
    cpl = counter[0] > 1 ? real'(counter[2] - counter[1]) / real'(counter[0] - 1) : 1.0e9;
    ppc = real'(counter[3]) / real'(counter[5] - counter[4] + 1);

    // Fine-stage cycles per line of the program's own lines
    fine_need = phase_lines > 0 ? real'(phase_blocks) * 16.0 / real'(FINE_WIDTH) / real'(phase_lines) : 0.0;
    case (kind)
      PHASE_SETUP: begin
        $display("%s: cycles_per_line %0.4f over %0d lines", test_name, cpl, counter[0]);
        if (fine_need > SETUP_CYCLES) begin
          error($sformatf("phase lines need %0.2f fine cycles each, so the phase is not setup-bound", fine_need));
        end
        if (cpl > SETUP_CYCLES) error($sformatf("cycles_per_line %0.4f above %0.1f", cpl, SETUP_CYCLES));
        if (figure) cycles_per_line = cpl;
      end
      PHASE_BACKLOG: begin
        // The allowance leaves about 100 cycles of stalls over the 400-odd lines of the window. A list
        // that never drains takes one write every two cycles, so these two-entry lines then cost 4.
        bound = (fine_need > SETUP_CYCLES ? fine_need : SETUP_CYCLES) + BACKLOG_ALLOWANCE;
        $display("%s: cycles_per_line %0.4f over %0d lines, bound %0.2f", test_name, cpl, counter[0], bound);
        if (cpl > bound) error($sformatf("cycles_per_line %0.4f above %0.2f", cpl, bound));
      end
      default: begin
        $display("%s: pixels_per_cycle %0.4f, %0d pixels in %0d cycles", test_name, ppc, counter[3],
                 counter[5] - counter[4] + 1);
        if (ppc < real'(FINE_WIDTH)) error($sformatf("pixels_per_cycle %0.4f below %0d", ppc, FINE_WIDTH));
        if (figure && (pixels_per_cycle < 0.0 || ppc < pixels_per_cycle)) pixels_per_cycle = ppc;
      end
    endcase
  endtask

  task automatic report();
    if (pixels_per_cycle < 0.0 || cycles_per_line < 0.0 || read_latency_max == 0) begin
      error("a figure was not measured");
    end
    if (read_latency_max > 4) error($sformatf("read latency %0d cycles", read_latency_max));
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE cycles_per_line %0.3f", cycles_per_line);
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
  endtask

  // Resets in mid-traffic
  event core_reset_request;
  int core_reset_delay = 0;
  int core_reset_cycles = 0;
  int core_reset_offset = 0;

  initial begin
    forever begin
      @(core_reset_request);
      repeat (core_reset_delay) @(posedge clk);
      #(real'(core_reset_offset) / 1000.0);
      set_core_reset(1'b0);
      repeat (core_reset_cycles) @(posedge clk);
      #(0.3);
      set_core_reset(1'b1);
    end
  end

  event register_reset_request;
  int register_reset_delay = 0;
  int register_reset_cycles = 0;
  int register_reset_offset = 0;
  bit register_reset_access = 1'b0;

  initial begin
    logic [31:0] rdata;
    forever begin
      @(register_reset_request);
      repeat (register_reset_delay) @(posedge clk);
      #(real'(register_reset_offset) / 1000.0);
      set_register_reset(1'b0);
      repeat (register_reset_cycles) @(posedge reg_clk);
      #(1.1);
      set_register_reset(1'b1);
      if (register_reset_access) begin
        // Offered from the first reg_clk edge after the release
        register_read(ID, rdata);
        if (rdata != ID_VALUE) error($sformatf("first read after the register-side reset: ID %h", rdata));
      end
    end
  end

  // A reset pulse at a set time, for the sweeps
  event sweep_reset_request;
  realtime sweep_fall_at = 0.0;
  realtime sweep_fall_time = 0.0;
  real sweep_length = 0.0;
  bit sweep_register_domain = 1'b0;

  initial begin
    forever begin
      @(sweep_reset_request);
      #(sweep_fall_at - $realtime);
      if (sweep_register_domain) set_register_reset(1'b0);
      else set_core_reset(1'b0);
      sweep_fall_time = $realtime;
      #(sweep_length);
      if (sweep_register_domain) set_register_reset(1'b1);
      else set_core_reset(1'b1);
    end
  end

  task automatic wait_resets_over();
    int cycles;
    cycles = 0;
    while (!(rst_n && reg_rst_n && core_rise_edges > 8 && register_rise_edges > 8)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 5000) fatal("resets never ended");
    end
    while (reg_busy) @(posedge clk);
  endtask

  // One access, with a reset of one domain starting at a set time around it
  task automatic sweep(input bit register_domain, input bit write, input logic [7:0] address,
                       input logic [31:0] old_value, input logic [31:0] new_value, input int length_ps,
                       input int start_ps, input int step_ps, input int points);
    int outcome_old;
    int outcome_new;
    string kind;
    outcome_old = 0;
    outcome_new = 0;
    // A register that no access of the sweep names must keep its value
    if (register_domain) register_write(WITNESS, WITNESS_VALUE);
    for (int point = 0; point < points; point++) begin
      realtime start;
      realtime fall;
      realtime acknowledged_at;
      realtime served_again;
      bit acknowledged;
      logic [31:0] rdata;
      logic [31:0] value;
      int cycles;
      int offset_ps;

      offset_ps = start_ps + point * step_ps;
      register_write(address, old_value);
      while (reg_busy) @(posedge clk);
      reg_busy = 1'b1;
      @(posedge reg_clk);
      start = $realtime + 4.0 * REG_HALF_PERIOD;
      sweep_fall_at = start + real'(offset_ps) / 1000.0;
      sweep_fall_time = sweep_fall_at;
      sweep_length = real'(length_ps) / 1000.0;
      sweep_register_domain = register_domain;
      -> sweep_reset_request;
      @(posedge reg_clk);
      @(posedge reg_clk);

      // The access, started at a reg_clk edge
      if (reg_rst_n) begin
        clear_of_edges();
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = new_value;
        acknowledged = 1'b0;
        acknowledged_at = -1.0;
        cycles = 0;
        forever begin
          @(posedge reg_clk);
          if (reg_ack) begin
            acknowledged = 1'b1;
            acknowledged_at = $realtime;
            rdata = reg_rdata;
            break;
          end
          if (!reg_rst_n) break;
          cycles++;
          if (cycles > REG_TIMEOUT) fatal("access across a core reset never completed");
        end
        reg_done_time = $realtime;
        clear_of_edges();
        reg_req = 1'b0;
      end
      else begin
        acknowledged = 1'b0;
      end
      reg_busy = 1'b0;
      fall = sweep_fall_time;

      // Both domains back
      cycles = 0;
      while (!(rst_n && reg_rst_n && core_rise_edges > 40 && register_rise_edges > 8 &&
               $realtime > sweep_fall_at + sweep_length)) begin
        @(posedge clk);
        cycles++;
        if (cycles > 5000) fatal("sweep: reset never ended");
      end

      if (verbose) begin
        $display("sweep %0d ps: acknowledged %0d at %0.3f ns after the reset edge, data %h", offset_ps, acknowledged,
                 acknowledged_at - fall, rdata);
      end

      if (!register_domain) begin
        // Core reset: the access completes, with the old value if it was acknowledged before the reset.
        // An access served again after the reset cannot be acknowledged before the bridge's 24-cycle
        // reset stretch and a crossing back have passed.
        served_again = fall + 24.0 * clk_period + 2.0 * REG_HALF_PERIOD - 0.5;
        if (!acknowledged) begin
          error($sformatf("sweep %0d ps: access lost in a core reset", offset_ps));
        end
        else if (!write) begin
          if (acknowledged_at < fall && rdata[15:0] != old_value[15:0]) begin
            error($sformatf("sweep %0d ps: read %h before the reset, expected %h", offset_ps, rdata, old_value));
          end
          else if (fall < start && rdata[15:0] != 16'h0) begin
            error($sformatf("sweep %0d ps: read %h in the reset, expected the reset value", offset_ps, rdata));
          end
          else if (rdata[15:0] != old_value[15:0] && rdata[15:0] != 16'h0) begin
            error($sformatf("sweep %0d ps: read %h, neither %h nor the reset value", offset_ps, rdata, old_value));
          end
          else if (rdata[15:0] != old_value[15:0] && acknowledged_at < served_again) begin
            error($sformatf("sweep %0d ps: reset value acknowledged %0.1f ns after the reset, before it could be served",
                            offset_ps, acknowledged_at - fall));
          end
          if (rdata[15:0] == old_value[15:0]) outcome_old++;
          else outcome_new++;
        end
        else begin
          register_read(address, value);
          if (acknowledged_at < fall && value[15:0] != 16'h0) begin
            error($sformatf("sweep %0d ps: %h after a write acknowledged before the reset", offset_ps, value));
          end
          else if (fall < start && value[15:0] != new_value[15:0]) begin
            error($sformatf("sweep %0d ps: %h after a write during the reset", offset_ps, value));
          end
          else if (value[15:0] != 16'h0 && value[15:0] != new_value[15:0]) begin
            error($sformatf("sweep %0d ps: %h after the write, neither %h nor the reset value", offset_ps, value,
                            new_value));
          end
          if (value[15:0] == 16'h0) outcome_old++;
          else outcome_new++;
        end
      end
      else begin
        // Register-side reset: a cut access is never acknowledged, and the next one works
        if (acknowledged && !write && rdata[15:0] != old_value[15:0]) begin
          error($sformatf("sweep %0d ps: read %h, expected %h", offset_ps, rdata, old_value));
        end
        register_read(address, value);
        if (!write && value[15:0] != old_value[15:0]) begin
          error($sformatf("sweep %0d ps: %h after a cut read, expected %h", offset_ps, value, old_value));
        end
        if (write) begin
          if (acknowledged && value[15:0] != new_value[15:0]) begin
            error($sformatf("sweep %0d ps: acknowledged write lost: %h", offset_ps, value));
          end
          else if (value[15:0] != new_value[15:0] && value[15:0] != old_value[15:0]) begin
            error($sformatf("sweep %0d ps: %h after a cut write", offset_ps, value));
          end
          register_write(address, new_value);
          register_read(address, value);
          if (value[15:0] != new_value[15:0]) begin
            error($sformatf("sweep %0d ps: repeated write gave %h", offset_ps, value));
          end
        end
        if (acknowledged) outcome_old++;
        else outcome_new++;
        register_read(WITNESS, value);
        if (value != WITNESS_VALUE) error($sformatf("sweep %0d ps: CONTROL changed to %h", offset_ps, value));
      end
    end
    register_write(address, '0);
    if (register_domain) register_write(WITNESS, '0);
    if (write) kind = "write";
    else kind = "read";
    if (register_domain) begin
      $display("%s: %s of %h across %0d register-side resets: %0d acknowledged, %0d cut", test_name, kind, address,
               points, outcome_old, outcome_new);
    end
    else begin
      $display("%s: %s of %h across %0d core resets: %0d took effect before the reset, %0d after it", test_name,
               kind, address, points, outcome_old, outcome_new);
    end
  endtask

  // Two reads of PERF_CYCLES agree with the bench's cycle count within the jitter of the crossing
  localparam int CYCLES_JITTER = 8;

  task automatic cycles_check();
    logic [31:0] first;
    logic [31:0] second;
    longint first_cycle;
    longint elapsed;
    register_read(PERF_CYCLES, first);
    first_cycle = cycle;
    repeat (50) @(posedge clk);
    register_read(PERF_CYCLES, second);
    elapsed = cycle - first_cycle;
    if (longint'(second - first) < elapsed - CYCLES_JITTER || longint'(second - first) > elapsed + CYCLES_JITTER) begin
      error($sformatf("PERF_CYCLES advanced by %0d over %0d cycles", second - first, elapsed));
    end
  endtask

  // Program
  task automatic run_program();
    int pc;
    logic [191:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [127:0] payload;
    logic [31:0] rdata;

    pc = 0;
    forever begin
      if (pc >= PROGRAM_WORDS) fatal("program runs past its end");
      word = program_memory[pc];
      pc++;
      op = word[191:184];
      a = word[183:160];
      b = word[159:144];
      c = word[143:128];
      payload = word[127:0];
      if ($isunknown(word)) fatal($sformatf("program word %0d unknown", pc - 1));
      case (op)
        OP_END: begin
          if (expected_next != int'(a)) begin
            error($sformatf("program booked %0d expected entries of %0d", expected_next, a));
          end
          return;
        end
        OP_LINE: send_line(payload, int'(a), 1'b0, int'(b), 0);
        OP_LINE_EITHER: send_line(payload, int'(a), 1'b1, int'(b), int'(c));
        OP_REG_WRITE: begin
          if (b[0]) register_write_later(c[7:0], payload[31:0], int'(a), b[1]);
          else register_write(c[7:0], payload[31:0]);
        end
        OP_REG_READ: begin
          register_read(c[7:0], rdata);
          if ((rdata & payload[63:32]) != payload[31:0]) begin
            error($sformatf("register %h read %h, expected %h under mask %h", c[7:0], rdata, payload[31:0],
                            payload[63:32]));
          end
        end
        OP_DRAIN: begin
          clear_of_edges();
          line_valid = 1'b0;
          drain(b[0]);
        end
        OP_WAIT: begin
          clear_of_edges();
          line_valid = 1'b0;
          repeat (int'(a)) @(posedge clk);
        end
        OP_READER: begin
          reader_mode = int'(b);
          reader_mask = payload[15:0];
          reader_request_percent = int'(payload[23:16]);
          reader_ready_percent = int'(payload[31:24]);
          reader_poll_bin = int'(payload[35:32]);
          reader_spacing = int'(payload[47:40]);
          reader_wait = 0;
          reader_paused = 1'b0;
          reader_start_cycle = cycle;
          reader_start_requests = requests_taken;
        end
        OP_PERF_END: perf_end(int'(b), c[0], payload[31:0], payload[63:32], payload[95:64], payload[127:96]);
        OP_REPORT: report();
        OP_CORE_RESET: begin
          core_reset_delay = int'(a);
          core_reset_cycles = int'(b);
          core_reset_offset = int'(c);
          -> core_reset_request;
        end
        OP_REG_RESET: begin
          register_reset_delay = int'(a);
          register_reset_cycles = int'(b);
          register_reset_offset = int'(c);
          register_reset_access = payload[0];
          -> register_reset_request;
        end
        OP_WAIT_RESET: begin
          clear_of_edges();
          line_valid = 1'b0;
          wait_resets_over();
        end
        OP_SWEEP: sweep(b[0], b[1], c[7:0], payload[31:0], payload[63:32], int'(payload[87:64]),
                        int'($signed(payload[119:104])), int'(payload[103:88]), int'(a));
        OP_GROUP_BEGIN: begin
          group_active = 1'b1;
          group_offset.delete();
          group_old.delete();
          group_new.delete();
          group_limit = -1;
          tracked_write_done = 1'b0;
        end
        OP_GROUP_CHECK: begin
          clear_of_edges();
          line_valid = 1'b0;
          group_check();
        end
        OP_REG_POLL: begin
          longint start;
          start = cycle;
          forever begin
            register_read(c[7:0], rdata);
            if ((rdata & payload[63:32]) == payload[31:0]) break;
            if (cycle - start > longint'(a)) begin
              fatal($sformatf("register %h still %h after %0d cycles, waiting for %h under mask %h", c[7:0], rdata,
                              a, payload[31:0], payload[63:32]));
            end
          end
        end
        OP_BACKLOG: begin
          if (b[0]) begin
            register_read(BIN_COUNT + 8'(c[3:0]), rdata);
            backlog_known[c[3:0]] = int'(rdata[8:0]);
            if (verbose) $display("bin %0d: backlog of %0d", c[3:0], rdata[8:0]);
          end
          else begin
            backlog_known[c[3:0]] = 0;
          end
          backlog_checked[c[3:0]] = b[0];
        end
        OP_CYCLES_CHECK: cycles_check();
        OP_IDLE_COUNT: idle_count();
        OP_IDLE_CHECK: idle_check(int'(a), payload[0], payload[1]);
        OP_READ_OUT: begin
          clear_of_edges();
          line_valid = 1'b0;
          wait_entries_read();
        end
        OP_HOLD_CHECK: begin
          clear_of_edges();
          line_valid = 1'b0;
          hold_check(int'(a), b[0]);
        end
        OP_PORT_CHECK: begin
          @(posedge reg_clk);
          if (payload[2] && irq != payload[0]) error($sformatf("irq %0d, expected %0d", irq, payload[0]));
          if (payload[3] && idle != payload[1]) error($sformatf("idle %0d, expected %0d", idle, payload[1]));
        end
        default: fatal($sformatf("unknown program op %h", op));
      endcase
    end
  endtask

  // Programs of one run, named in +test and separated by commas
  string programs [$];
  logic [31:0] random_start;

  function automatic void split_programs(input string names);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        programs.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Time to the next instant at which both clocks stand at their phase of time zero
  function automatic real realign_delay();
    longint period;
    longint register_period;
    longint x;
    longint y;
    longint common;
    longint now;
    longint next;
    period = longint'((clk_high + clk_low) * 1000.0 + 0.5);
    register_period = longint'(2000.0 * REG_HALF_PERIOD + 0.5);
    x = period;
    y = register_period;
    while (y != 0) begin
      longint rest;
      rest = x % y;
      x = y;
      y = rest;
    end
    common = period / x * register_period;
    now = longint'($realtime * 1000.0 + 0.5);
    next = (now / common + 1) * common;
    if (next - now < 20 * period) next += common;
    return real'(next - now) / 1000.0;
  endfunction

  initial begin
    logic [31:0] rdata;
    int cycles;

    wait (configured);
    random_start = random_state;
    for (int b = 0; b < 16; b++) inflight[b] = 0;
    for (int b = 0; b < 16; b++) backlog_known[b] = 0;
    split_programs(test_name);
    foreach (programs[index]) begin
      // A later program starts from both resets, as the first does
      if (index > 0) begin
        checking = 1'b0;
        set_core_reset(1'b0);
        set_register_reset(1'b0);
        flush_core_state();
        backlog_checked = '0;
        expected_next = 0;

        // Both clocks back at their phase of time zero and the bench's random numbers from their start,
        // so a sweep meets the same clock phases as in a run of its own
        #(realign_delay());
        random_state = random_start;
      end

      test_name = programs[index];
      program_memory[0] = '1;
      $readmemh({"tests/cases/", test_name, ".program.hex"}, program_memory);
      $readmemh({"tests/cases/", test_name, ".expected.hex"}, expected_memory);
      if (program_memory[0] === '1 || $isunknown(program_memory[0])) fatal({"no program for test ", test_name});
      $display("%s: clk %0.3f ns, reg_clk %0.1f ns", test_name, clk_period, 2.0 * REG_HALF_PERIOD);

      // Both resets released between edges
      #(20.0 * clk_period + 0.2);
      set_core_reset(1'b1);
      #(3.0);
      set_register_reset(1'b1);
      cycles = 0;
      while (!(line_ready && cov_req_ready)) begin
        @(posedge clk);
        cycles++;
        if (cycles > 500) fatal("line_ready and cov_req_ready never rose after reset");
      end
      checking = 1'b1;
      register_read(ID, rdata);
      if (rdata != ID_VALUE) error($sformatf("ID %h", rdata));

      run_program();

      // Nothing left over
      clear_of_edges();
      line_valid = 1'b0;
      drain(1'b0);
      for (int b = 0; b < 16; b++) begin
        if (expected_queue[b].size() > 0) begin
          error($sformatf("bin %0d: %0d entries never read", b, expected_queue[b].size()));
        end
      end
    end
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
