// Self-checking top-level testbench of honeyguide_dpd
`timescale 1ns / 1ps

module honeyguide_dpd_tb;

  localparam int LATENCY = 64;
  localparam int RESET_SETTLE = 6;
  localparam int CFG_SETTLE = 3;
  localparam int ACCESS_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 10;
  localparam logic [11:0] MBIST_START = 12'h030;
  localparam logic [11:0] MBIST_STATUS = 12'h031;
  localparam logic [11:0] MBIST_FAIL = 12'h032;
  // From the start's request to the accepting edge, and from the done edge to
  // the answer of a read that sees DONE, the crossings and the read take
  // about 60 core cycles together.
  localparam int CROSSING_CYCLES = 100;

  // Clocks and resets
  real core_period = 0.8138;
  real cfg_period = 4.0;
  real cfg_phase = 1.7319;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  longint core_cycle = 0;

  // Transmit and observation streams
  logic tx_in_valid = 1'b0;
  logic [15:0] tx_in_c0_i = '0;
  logic [15:0] tx_in_c0_q = '0;
  logic [15:0] tx_in_c1_i = '0;
  logic [15:0] tx_in_c1_q = '0;
  logic obs_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  wire tx_corr_valid;
  wire [15:0] tx_corr_up_i;
  wire [15:0] tx_corr_up_q;
  wire [15:0] tx_corr_lo_i;
  wire [15:0] tx_corr_lo_q;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;

  // Test mode, set by the register script
  logic test_mode = 1'b0;

  honeyguide_dpd dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .tx_in_valid(tx_in_valid),
    .tx_in_c0_i(tx_in_c0_i),
    .tx_in_c0_q(tx_in_c0_q),
    .tx_in_c1_i(tx_in_c1_i),
    .tx_in_c1_q(tx_in_c1_q),
    .tx_corr_valid(tx_corr_valid),
    .tx_corr_up_i(tx_corr_up_i),
    .tx_corr_up_q(tx_corr_up_q),
    .tx_corr_lo_i(tx_corr_lo_i),
    .tx_corr_lo_q(tx_corr_lo_q),
    .obs_valid(obs_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(test_mode)
  );

  // Run bookkeeping
  string test_name = "workload";
  int core_file = 0;
  int reg_file = 0;
  int errors = 0;
  bit core_done = 1'b0;
  bit reg_done = 1'b0;
  bit print_figures = 1'b0;
  bit print_test_figures = 1'b0;
  bit trace = 1'b0;
  longint watchdog_cycles = 0;
  longint first_error_cycle = 0;
  string figure_names[$];
  longint figure_values[$];

  bit finished = 1'b0;

  // The simulation stops only at the end of the time step, so the calling
  // process waits here and nothing more is printed after the verdict.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
      end
      $finish;
    end
    forever #1000;
  endtask

  function automatic void fail(string message);
    if (finished) return;
    if (errors == 0) first_error_cycle = core_cycle;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Deterministic filler for data that the design must ignore
  logic [31:0] filler_state = 32'h1d872b41;

  function automatic logic [15:0] filler();
    filler_state = {filler_state[30:0], filler_state[31] ^ filler_state[21] ^ filler_state[1] ^ filler_state[0]};
    return filler_state[15:0] ^ filler_state[31:16];
  endfunction

  function automatic logic [15:0] saturate_sum(logic [15:0] a, logic [15:0] b);
    int sum;
    sum = int'($signed(a)) + int'($signed(b));
    if (sum > 32767) return 16'h7fff;
    if (sum < -32768) return 16'h8000;
    return sum[15:0];
  endfunction

  // Clocks
  // Edges are scheduled on absolute times so that rounding to the time
  // precision never accumulates into the period.
  initial begin : clocks
    real period_plusarg;
    if ($value$plusargs("period_ns=%f", period_plusarg)) begin
      core_period = period_plusarg;
    end
    fork
      begin : core_clock
        real edge_time;
        edge_time = core_period / 2.0;
        forever begin
          #(edge_time - $realtime);
          clk_core = ~clk_core;
          edge_time = edge_time + core_period / 2.0;
        end
      end
      begin : cfg_clock
        real edge_time;
        edge_time = cfg_phase;
        forever begin
          #(edge_time - $realtime);
          clk_cfg = ~clk_cfg;
          edge_time = edge_time + cfg_period / 2.0;
        end
      end
    join_none
  end

  // Core cycle count and segments
  // A segment starts at the first core edge that samples rst_core_n high
  // after a reset. Stimulus times in the case files count from that edge.
  longint segment_base = 0;
  int segment = -1;
  bit core_in_reset = 1'b1;
  int core_releases = 0;
  bit core_reset_seen = 1'b1;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (!rst_core_n) begin
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      segment_base = core_cycle;
      segment = segment + 1;
    end
    // A failing run stops soon after its first error
    if (errors > 0 && core_cycle > first_error_cycle + 200) finish_run();
    if (watchdog_cycles != 0 && core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at core cycle %0d", core_cycle));
      finish_run();
    end
  end

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(posedge rst_core_n) core_releases++;

  function automatic longint relative_cycle();
    return core_cycle - segment_base;
  endfunction

  // A reset edge that falls close to a core clock edge makes the first
  // sampling edge ambiguous, so release times are moved off the edges.
  function automatic real clear_of_core_edges(real when);
    real phase;
    phase = when - core_period * $floor(when / core_period);
    phase = phase - core_period / 2.0;
    if (phase > -0.08 && phase < 0.08) return when + 0.2;
    return when;
  endfunction

  task automatic pulse_core_reset(real delay_ns, real width_ns);
    real release_time;
    #(delay_ns);
    rst_core_n = 1'b0;
    if (trace) $display("core reset at segment %0d cycle %0d", segment, relative_cycle());
    release_time = clear_of_core_edges($realtime + width_ns);
    #(release_time - $realtime);
    rst_core_n = 1'b1;
  endtask

  // Expected corrections
  typedef struct {
    longint accept_cycle;
    logic [15:0] up_i;
    logic [15:0] up_q;
    logic [15:0] lo_i;
    logic [15:0] lo_q;
    bit band;
    int delay;
    logic [15:0] spur_i;
    logic [15:0] spur_q;
    int slot;
    bit optional;
  } expected_t;

  typedef struct {
    longint cycle;
    logic [15:0] i;
    logic [15:0] q;
  } observation_t;

  expected_t expected[$];
  observation_t observations[$];
  logic [15:0] held_up_i = '0;
  logic [15:0] held_up_q = '0;
  logic [15:0] held_lo_i = '0;
  logic [15:0] held_lo_q = '0;
  int core_settle = 2 * RESET_SETTLE;
  longint corrections_seen = 0;
  longint first_correction = -1;
  longint last_correction = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint residual_power[8] = '{default: 0};
  longint residual_count[8] = '{default: 0};

  // Memory self-test as the ports show it. The accepting edge A lies after
  // the start's request, after the last strobe whose correction came and no
  // later than the first strobe that the start dropped or the start's
  // reg_ack. The done edge D is the edge before the held corrections fall to
  // zero, or else is taken from the first read that returns DONE.
  bit awaiting_done = 1'b0;
  int test_length = 0;
  longint test_request = -1;
  longint test_ack = -1;
  longint test_done_read = -1;
  int test_segment = -1;
  bit test_ended = 1'b1;
  longint last_served = -1;
  longint first_dropped = -1;
  bit cycles_measured = 1'b0;
  bit window_measured = 1'b0;
  longint measured_cycles = 0;
  real measured_start_ns = 0.0;
  real measured_done_ns = 0.0;

  function automatic real edge_time(longint cycle);
    return (real'(cycle) - 0.5) * core_period;
  endfunction

  function automatic bit corrections_held();
    return held_up_i != 0 || held_up_q != 0 || held_lo_i != 0 || held_lo_q != 0;
  endfunction

  // The next segment starts at the done edge
  function automatic void end_test_segment(longint done_edge, bit exact);
    longint start_low;
    longint start_high;
    start_low = test_request + 1;
    if (last_served + 1 > start_low) start_low = last_served + 1;
    start_high = test_ack;
    if (first_dropped >= 0 && first_dropped < start_high) start_high = first_dropped;
    if (exact) begin
      if (done_edge - test_length < start_low || done_edge - test_length > start_high) begin
        fail($sformatf("test ended at core cycle %0d, %0d to %0d cycles after its start, expected %0d",
          done_edge, done_edge - start_high, done_edge - start_low, test_length));
      end
      if (!window_measured) begin
        window_measured = 1'b1;
        measured_start_ns = edge_time(start_high);
        measured_done_ns = edge_time(done_edge);
      end
    end
    if (trace && exact) $display("test done at core cycle %0d, accepting edge %0d to %0d", done_edge, start_low, start_high);
    if (trace && !exact) $display("test done by core cycle %0d from the DONE read", done_edge);
    awaiting_done = 1'b0;
    test_ended = 1'b1;
    observations.delete();
    held_up_i = '0;
    held_up_q = '0;
    held_lo_i = '0;
    held_lo_q = '0;
    segment = segment + 1;
    segment_base = done_edge;
  endfunction

  // Correction monitor
  // Every output is judged in every cycle once the reset has acted: the
  // strobe exactly 64 cycles after each accepted input, and the data held
  // between strobes and zero after a reset.
  task automatic monitor_outputs();
    bit due;
    expected_t entry;
    observation_t observation;
    logic [15:0] band_i;
    logic [15:0] band_q;

    if (core_settle > 0) begin
      core_settle--;
      return;
    end

    due = expected.size() > 0 && expected[0].accept_cycle + longint'(LATENCY) == core_cycle;

    // Strobes around the start of a test. Once one is dropped, and from the
    // start's reg_ack on, none may be served.
    if (due && expected[0].optional) begin
      if (first_dropped >= 0 || (test_ack >= 0 && expected[0].accept_cycle >= test_ack)) begin
        void'(expected.pop_front());
        due = 1'b0;
      end else if (tx_corr_valid !== 1'b1) begin
        first_dropped = expected[0].accept_cycle;
        void'(expected.pop_front());
        due = 1'b0;
      end
    end

    if (tx_corr_valid !== due) begin
      fail($sformatf("tx_corr_valid is %b at core cycle %0d, expected %b", tx_corr_valid, core_cycle, due));
    end
    if (tx_corr_valid === 1'b1) begin
      if (expected.size() > 0) begin
        int latency;
        latency = int'(core_cycle - expected[0].accept_cycle);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      if (first_correction < 0) first_correction = core_cycle;
      last_correction = core_cycle;
      corrections_seen++;
    end

    if (due) begin
      entry = expected.pop_front();
      held_up_i = entry.up_i;
      held_up_q = entry.up_q;
      held_lo_i = entry.lo_i;
      held_lo_q = entry.lo_q;
      last_served = entry.accept_cycle;
    end

    // End of a test
    if (awaiting_done && expected.size() == 0 && corrections_held() && tx_corr_up_i === '0 && tx_corr_up_q === '0
        && tx_corr_lo_i === '0 && tx_corr_lo_q === '0) begin
      end_test_segment(core_cycle - 1, 1'b1);
    end
    if (tx_corr_up_i !== held_up_i || tx_corr_up_q !== held_up_q || tx_corr_lo_i !== held_lo_i || tx_corr_lo_q !== held_lo_q) begin
      fail($sformatf("corrections %h %h %h %h at core cycle %0d, expected %h %h %h %h",
        tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q, core_cycle,
        held_up_i, held_up_q, held_lo_i, held_lo_q));
    end

    // Close the loop with the correction that the design applied
    if (due) begin
      band_i = entry.band ? tx_corr_lo_i : tx_corr_up_i;
      band_q = entry.band ? tx_corr_lo_q : tx_corr_up_q;
      observation.cycle = core_cycle + longint'(entry.delay);
      observation.i = saturate_sum(entry.spur_i, band_i);
      observation.q = saturate_sum(entry.spur_q, band_q);
      begin
        int position;
        position = observations.size();
        while (position > 0 && observations[position - 1].cycle > observation.cycle) position--;
        if (position > 0 && observations[position - 1].cycle == observation.cycle) begin
          fail("two observations fall on one core cycle");
        end
        observations.insert(position, observation);
      end
      if (entry.slot >= 0) begin
        residual_power[entry.slot] += longint'($signed(observation.i)) * longint'($signed(observation.i))
          + longint'($signed(observation.q)) * longint'($signed(observation.q));
        residual_count[entry.slot]++;
      end
    end
  endtask

  // Observation driver
  task automatic drive_observation();
    if (observations.size() > 0 && observations[0].cycle == core_cycle + 1) begin
      observation_t observation;
      observation = observations.pop_front();
      obs_valid = 1'b1;
      obs_i = observation.i;
      obs_q = observation.q;
    end else begin
      obs_valid = 1'b0;
      obs_i = filler();
      obs_q = filler();
    end
  endtask

  // Carrier driver
  typedef enum {
    RECORD_NONE,
    RECORD_STROBE,
    RECORD_RESET,
    RECORD_TEST_END,
    RECORD_END
  } record_kind_t;

  typedef struct {
    record_kind_t kind;
    int mode;
    longint rel;
    int width_ps;
    logic [15:0] c0_i;
    logic [15:0] c0_q;
    logic [15:0] c1_i;
    logic [15:0] c1_q;
    bit accepted;
    bit optional;
    bit band;
    int delay;
    logic [15:0] spur_i;
    logic [15:0] spur_q;
    logic [15:0] up_i;
    logic [15:0] up_q;
    logic [15:0] lo_i;
    logic [15:0] lo_q;
  } record_t;

  typedef struct {
    int slot_a;
    int slot_b;
    longint num;
    longint den;
  } compare_t;

  record_t record;
  int record_segment = 0;
  int slot = -1;
  compare_t compares[$];
  longint last_strobe = -1000;

  task automatic read_record();
    string kind;
    int fields;
    int flags;
    record.kind = RECORD_NONE;
    while (record.kind == RECORD_NONE) begin
      fields = $fscanf(core_file, " %s", kind);
      if (fields != 1) begin
        fail("core stream ends without an end record");
        record.kind = RECORD_END;
        record.rel = 0;
        return;
      end
      case (kind)
        "S": begin
          record.kind = RECORD_STROBE;
          fields = $fscanf(core_file, " %d %h %h %h %h %d %d %d %h %h %h %h %h %h", record.rel,
            record.c0_i, record.c0_q, record.c1_i, record.c1_q, flags, record.band, record.delay,
            record.spur_i, record.spur_q, record.up_i, record.up_q, record.lo_i, record.lo_q);
          record.accepted = flags[0];
          record.optional = flags[1];
          if (fields != 14) fail("bad strobe record");
        end
        "R": begin
          record.kind = RECORD_RESET;
          fields = $fscanf(core_file, " %d %d %d", record.mode, record.rel, record.width_ps);
          if (fields != 3) fail("bad reset record");
        end
        "M": begin
          fields = $fscanf(core_file, " %d", slot);
          if (fields != 1 || slot >= 8) fail("bad slot record");
        end
        "C": begin
          compare_t compare;
          fields = $fscanf(core_file, " %d %d %d %d", compare.slot_a, compare.slot_b, compare.num, compare.den);
          if (fields != 4) fail("bad compare record");
          compares.push_back(compare);
        end
        "X": begin
          record.kind = RECORD_TEST_END;
          fields = $fscanf(core_file, " %d", record.rel);
          if (fields != 1) fail("bad test end record");
        end
        "E": begin
          record.kind = RECORD_END;
          fields = $fscanf(core_file, " %d", record.rel);
          if (fields != 1) fail("bad end record");
        end
        default: begin
          fail($sformatf("unknown core record %s", kind));
        end
      endcase
    end
  endtask

  task automatic drive_idle_carrier();
    tx_in_valid = 1'b0;
    tx_in_c0_i = filler();
    tx_in_c0_q = filler();
    tx_in_c1_i = filler();
    tx_in_c1_q = filler();
  endtask

  // Strobes keep coming every 20 cycles while the core is in reset, so
  // the reset always meets live traffic. The design must ignore them.
  task automatic drive_reset_traffic();
    drive_idle_carrier();
    if (core_cycle + 1 - last_strobe >= 20) begin
      tx_in_valid = 1'b1;
      last_strobe = core_cycle + 1;
    end
  endtask

  // Records of a segment that a reset cut short are dropped up to the
  // reset record, and the stream goes on with the next segment.
  task automatic skip_segment();
    while (record.kind != RECORD_RESET && record.kind != RECORD_END) read_record();
    if (record.kind == RECORD_RESET) begin
      record_segment++;
      read_record();
    end
  endtask

  task automatic drive_carrier();
    longint next_rel;

    drive_idle_carrier();
    if (core_done || awaiting_done) return;
    if (core_in_reset || segment < record_segment) begin
      drive_reset_traffic();
      return;
    end

    next_rel = relative_cycle() + 1;
    if ((record.kind == RECORD_STROBE || (record.kind == RECORD_RESET && record.mode == 0)) && record.rel < next_rel) begin
      fail($sformatf("core stream behind at relative cycle %0d", next_rel));
      finish_run();
    end

    case (record.kind)
      RECORD_STROBE: begin
        if (record.rel == next_rel) begin
          tx_in_valid = 1'b1;
          tx_in_c0_i = record.c0_i;
          tx_in_c0_q = record.c0_q;
          tx_in_c1_i = record.c1_i;
          tx_in_c1_q = record.c1_q;
          last_strobe = core_cycle + 1;
          if (record.accepted) begin
            expected_t entry;
            entry.accept_cycle = core_cycle + 1;
            entry.up_i = record.up_i;
            entry.up_q = record.up_q;
            entry.lo_i = record.lo_i;
            entry.lo_q = record.lo_q;
            entry.band = record.band;
            entry.delay = record.delay;
            entry.spur_i = record.spur_i;
            entry.spur_q = record.spur_q;
            entry.slot = slot;
            entry.optional = record.optional;
            expected.push_back(entry);
          end
          read_record();
        end
      end
      RECORD_RESET: begin
        if (record.mode == 0 && record.rel == next_rel) begin
          fork
            pulse_core_reset(core_period / 4.0, real'(record.width_ps) / 1000.0);
          join_none
          record_segment++;
          read_record();
        end
      end
      // Once the test of this segment has started, the next segment's records
      // wait for its done edge
      RECORD_TEST_END: begin
        if (test_segment == segment && !test_ended) begin
          awaiting_done = 1'b1;
          record_segment++;
          read_record();
        end
      end
      RECORD_END: begin
        if (record.rel <= next_rel) core_done = 1'b1;
      end
      default: ;
    endcase
  endtask

  always @(negedge clk_core) begin
    if (core_reset_seen) begin
      core_reset_seen = 1'b0;
      expected.delete();
      observations.delete();
      held_up_i = '0;
      held_up_q = '0;
      held_lo_i = '0;
      held_lo_q = '0;
      core_settle = RESET_SETTLE;
      test_ended = 1'b1;
      if (segment == record_segment) skip_segment();
    end
    if (core_file != 0) begin
      monitor_outputs();
      drive_observation();
      drive_carrier();
    end
  end

  // Register host
  int cfg_settle = 2 * CFG_SETTLE;
  bit access_open = 1'b0;
  bit back_to_back = 1'b0;
  longint cfg_cycle = 0;
  longint cfg_release_cycle = 0;

  always @(posedge clk_cfg) cfg_cycle++;

  // No acknowledge may come without an open access, none may last more
  // than one cycle, and none may come while the configuration domain is in
  // reset.
  longint acked_cycle = -1;
  logic last_ack = 1'b0;

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      access_open = 1'b0;
      if (cfg_settle > 0) begin
        cfg_settle--;
      end else begin
        if (reg_ack !== 1'b0) fail("reg_ack during configuration reset");
        if (reg_irq !== 1'b0) fail("reg_irq during configuration reset");
      end
    end else if (cfg_settle == 0) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && last_ack === 1'b1) fail("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && !access_open && acked_cycle != cfg_cycle) fail("reg_ack with no access open");
    end
    last_ack = reg_ack;
  end

  task automatic start_access(bit we, logic [11:0] addr, logic [31:0] wdata);
    if (!back_to_back) begin
      reg_req = 1'b0;
      @(negedge clk_cfg);
    end
    back_to_back = 1'b0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    access_open = 1'b1;
  endtask

  // Outcome of the last access started with the start command
  bit started_err = 1'b0;

  task automatic finish_access(output bit err, output logic [31:0] rdata, output bit answered);
    int waited;
    answered = 1'b0;
    err = 1'b0;
    rdata = '0;
    waited = 0;
    while (!answered) begin
      @(negedge clk_cfg);
      if (!rst_cfg_n) return;
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        acked_cycle = cfg_cycle;
        err = reg_err;
        rdata = reg_rdata;
        if (reg_err !== 1'b0 && reg_err !== 1'b1) fail("reg_err unknown with reg_ack");
        if ((reg_we || reg_err) && reg_rdata !== '0) fail($sformatf("reg_rdata %h not zero on a write or error", reg_rdata));
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", reg_addr));
        finish_run();
      end
    end
    access_open = 1'b0;
    if (!back_to_back) reg_req = 1'b0;
  endtask

  task automatic check_answer(string what, bit err, logic [31:0] rdata, int expect_err,
                              logic [31:0] expect_data, logic [31:0] mask);
    if (expect_err != 2 && err != expect_err[0]) begin
      fail($sformatf("%s: reg_err %b, expected %0d", what, err, expect_err));
    end else if (!err && ((rdata ^ expect_data) & mask) != 0) begin
      fail($sformatf("%s: read %h, expected %h under mask %h", what, rdata, expect_data, mask));
    end
  endtask

  task automatic register_access(bit we, logic [11:0] addr, logic [31:0] wdata, int expect_err,
                                 logic [31:0] expect_data, logic [31:0] mask, output logic [31:0] rdata);
    bit err;
    bit answered;
    start_access(we, addr, wdata);
    finish_access(err, rdata, answered);
    if (!answered) begin
      fail($sformatf("access to %h cut by a configuration reset", addr));
      return;
    end
    check_answer($sformatf("%s %h", we ? "write" : "read", addr), err, rdata, expect_err, expect_data, mask);
    if (trace) begin
      $display("access %s %h %h err %b rdata %h done at segment %0d cycle %0d", we ? "write" : "read", addr, wdata,
        err, rdata, segment, relative_cycle());
    end
  endtask

  task automatic wait_core(int target_segment, longint target_rel);
    while (segment < target_segment || (segment == target_segment && relative_cycle() < target_rel) || core_in_reset) begin
      @(negedge clk_cfg);
    end
  endtask

  // A request in flight stays up until the reset, as it would at a host that
  // is reset with the block. An answer before the reset means the script
  // placed the reset too late.
  task automatic reset_configuration(real delay_ns, real width_ns);
    real assert_time;
    assert_time = $realtime + delay_ns;
    while (assert_time - $realtime > 0.001) begin
      #((assert_time - $realtime < 0.5) ? assert_time - $realtime : 0.5);
      if (reg_req && reg_ack === 1'b1) begin
        fail("access answered before the configuration reset");
        reg_req = 1'b0;
      end
    end
    reg_req = 1'b0;
    rst_cfg_n = 1'b0;
    access_open = 1'b0;
    cfg_settle = CFG_SETTLE;
    back_to_back = 1'b0;
    #(width_ns);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_release_cycle = cfg_cycle;
    cfg_settle = 0;
    // The next access starts at the release, so the first edge after the
    // reset already sees the request.
    back_to_back = 1'b1;
  endtask

  // The first read that returns DONE bounds the test from above, with its
  // request: the figure is never below the specified length.
  function automatic void done_read(logic [31:0] status);
    longint cycles;
    if (status[1] !== 1'b1 || test_done_read >= 0 || test_request < 0) return;
    test_done_read = core_cycle;
    cycles = test_done_read - test_request;
    if (cycles < test_length || cycles > test_length + CROSSING_CYCLES) begin
      fail($sformatf("DONE read %0d cycles after the start's request, expected %0d and at most %0d more", cycles,
        test_length, CROSSING_CYCLES));
    end
    if (!cycles_measured) begin
      cycles_measured = 1'b1;
      measured_cycles = cycles;
    end
  endfunction

  // Status reads back to back through a test, until DONE. No read may return
  // part of a record, and PASS reads 0 until DONE.
  task automatic watch_test(logic [31:0] final_status, logic [31:0] record_word, int needed);
    logic [31:0] status;
    logic [31:0] failure;
    bit done_seen;
    bit failed_seen;
    int reads;
    int busy_reads;
    int failed_reads;
    done_seen = 1'b0;
    failed_seen = 1'b0;
    reads = 0;
    busy_reads = 0;
    failed_reads = 0;
    while (!done_seen && reads < 20000 && errors < MAX_ERRORS) begin
      back_to_back = 1'b1;
      register_access(1'b0, MBIST_STATUS, '0, 0, '0, '0, status);
      if ((status & ~32'h0000ff07) != 0) fail($sformatf("MBIST_STATUS %h has bits outside its fields", status));
      if (status[1] !== 1'b1 && status[15:8] != 0) fail($sformatf("MBIST_STATUS %h: PASS before DONE", status));
      if (failed_seen && status[2] !== 1'b1) fail("FAILED fell during the test");
      done_read(status);
      if (status[0] === status[1]) fail($sformatf("MBIST_STATUS %h after the start: BUSY and DONE alike", status));
      if (status[1] === 1'b1) begin
        done_seen = 1'b1;
        if ((status[15:0] & 16'hff06) != (final_status[15:0] & 16'hff06)) begin
          fail($sformatf("MBIST_STATUS %h at DONE, expected %h", status, final_status));
        end
      end
      if (status[0] === 1'b1) busy_reads++;
      if (status[2] === 1'b1) failed_seen = 1'b1;
      if (status[2] === 1'b1 && status[1] !== 1'b1) failed_reads++;

      back_to_back = 1'b1;
      register_access(1'b0, MBIST_FAIL, '0, 0, '0, '0, failure);
      if (failure != 0 && failure != record_word) begin
        fail($sformatf("MBIST_FAIL %h, expected 0 or %h", failure, record_word));
      end
      if (done_seen && failure != record_word) begin
        fail($sformatf("MBIST_FAIL %h after DONE, expected %h", failure, record_word));
      end
      reads += 2;
    end
    register_access(1'b0, MBIST_STATUS, '0, 0, final_status, 32'hffffffff, status);
    if (!done_seen) fail("DONE never read while watching the test");
    if (busy_reads == 0) fail("BUSY never read while watching the test");
    if (failed_reads < needed) fail("no read saw FAILED before DONE");
    if (trace) $display("watched %0d reads, %0d busy, %0d failed before DONE", reads, busy_reads, failed_reads);
  endtask

  // Register script
  task automatic run_register_script();
    string command;
    int fields;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    int expect_err;
    int count;
    int target_segment;
    longint target_rel;
    int delay_ps;
    int width_ps;
    bit we;
    bit err;
    bit answered;
    string name;

    forever begin
      fields = $fscanf(reg_file, " %s", command);
      if (fields != 1) begin
        fail("register script ends without an end command");
        return;
      end
      case (command)
        "wait": begin
          fields = $fscanf(reg_file, " %d %d", target_segment, target_rel);
          wait_core(target_segment, target_rel);
        end
        "deadline": begin
          fields = $fscanf(reg_file, " %d %d", target_segment, target_rel);
          if (segment > target_segment || (segment == target_segment && relative_cycle() >= target_rel)) begin
            fail($sformatf("register step late: segment %0d cycle %0d, deadline %0d %0d",
              segment, relative_cycle(), target_segment, target_rel));
          end
        end
        "waitrelease": begin
          fields = $fscanf(reg_file, " %d", count);
          wait (core_releases >= count);
          back_to_back = 1'b1;
          @(negedge clk_cfg);
        end
        "idle": begin
          fields = $fscanf(reg_file, " %d", count);
          reg_req = 1'b0;
          repeat (count) @(negedge clk_cfg);
        end
        "b2b": begin
          back_to_back = 1'b1;
        end
        "write": begin
          fields = $fscanf(reg_file, " %h %h %d", addr, data, expect_err);
          register_access(1'b1, addr, data, expect_err, '0, '0, rdata);
        end
        "read": begin
          fields = $fscanf(reg_file, " %h %h %h %d", addr, data, mask, expect_err);
          register_access(1'b0, addr, '0, expect_err, data, mask, rdata);
        end
        // Read-modify-write, so that the bits outside the mask keep the design's own values
        "modify": begin
          fields = $fscanf(reg_file, " %h %h %h", addr, mask, data);
          register_access(1'b0, addr, '0, 0, '0, '0, rdata);
          register_access(1'b1, addr, (rdata & ~mask) | (data & mask), 0, '0, '0, rdata);
        end
        "poll": begin
          fields = $fscanf(reg_file, " %h %h %h %d", addr, mask, data, count);
          rdata = ~data;
          while (count > 0 && (rdata & mask) != (data & mask)) begin
            register_access(1'b0, addr, '0, 0, '0, '0, rdata);
            count--;
          end
          if ((rdata & mask) != (data & mask)) fail($sformatf("poll of %h never read %h", addr, data));
        end
        "start": begin
          fields = $fscanf(reg_file, " %d %h %h", we, addr, data);
          start_access(we, addr, data);
        end
        "finish": begin
          fields = $fscanf(reg_file, " %h %h %d", data, mask, expect_err);
          finish_access(err, rdata, answered);
          started_err = err;
          if (!answered) fail("started access cut by a configuration reset");
          else check_answer($sformatf("access to %h", reg_addr), err, rdata, expect_err, data, mask);
          if (trace) begin
            $display("access %h err %b rdata %h done at segment %0d cycle %0d", reg_addr, err, rdata,
              segment, relative_cycle());
          end
        end
        // A refused core read must leave the read data as it was
        "after": begin
          logic [31:0] refused_data;
          fields = $fscanf(reg_file, " %h %h %h %h", addr, refused_data, data, mask);
          register_access(1'b0, addr, '0, 0, started_err ? refused_data : data, mask, rdata);
        end
        "readeither": begin
          logic [31:0] other;
          fields = $fscanf(reg_file, " %h %h %h %h", addr, data, other, mask);
          register_access(1'b0, addr, '0, 0, '0, '0, rdata);
          if (((rdata ^ data) & mask) != 0 && ((rdata ^ other) & mask) != 0) begin
            fail($sformatf("read %h: %h, expected %h or %h under mask %h", addr, rdata, data, other, mask));
          end
        end
        "teststart": begin
          fields = $fscanf(reg_file, " %h %d", data, test_length);
          start_access(1'b1, MBIST_START, data);
          test_request = core_cycle;
          test_segment = segment;
          test_ended = 1'b0;
          test_ack = -1;
          test_done_read = -1;
          first_dropped = -1;
          finish_access(err, rdata, answered);
          test_ack = core_cycle;
          if (!answered) fail("start of a test cut by a configuration reset");
          else if (err) fail($sformatf("start of a test with mask %h refused", data));
          if (trace) $display("test start requested at core cycle %0d, acknowledged at %0d", test_request, test_ack);
        end
        "testdone": begin
          fields = $fscanf(reg_file, " %d", count);
          rdata = '0;
          while (count > 0 && rdata[1] !== 1'b1) begin
            register_access(1'b0, MBIST_STATUS, '0, 0, '0, '0, rdata);
            done_read(rdata);
            count--;
          end
          if (rdata[1] !== 1'b1) begin
            fail("MBIST_STATUS never read DONE");
          end else if (!test_ended) begin
            if (!awaiting_done) fail("DONE read before the core stream reached the end of the test");
            else if (corrections_held()) fail("corrections did not fall to zero at the end of the test");
            end_test_segment(core_cycle, 1'b0);
          end
        end
        // From the first cycle after a configuration reset a field may read 0.
        // A read answered at the sixth clk_cfg edge after the release, five
        // after the first that samples rst_cfg_n high, gives the core's status.
        "cfgwindow": begin
          int edge_number;
          fields = $fscanf(reg_file, " %h %h", data, mask);
          edge_number = 0;
          while (edge_number < 8 && errors < MAX_ERRORS) begin
            back_to_back = 1'b1;
            register_access(1'b0, MBIST_STATUS, '0, 0, '0, '0, rdata);
            edge_number = int'(cfg_cycle - cfg_release_cycle);
            if (edge_number >= 6 && ((rdata ^ data) & mask) != 0) begin
              fail($sformatf("MBIST_STATUS %h at clk_cfg edge %0d after the reset, expected %h", rdata, edge_number, data));
            end else if ((rdata & ~data & mask) != 0) begin
              fail($sformatf("MBIST_STATUS %h at clk_cfg edge %0d after the reset, expected %h or less", rdata,
                edge_number, data));
            end
          end
        end
        "watch": begin
          logic [31:0] final_status;
          logic [31:0] record_word;
          int needed;
          fields = $fscanf(reg_file, " %h %h %d", final_status, record_word, needed);
          watch_test(final_status, record_word, needed);
        end
        "testmode": begin
          fields = $fscanf(reg_file, " %d", count);
          @(negedge clk_cfg);
          test_mode = count[0];
        end
        "corepulse": begin
          fields = $fscanf(reg_file, " %d %d", delay_ps, width_ps);
          fork
            pulse_core_reset(real'(delay_ps) / 1000.0, real'(width_ps) / 1000.0);
          join_none
        end
        "cfgreset": begin
          fields = $fscanf(reg_file, " %d %d", delay_ps, width_ps);
          reset_configuration(real'(delay_ps) / 1000.0, real'(width_ps) / 1000.0);
        end
        "irq": begin
          fields = $fscanf(reg_file, " %d", count);
          @(negedge clk_cfg);
          if (reg_irq !== count[0]) fail($sformatf("reg_irq is %b, expected %0d", reg_irq, count));
        end
        "figure": begin
          longint low;
          longint high;
          fields = $fscanf(reg_file, " %s %h %d %d", name, addr, low, high);
          register_access(1'b0, addr, '0, 0, '0, '0, rdata);
          if (longint'(rdata) < low || longint'(rdata) > high) begin
            fail($sformatf("%s is %0d, outside %0d to %0d", name, rdata, low, high));
          end
          figure_names.push_back(name);
          figure_values.push_back(longint'(rdata));
        end
        "end": begin
          reg_req = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("unknown register command %s", command));
          return;
        end
      endcase
      if (fields < 1) fail($sformatf("bad register command %s", command));
      if (errors >= MAX_ERRORS) finish_run();
    end
  endtask

  // The cases lie in tests/cases beside the bench's own folder, so that a
  // patched copy of the sources reads its own cases from wherever it runs.
  function automatic string case_folder();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int k = path.len() - 1; k >= 0; k--) begin
      if (path[k] == "/") begin
        slashes++;
        if (slashes == 2) return {path.substr(0, k), "tests/cases/"};
      end
    end
    return "tests/cases/";
  endfunction

  // Run
  initial begin : run
    string line;
    string kind;
    int fields;
    int count;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    core_file = $fopen({case_folder(), test_name, ".core.txt"}, "r");
    reg_file = $fopen({case_folder(), test_name, ".reg.txt"}, "r");
    if (core_file == 0 || reg_file == 0) begin
      $display("ERROR: no case files for test %s in %s", test_name, case_folder());
      errors++;
      finish_run();
    end
    // Each case file opens with a line that names its generator
    if ($fgets(line, core_file) == 0 || $fgets(line, reg_file) == 0) begin
      $display("ERROR: empty case files for test %s", test_name);
      errors++;
      finish_run();
    end
    fields = $fscanf(core_file, " %s %d %d", kind, watchdog_cycles, count);
    print_figures = count[0];
    print_test_figures = count[1];
    if (fields != 3 || kind != "H") begin
      $display("ERROR: bad header in the core stream of %s", test_name);
      errors++;
      finish_run();
    end
    read_record();
    $display("Running %s", test_name);

    // Power-on reset of both domains
    repeat (8) @(negedge clk_cfg);
    #(0.3);
    rst_cfg_n = 1'b1;
    cfg_settle = 0;
    repeat (20) @(negedge clk_core);
    #(core_period / 4.0);
    rst_core_n = 1'b1;

    fork
      begin
        run_register_script();
        reg_done = 1'b1;
      end
    join_none

    while (!(core_done && reg_done) && errors < MAX_ERRORS) @(negedge clk_core);
    if (errors < MAX_ERRORS) begin
      repeat (4 * LATENCY) @(negedge clk_core);
      if (expected.size() != 0) fail($sformatf("%0d corrections never came", expected.size()));
      foreach (compares[k]) begin
        real mean_a;
        real mean_b;
        longint count_a;
        longint count_b;
        count_a = residual_count[compares[k].slot_a];
        count_b = residual_count[compares[k].slot_b];
        mean_a = count_a > 0 ? real'(residual_power[compares[k].slot_a]) / real'(count_a) : 0.0;
        mean_b = count_b > 0 ? real'(residual_power[compares[k].slot_b]) / real'(count_b) : 0.0;
        $display("Residual power %0.1f over %0d samples, then %0.1f over %0d samples", mean_a, count_a,
          mean_b, count_b);
        if (count_a == 0 || count_b == 0 || mean_b * real'(compares[k].den) > mean_a * real'(compares[k].num)) begin
          fail($sformatf("residual power did not fall to %0d/%0d", compares[k].num, compares[k].den));
        end
      end
    end
    if (print_figures && errors == 0) begin
      real interval;
      interval = corrections_seen > 1 ? real'(last_correction - first_correction) / real'(corrections_seen - 1) : 0.0;
      if (interval == $floor(interval)) $display("FIGURE sample_interval_cycles %0d", longint'(interval));
      else $display("FIGURE sample_interval_cycles %0.3f", interval);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      foreach (figure_names[k]) $display("FIGURE %s %0d", figure_names[k], figure_values[k]);
    end
    if (print_test_figures && !(cycles_measured && window_measured)) fail("no test had its length measured");
    if (print_test_figures && errors == 0) begin
      $display("FIGURE mbist_cycles %0d", measured_cycles);
      $display("FIGURE mbist_start_ns %0d", longint'($ceil(measured_start_ns)));
      $display("FIGURE mbist_done_ns %0d", longint'($floor(measured_done_ns)));
    end
    $display("%0d corrections checked, latency %0d to %0d cycles", corrections_seen, latency_min, latency_max);
    finish_run();
  end

endmodule
