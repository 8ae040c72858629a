// Unit testbench for reg_interface and core_bridge with a stand-in core_control
`timescale 1ps / 1ps

module tb_crossing;
  import dpd_pkg::*;

  // Run length and reset rate
  int accesses = 20000;
  int reset_gap_ns = 3000;

  // Clocks near 1228.8 and 250 MHz, random ratio and phase
  int core_period;
  int cfg_period;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    int core_phase;
    int cfg_phase;
    if (!$value$plusargs("accesses=%d", accesses)) accesses = 20000;
    if (!$value$plusargs("reset_gap_ns=%d", reset_gap_ns)) reset_gap_ns = 3000;
    core_period = 780 + $urandom_range(0, 70);
    cfg_period = 3800 + $urandom_range(0, 400);
    if ($value$plusargs("core_period=%d", core_period)) core_period = core_period + $urandom_range(0, 20);
    if ($value$plusargs("cfg_period=%d", cfg_period)) cfg_period = cfg_period + $urandom_range(0, 20);
    core_phase = $urandom_range(0, core_period);
    cfg_phase = $urandom_range(0, cfg_period);
    $display("cdc: core period %0d ps, configuration period %0d ps", core_period, cfg_period);
    fork
      begin
        #(core_phase);
        forever begin
          #(core_period / 2);
          clk_core = 1'b1;
          #(core_period - core_period / 2);
          clk_core = 1'b0;
        end
      end
      begin
        #(cfg_phase);
        forever begin
          #(cfg_period / 2);
          clk_cfg = 1'b1;
          #(cfg_period - cfg_period / 2);
          clk_cfg = 1'b0;
        end
      end
    join_none
  end

  // Resets
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
  end
  logic rst_core;
  logic rst_cfg;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .test_mode(1'b0),
    .rst(rst_core)
  );

  reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_n_async(rst_cfg_n),
    .test_mode(1'b0),
    .rst(rst_cfg)
  );

  // Design under test
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic req_level;
  core_request_t request;
  logic ack_level;
  core_response_t response;
  logic cfg_rst_flag;
  logic cfg_rst_echo;
  logic core_rst_flag;
  logic core_rst_echo;
  logic cmd_valid;
  core_request_t cmd;
  logic cmd_done;
  core_response_t cmd_response;
  logic core_ready;
  logic adapting;
  logic frozen;
  logic [3:0] sticky;

  reg_interface u_regs (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .test_enable(1'b0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .req_level(req_level),
    .request(request),
    .ack_level(ack_level),
    .response(response),
    .cfg_rst_flag(cfg_rst_flag),
    .cfg_rst_echo(cfg_rst_echo),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .core_ready(core_ready),
    .adapting(adapting),
    .frozen(frozen),
    .sticky(sticky),
    .test_started(1'b0),
    .test_done(1'b0),
    .test_failed(1'b0),
    .test_pass(8'd0),
    .test_record(15'd0)
  );

  core_bridge u_bridge (
    .clk(clk_core),
    .rst(rst_core),
    .test_enable(1'b0),
    .req_level(req_level),
    .request(request),
    .ack_level(ack_level),
    .response(response),
    .cfg_rst_flag(cfg_rst_flag),
    .cfg_rst_echo(cfg_rst_echo),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .cmd_valid(cmd_valid),
    .cmd(cmd),
    .cmd_done(cmd_done),
    .cmd_response(cmd_response)
  );

  // Failure count and statistics
  int failures = 0;
  int stat_accesses = 0;
  int stat_local = 0;
  int stat_commands = 0;
  int stat_commits = 0;
  int stat_executed = 0;
  int stat_core_ok = 0;
  int stat_core_err = 0;
  int stat_cfg_abandoned = 0;
  int stat_core_resets = 0;
  int stat_core_resets_short = 0;
  int stat_cfg_resets = 0;
  int stat_cfg_resets_short = 0;
  int stat_resets_in_flight = 0;
  int stat_first_cycle = 0;
  int stat_status_checks = 0;
  int stat_irq_checks = 0;

  function automatic void fail(input string what);
    failures++;
    if (failures <= 30) $display("FAIL %0t ps: %s", $time, what);
  endfunction

  // Scoreboard of core operations, by the tag that CORE_WDATA1 carries
  core_request_t expected_payload [int];
  int executions [int];
  bit answered [int];
  bit answer_err [int];
  logic [127:0] answer_rdata [int];
  longint abandoned_at [int];

  // Reset history
  int cfg_epoch_now = 0;
  int core_reset_count = 0;
  int cfg_reset_count = 0;
  longint last_not_ready = 0;

  always @(negedge rst_core_n) begin
    core_reset_count++;
    if (req_level || u_bridge.state != 0) stat_resets_in_flight++;
  end

  longint last_cfg_reset_at = 0;

  always @(negedge rst_cfg_n) begin
    cfg_reset_count++;
    cfg_epoch_now++;
    last_cfg_reset_at = $time;
    if (req_level || u_bridge.state != 0) stat_resets_in_flight++;
    reg_req = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!core_ready || !rst_core_n) last_not_ready = $time;
  end

  // Stand-in core_control
  int init_count;
  bit busy;
  int delay;
  core_request_t held;
  int status_timer;
  longint status_changed_at = 0;

  always @(posedge clk_core) begin
    if (rst_core) begin
      cmd_done <= 1'b0;
      cmd_response <= '0;
      busy = 1'b0;
      init_count = 0;
      core_ready <= 1'b0;
      adapting <= 1'b0;
      frozen <= 1'b0;
      sticky <= '0;
      status_changed_at = $time;
      status_timer = 0;
    end else begin
      cmd_done <= 1'b0;
      if (init_count < INIT_CYCLES) init_count++;
      core_ready <= init_count >= INIT_CYCLES;

      // slow random status
      if (status_timer == 0) begin
        status_timer = $urandom_range(50, 2000);
        adapting <= 1'($urandom_range(0, 1));
        frozen <= 1'($urandom_range(0, 1));
        sticky <= 4'($urandom_range(0, 15));
        status_changed_at = $time;
      end else begin
        status_timer--;
      end

      if (busy) begin
        if (cmd != held) fail("cmd changed before cmd_done");
        if (delay == 0) begin
          cmd_done <= 1'b1;
          busy = 1'b0;
        end else begin
          delay--;
        end
      end

      if (cmd_valid) begin
        int tag;
        core_response_t answer;
        tag = int'(cmd.wdata1);
        stat_executed++;
        if (busy) fail("second cmd_valid before cmd_done");
        if (!expected_payload.exists(tag)) begin
          fail($sformatf("core received an unknown request, tag %0d", tag));
        end else begin
          if (cmd.commit != expected_payload[tag].commit) fail($sformatf("tag %0d: commit bit differs", tag));
          if (cmd.commit && cmd.settings != expected_payload[tag].settings)
            fail($sformatf("tag %0d: settings differ", tag));
          if (!cmd.commit && (cmd.op != expected_payload[tag].op || cmd.target != expected_payload[tag].target
                              || cmd.index != expected_payload[tag].index
                              || cmd.wdata0 != expected_payload[tag].wdata0))
            fail($sformatf("tag %0d: command payload differs", tag));
          executions[tag] = executions[tag] + 1;
          if (executions[tag] > 1) fail($sformatf("tag %0d executed twice", tag));
          if (answered.exists(tag) && answered[tag]) fail($sformatf("tag %0d executed after its reg_ack", tag));
          if (abandoned_at.exists(tag) && $time > abandoned_at[tag] + cfg_period + 4 * core_period)
            fail($sformatf("tag %0d executed %0d ps after the configuration reset", tag, $time - abandoned_at[tag]));
        end
        answer.err = !core_ready || $urandom_range(0, 5) == 0;
        answer.rdata = {$urandom, $urandom, $urandom, $urandom};
        answer_err[tag] = answer.err;
        answer_rdata[tag] = answer.rdata;
        cmd_response <= answer;
        busy = 1'b1;
        held = cmd;
        case ($urandom_range(0, 9))
          0: delay = $urandom_range(50, 400);
          1, 2: delay = 0;
          default: delay = $urandom_range(0, 20);
        endcase
        if (!core_ready) delay = 0;
      end
    end
  end

  // Reset injection: pulses shorter than one cycle of the other clock, short and long
  task automatic core_reset_pulse();
    int length;
    case ($urandom_range(0, 3))
      0: length = $urandom_range(10, core_period - 1);
      1: length = $urandom_range(core_period, cfg_period - 1);
      2: length = core_period * $urandom_range(1, 50);
      default: length = core_period * $urandom_range(50, 3000);
    endcase
    stat_core_resets++;
    if (length < cfg_period) stat_core_resets_short++;
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse();
    int length;
    case ($urandom_range(0, 3))
      0: length = $urandom_range(10, core_period - 1);
      1: length = $urandom_range(core_period, cfg_period - 1);
      2: length = cfg_period * $urandom_range(1, 20);
      default: length = cfg_period * $urandom_range(20, 500);
    endcase
    stat_cfg_resets++;
    if (length < core_period) stat_cfg_resets_short++;
    rst_cfg_n = 1'b0;
    #(length);
    rst_cfg_n = 1'b1;
  endtask

  bit running = 1'b1;

  // Free-running resets at random times
  initial begin
    #(5 * cfg_period);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    fork
      while (running) begin
        #(1000 * $urandom_range(1, 2 * reset_gap_ns));
        if (running) core_reset_pulse();
      end
      while (running) begin
        #(1000 * $urandom_range(1, 2 * reset_gap_ns));
        if (running) cfg_reset_pulse();
      end
      // aimed at the handshake, a short time after one of its edges
      while (running) begin
        #(1000 * $urandom_range(1, 2 * reset_gap_ns));
        case ($urandom_range(0, 5))
          0: @(posedge req_level);
          1: @(posedge ack_level);
          2: @(posedge cmd_valid);
          3: @(negedge core_rst_flag);
          4: @(negedge cfg_rst_flag);
          default: @(posedge u_regs.state[1]);
        endcase
        #($urandom_range(0, 3 * cfg_period));
        if (running) begin
          if ($urandom_range(0, 1) == 0) core_reset_pulse();
          else cfg_reset_pulse();
        end
      end
    join_none
  end

  // Host model: the register contents it expects
  settings_t mirror_settings;
  logic [3:0] mirror_irq_mask;
  logic [3:0] mirror_target;
  logic [11:0] mirror_index;
  logic [17:0] mirror_wdata0;
  logic [17:0] mirror_wdata1;
  logic [127:0] mirror_rdata;
  longint mirror_mask_changed_at = 0;
  int mirror_epoch = -1;

  function automatic void mirror_reset();
    mirror_settings = SETTINGS_RESET;
    mirror_irq_mask = '0;
    mirror_target = '0;
    mirror_index = '0;
    mirror_wdata0 = '0;
    mirror_wdata1 = '0;
    mirror_rdata = '0;
    mirror_mask_changed_at = $time;
    mirror_epoch = cfg_epoch_now;
  endfunction

  function automatic bit addr_readable(input logic [11:0] addr);
    return addr inside {12'h000, 12'h001, 12'h003, [12'h010:12'h016], 12'h020, 12'h021, 12'h022,
                        [12'h024:12'h027]};
  endfunction

  function automatic bit addr_writable(input logic [11:0] addr);
    return addr inside {12'h002, 12'h003, [12'h010:12'h016], 12'h020, 12'h021, 12'h022, 12'h028};
  endfunction

  function automatic logic [31:0] mirror_read(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h48474450;
      12'h003: return {28'd0, mirror_irq_mask};
      12'h010: return {14'd0, mirror_settings.theta1};
      12'h011: return {14'd0, mirror_settings.theta2};
      12'h012: return {14'd0, mirror_settings.theta3};
      12'h013: return {14'd0, mirror_settings.theta4};
      12'h014: return {25'd0, mirror_settings.freeze, mirror_settings.lambda_n, mirror_settings.band,
                       mirror_settings.adapt};
      12'h015: return {24'd0, mirror_settings.loop_delay};
      12'h016: return {13'd0, mirror_settings.count, mirror_settings.stride, mirror_settings.first};
      12'h020: return {16'd0, mirror_target, mirror_index};
      12'h021: return {14'd0, mirror_wdata0};
      12'h022: return {14'd0, mirror_wdata1};
      12'h024: return mirror_rdata[31:0];
      12'h025: return mirror_rdata[63:32];
      12'h026: return mirror_rdata[95:64];
      12'h027: return mirror_rdata[127:96];
      default: return 32'd0;
    endcase
  endfunction

  function automatic void mirror_write(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      12'h003: begin
        mirror_irq_mask = data[3:0];
        mirror_mask_changed_at = $time;
      end
      12'h010: mirror_settings.theta1 = data[17:0];
      12'h011: mirror_settings.theta2 = data[17:0];
      12'h012: mirror_settings.theta3 = data[17:0];
      12'h013: mirror_settings.theta4 = data[17:0];
      12'h014: begin
        mirror_settings.adapt = data[0];
        mirror_settings.band = data[1];
        mirror_settings.lambda_n = data[5:2];
        mirror_settings.freeze = data[6];
      end
      12'h015: mirror_settings.loop_delay = data[7:0];
      12'h016: begin
        mirror_settings.first = data[7:0];
        mirror_settings.stride = data[15:8];
        mirror_settings.count = data[18:16];
      end
      12'h020: begin
        mirror_target = data[15:12];
        mirror_index = data[11:0];
      end
      12'h021: mirror_wdata0 = data[17:0];
      12'h022: mirror_wdata1 = data[17:0];
      default: begin
      end
    endcase
  endfunction

  // Port acknowledge monitor: one-cycle pulses, none during reset
  int acks_seen = 0;
  int acks_taken = 0;
  bit ack_before = 1'b0;
  logic rst_cfg_at_edge = 1'b1;
  longint cfg_running_since = 0;

  always @(posedge clk_cfg) begin
    rst_cfg_at_edge <= rst_cfg;
    if (rst_cfg) cfg_running_since = $time;
  end

  always @(negedge clk_cfg) begin
    if (reg_ack && !rst_cfg) acks_seen++;
    if (reg_ack && ack_before) fail("reg_ack longer than one cycle");
    if (reg_ack && rst_cfg_at_edge !== 1'b0) fail("reg_ack during configuration reset");
    ack_before = reg_ack;
  end

  // One register access. Returns 0 when a configuration reset ended it.
  bit applied_in_reset;

  task automatic host_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                             output bit acked, output bit err, output logic [31:0] rdata,
                             output int latency);
    int epoch;
    epoch = cfg_epoch_now;
    acked = 1'b0;
    err = 1'b0;
    rdata = '0;
    latency = 0;

    // apply now (within the current cycle) or just after the next rising edge
    if ($urandom_range(0, 1) == 0) begin
      @(posedge clk_cfg);
      #(20);
    end
    if (epoch != cfg_epoch_now || mirror_epoch != cfg_epoch_now || !rst_cfg_n) return;
    applied_in_reset = rst_cfg;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    stat_accesses++;

    forever begin
      @(negedge clk_cfg);
      latency++;
      if (epoch != cfg_epoch_now) return;
      if (reg_ack) begin
        if (latency < 2) fail("reg_ack before the request could be seen");
        acked = 1'b1;
        err = reg_err;
        rdata = reg_rdata;
        acks_taken++;
        if (reg_rdata != 0 && (we || reg_err)) fail("reg_rdata not 0 on a write or an error");
        return;
      end
      // the slowest stand-in answer is 400 core cycles, about 85 configuration cycles
      if (latency > 300) begin
        fail($sformatf("access to 0x%03h left without reg_ack", addr));
        reg_req = 1'b0;
        return;
      end
    end
  endtask

  // Drop the request, now or in the cycle after reg_ack, and stay idle
  task automatic host_idle(input int cycles);
    if ($urandom_range(0, 1) == 0) begin
      @(posedge clk_cfg);
      #(20);
    end
    reg_req = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
  endtask

  // Local access with its expected outcome
  task automatic local_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                              output bit acked);
    bit err;
    bit expect_err;
    logic [31:0] rdata;
    logic [31:0] expected;
    int latency;
    expect_err = we ? !addr_writable(addr) : !addr_readable(addr);
    expected = mirror_read(addr);
    host_access(we, addr, wdata, acked, err, rdata, latency);
    if (!acked) return;
    stat_local++;
    if (latency > 3 && !applied_in_reset) fail($sformatf("local access to 0x%03h took %0d cycles", addr, latency));
    if (err != expect_err) fail($sformatf("access to 0x%03h (we %0d): reg_err %0d", addr, we, err));
    if (!err && we) mirror_write(addr, wdata);
    if (!err && !we && addr == 12'h001) begin
      if (rdata[1]) fail("COMMIT_BUSY read as 1");
      if ($time - status_changed_at > 8 * cfg_period && $time - last_not_ready > 8 * cfg_period
          && $time - cfg_running_since > 6 * cfg_period) begin
        stat_status_checks++;
        if (rdata[31:8] != 0 || rdata[0] != 1'b1 || rdata[2] != adapting || rdata[3] != frozen
            || rdata[7:4] != sticky)
          fail($sformatf("STATUS read 0x%08h", rdata));
      end
    end else if (!err && !we && rdata != expected) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
    end
  endtask

  // Core operation (commit or command) with its tag already in CORE_WDATA1
  task automatic core_access(input bit commit, input logic [2:0] op, output bit acked);
    int tag;
    int resets_before;
    longint started;
    bit err;
    bit reset_seen;
    bit not_ready;
    logic [31:0] rdata;
    int latency;
    core_request_t payload;

    tag = int'(mirror_wdata1);
    payload = '0;
    payload.commit = commit;
    payload.settings = mirror_settings;
    payload.op = op;
    payload.target = mirror_target;
    payload.index = mirror_index;
    payload.wdata0 = mirror_wdata0;
    payload.wdata1 = mirror_wdata1;
    if (commit || op <= OP_CLEAR) expected_payload[tag] = payload;
    executions[tag] = 0;
    resets_before = core_reset_count;
    started = $time;

    host_access(1'b1, commit ? 12'h002 : 12'h028, commit ? 32'd1 : {29'd0, op}, acked, err, rdata, latency);
    if (!acked) begin
      abandoned_at[tag] = last_cfg_reset_at;
      stat_cfg_abandoned++;
      return;
    end
    answered[tag] = 1'b1;
    if (commit) stat_commits++;
    else stat_commands++;
    reset_seen = core_reset_count != resets_before || !rst_core_n;
    not_ready = last_not_ready + 6 * cfg_period >= started;

    if (!commit && op > OP_CLEAR) begin
      if (!err) fail("reserved operation answered without reg_err");
      if (executions[tag] != 0) fail("reserved operation reached the core");
    end else if (!err) begin
      stat_core_ok++;
      if (executions[tag] != 1) fail($sformatf("tag %0d answered OK after %0d executions", tag, executions[tag]));
      else if (answer_err[tag]) fail($sformatf("tag %0d: core refused but reg_err is 0", tag));
      else if (!commit && op == OP_READ) mirror_rdata = answer_rdata[tag];
    end else begin
      stat_core_err++;
      if (!reset_seen && !not_ready && !(executions[tag] == 1 && answer_err[tag]))
        fail($sformatf("tag %0d: reg_err without a cause (executions %0d)", tag, executions[tag]));
      if (!reset_seen && not_ready && latency > 4 && executions[tag] == 0)
        fail($sformatf("tag %0d: refusal while not ready took %0d cycles", tag, latency));
    end
  endtask

  // No unknown control or payload outside reset (four-state simulation only)
  int stat_unknown_checks = 0;

  always @(negedge clk_cfg) begin
    if (rst_cfg_at_edge === 1'b0) begin
      stat_unknown_checks++;
      if ($isunknown({reg_ack, reg_err, reg_rdata, reg_irq, req_level, cfg_rst_flag, core_rst_echo}))
        fail("unknown value on a configuration side output");
      if (req_level && $isunknown(request)) fail("unknown request payload");
    end
  end

  always @(negedge clk_core) begin
    if (rst_core === 1'b0) begin
      if ($isunknown({ack_level, core_rst_flag, cfg_rst_echo, cmd_valid})) fail("unknown value on a core side output");
      if (ack_level && $isunknown(response)) fail("unknown response payload");
      if (cmd_valid && $isunknown(cmd)) fail("unknown command payload");
    end
  end

  // Request payload held while req_level is high
  core_request_t request_before;
  logic req_level_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (req_level && req_level_before && request != request_before && rst_cfg === 1'b0)
      fail("request payload changed while req_level is high");
    request_before <= request;
    req_level_before <= req_level;
  end

  // Optional trace of the configuration side
  longint trace_from = 0;
  longint trace_to = 0;

  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = 0;
  end

  always @(posedge clk_cfg) begin
    if ($time >= trace_from && $time <= trace_to)
      $display("trace %0t: pin req %0d addr %03h | host_req %0d addr %03h | state %0d ack %0d err %0d blank %0d | rst %0d | req %0d ack %0d cfg_flag %0d core_flag %0d seen %0d ready %0d | bridge %0d rst %0d",
               $time, reg_req, reg_addr, u_regs.host_req, u_regs.host_addr, u_regs.state, reg_ack, reg_err,
               u_regs.ack_blank, rst_cfg, req_level, ack_level, cfg_rst_flag, core_rst_flag, u_regs.core_rst_seen,
               u_regs.ready_seen, u_bridge.state, rst_core);
  end

  // Interrupt monitor
  always @(negedge clk_cfg) begin
    if (mirror_epoch == cfg_epoch_now && $time - cfg_running_since > 4 * cfg_period
        && $time - status_changed_at > 8 * cfg_period
        && $time - mirror_mask_changed_at > 4 * cfg_period && $time - last_not_ready > 8 * cfg_period) begin
      stat_irq_checks++;
      if (reg_irq != |(sticky & mirror_irq_mask)) fail("reg_irq differs from the masked sticky flags");
    end
  end

  // Host traffic
  int next_tag = 1;
  int core_release_count = 0;

  always @(posedge rst_core_n) core_release_count++;

  function automatic logic [11:0] random_addr();
    case ($urandom_range(0, 9))
      0: return 12'($urandom_range(0, 4095));
      1: return 12'($urandom_range(0, 4));
      2, 3: return 12'($urandom_range(16, 22));
      4: return 12'($urandom_range(32, 40));
      5: return 12'h001;
      default: return 12'($urandom_range(16, 40));
    endcase
  endfunction

  function automatic logic [31:0] random_setting(input logic [11:0] addr);
    logic [31:0] value;
    value = $urandom;
    if (addr == 12'h002 || addr == 12'h028) value[2:0] = 3'd0;
    return value;
  endfunction

  task automatic transaction();
    bit acked;
    int kind;

    kind = $urandom_range(0, 99);

    // a core command and a plain access in the first cycle after a core reset
    if (kind < 3) begin
      int releases;
      local_access(1'b1, 12'h022, next_tag, acked);
      next_tag = next_tag == 262143 ? 1 : next_tag + 1;
      if (!acked) return;
      host_idle(0);
      releases = core_release_count;
      for (int wait_cycles = 0; wait_cycles < 5000 && releases == core_release_count; wait_cycles++) begin
        @(negedge clk_cfg);
      end
      if (releases == core_release_count) return;
      stat_first_cycle++;
      if ($urandom_range(0, 1) == 0) begin
        core_access(1'b0, OP_READ, acked);
      end else begin
        local_access(1'b0, 12'h010, 32'd0, acked);
      end
      return;
    end
    kind = kind / 10;

    if (kind <= 3) begin
      logic [11:0] addr;
      bit we;
      addr = random_addr();
      we = $urandom_range(0, 1);
      if (addr == 12'h002 || addr == 12'h028) we = 1'b0;
      local_access(we, addr, random_setting(addr), acked);
    end else if (kind <= 6) begin
      logic [2:0] op;
      if ($urandom_range(0, 1)) begin
        local_access(1'b1, 12'h020, $urandom, acked);
        if (!acked) return;
      end
      if ($urandom_range(0, 1)) begin
        local_access(1'b1, 12'h021, $urandom, acked);
        if (!acked) return;
      end
      local_access(1'b1, 12'h022, next_tag, acked);
      next_tag = next_tag == 262143 ? 1 : next_tag + 1;
      if (!acked) return;
      op = $urandom_range(0, 9) == 0 ? 3'($urandom_range(5, 7)) : 3'($urandom_range(0, 4));
      core_access(1'b0, op, acked);
    end else if (kind <= 8) begin
      repeat ($urandom_range(0, 3)) begin
        local_access(1'b1, 12'($urandom_range(16, 22)), $urandom, acked);
        if (!acked) return;
      end
      local_access(1'b1, 12'h022, next_tag, acked);
      next_tag = next_tag == 262143 ? 1 : next_tag + 1;
      if (!acked) return;
      if ($urandom_range(0, 7) == 0) local_access(1'b1, 12'h002, 32'd0, acked);
      else core_access(1'b1, 3'd0, acked);
    end else begin
      local_access(1'b0, 12'($urandom_range(36, 39)), 32'd0, acked);
    end

    // back to back, or drop the request and wait
    if ($urandom_range(0, 2) != 0) host_idle($urandom_range(0, 6));
  endtask

  initial begin
    int last_epoch;
    mirror_reset();
    wait (rst_cfg_n && rst_core_n);
    last_epoch = cfg_epoch_now;
    while (stat_accesses < accesses) begin
      if (!rst_cfg_n) begin
        wait (rst_cfg_n);
        // first cycle after a configuration reset, or a little later
        if ($urandom_range(0, 1) == 0) repeat ($urandom_range(1, 5)) @(negedge clk_cfg);
        else stat_first_cycle++;
      end
      if (cfg_epoch_now != last_epoch) begin
        last_epoch = cfg_epoch_now;
        mirror_reset();
      end
      transaction();
    end

    running = 1'b0;
    reg_req = 1'b0;
    repeat (20) @(negedge clk_cfg);
    if (acks_seen != acks_taken) fail($sformatf("%0d reg_ack pulses, %0d taken by the host", acks_seen, acks_taken));

    $display("cdc: accesses %0d (local %0d, commands %0d, commits %0d, ended by configuration reset %0d)",
             stat_accesses, stat_local, stat_commands, stat_commits, stat_cfg_abandoned);
    $display("cdc: core executions %0d, core answers OK %0d, reg_err %0d", stat_executed, stat_core_ok,
             stat_core_err);
    $display("cdc: core resets %0d (%0d shorter than a configuration cycle), configuration resets %0d (%0d shorter than a core cycle), %0d with a transfer in flight",
             stat_core_resets, stat_core_resets_short, stat_cfg_resets, stat_cfg_resets_short, stat_resets_in_flight);
    $display("cdc: accesses in the first cycle after a reset %0d, STATUS checks %0d, reg_irq checks %0d",
             stat_first_cycle, stat_status_checks, stat_irq_checks);
    $display("cdc: unknown-value checks %0d", stat_unknown_checks);
    $display("cdc: failures %0d", failures);
    if (failures == 0) begin
      $display("cdc: 1 passed, 0 failed");
    end else begin
      $display("cdc: 0 passed, 1 failed");
      $error("crossing testbench failed");
    end
    $finish;
  end

endmodule
