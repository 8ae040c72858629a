`timescale 1ps/1ps
// Smoke run of the whole block: coefficients through the register port,
// a sample stream and observation residuals. The bench logs what it drives,
// what comes out and the core edges at which commands act, and the checker
// compares that with the reference model.
module tb_smoke;

  parameter int LANES = 2;
  localparam int CORE_HALF = 407;
  localparam int CFG_HALF = 2000;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(CFG_HALF) clk_cfg = ~clk_cfg;

  logic        tx_in_valid = 1'b0;
  logic [15:0] tx_in_c0_i = '0, tx_in_c0_q = '0, tx_in_c1_i = '0, tx_in_c1_q = '0;
  logic        tx_corr_valid;
  logic [15:0] tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q;
  logic        obs_valid = 1'b0;
  logic [15:0] obs_i = '0, obs_q = '0;
  logic        reg_req = 1'b0, reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack, reg_err, reg_irq;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0, test_mode = 1'b0;
  logic [11:0] scan_in = '0, scan_out;

  honeyguide_dpd #(.LANES(LANES)) dut (.*);

  int log;
  int edge_count = 0;
  int release_edge = -1;
  int reset_edge = -1;
  bit core_reset_seen = 0;
  int errors = 0;
  bit done = 0;

  // Core edges
  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (release_edge < 0 && rst_core_n) begin
      release_edge = edge_count;
      $fdisplay(log, "RELEASE %0d", edge_count);
    end
    if (release_edge >= 0 && !rst_core_n && !core_reset_seen) begin
      core_reset_seen = 1;
      reset_edge = edge_count;
    end
    if (core_reset_seen && rst_core_n) begin
      core_reset_seen = 0;
      $fdisplay(log, "RESET %0d %0d", reset_edge, edge_count);
    end
    if (tx_in_valid) $fdisplay(log, "STROBE %0d %h %h %h %h", edge_count, tx_in_c0_i, tx_in_c0_q, tx_in_c1_i, tx_in_c1_q);
    if (obs_valid) $fdisplay(log, "OBS %0d %h %h", edge_count, obs_i, obs_q);
    if (tx_corr_valid) $fdisplay(log, "OUT %0d %h %h %h %h", edge_count - 1, tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q);
    if (dut.u_core_control.apply_now && !dut.rst_core) $fdisplay(log, "APPLY %0d", edge_count);
    if (dut.cmd_valid) $fdisplay(log, "CMD %0d", edge_count);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.u_coef_store.port_write[lane] && dut.u_coef_store.init_done && !dut.rst_core)
        $fdisplay(log, "COEFWRITE %0d %0d %h %h", edge_count, lane, dut.u_coef_store.port_waddr[lane], dut.u_coef_store.port_wdata[lane][35:0]);
    end
    if (dut.reg_swap) $fdisplay(log, "SWAP %0d %0d", edge_count, dut.reg_swap_band);
    if (dut.eng_swap) $fdisplay(log, "ENGSWAP %0d %0d", edge_count, dut.eng_swap_band);
    if (dut.reg_cap_read) $fdisplay(log, "CAPREAD %0d", edge_count);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.acc_valid[lane]) $fdisplay(log, "ACC %0d %0d %0d %0d %0d", edge_count, lane, dut.acc_band[lane], dut.acc_i[lane], dut.acc_q[lane]);
    end
    if (dut.write_valid) $fdisplay(log, "TERMW %0d %0d %0d %h", edge_count, dut.write_slot, dut.write_term, dut.write_data);
  end

  // Outputs are never unknown once the core reset has passed
  always @(posedge clk_core) begin
    if (release_edge >= 0 && edge_count > release_edge + 2 && !core_reset_seen) begin
      if ($isunknown({tx_corr_valid, tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q, scan_out})) begin
        errors++;
        if (errors < 5) $display("unknown on a transmit output at edge %0d", edge_count);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n && $isunknown({reg_ack, reg_err, reg_rdata, reg_irq})) begin
      errors++;
      if (errors < 5) $display("unknown on a register output at %0t", $time);
    end
  end

  // Register port
  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    @(posedge clk_cfg);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do @(posedge clk_cfg); while (!reg_ack);
    rdata = reg_rdata;
    err = reg_err;
    reg_req <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, output bit err);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused, err);
  endtask

  task automatic core_command(input logic [2:0] op, input logic [3:0] target, input logic [11:0] index,
                              input logic [31:0] w0, input logic [31:0] w1,
                              output bit err, output logic [127:0] data);
    bit e;
    logic [31:0] word;
    write_reg(12'h020, {16'd0, target, index}, e);
    write_reg(12'h021, w0, e);
    write_reg(12'h022, w1, e);
    write_reg(12'h028, {29'd0, op}, err);
    data = '0;
    if (op == 3'd0 && !err) begin
      for (int k = 0; k < 4; k++) begin
        access(1'b0, 12'h024 + 12'(k), 32'd0, word, e);
        data[32*k +: 32] = word;
      end
    end
    $fdisplay(log, "RESULT %0d %0d %h %0d %h", op, target, index, err, data);
  endtask

  typedef struct {
    logic [17:0] theta [4];
    bit adapt;
    bit band;
    int lambda_n;
    bit freeze;
    int loop_delay;
    int first;
    int stride;
    int count;
  } setup_t;

  task automatic commit(input setup_t setup, output bit err);
    bit e;
    for (int k = 0; k < 4; k++) write_reg(12'h010 + 12'(k), {14'd0, setup.theta[k]}, e);
    write_reg(12'h014, 32'(setup.adapt) | 32'(setup.band) << 1 | 32'(setup.lambda_n) << 2 | 32'(setup.freeze) << 6, e);
    write_reg(12'h015, 32'(setup.loop_delay), e);
    write_reg(12'h016, 32'(setup.first) | 32'(setup.stride) << 8 | 32'(setup.count) << 16, e);
    write_reg(12'h002, 32'h1, err);
    $fdisplay(log, "COMMITSET %h %h %h %h %0d %0d %0d %0d %0d %0d %0d %0d %0d", setup.theta[0], setup.theta[1],
      setup.theta[2], setup.theta[3], setup.adapt, setup.band, setup.lambda_n, setup.freeze,
      setup.loop_delay, setup.first, setup.stride, setup.count, err);
  endtask

  // A second command on the same CORE_ADDR and data, written as soon as the first is acknowledged
  task automatic command_again(input logic [2:0] op, input logic [3:0] target, input logic [11:0] index, output bit err);
    write_reg(12'h028, {29'd0, op}, err);
    $fdisplay(log, "RESULT %0d %0d %h %0d %h", op, target, index, err, 128'd0);
  endtask

  // Samples
  int sample_fd;
  bit stream_go = 0;
  bit stream_done = 0;

  // Inputs change at the falling edge, so the rising edge numbered edge_count samples them
  task automatic strobe(input logic [15:0] a, b, c, d);
    tx_in_valid = 1'b1;
    tx_in_c0_i = a;
    tx_in_c0_q = b;
    tx_in_c1_i = c;
    tx_in_c1_q = d;
    @(negedge clk_core);
    tx_in_valid = 1'b0;
    tx_in_c0_i = $urandom;
    tx_in_c1_q = $urandom;
  endtask

  initial begin
    int gap;
    logic [15:0] a, b, c, d;
    wait (stream_go);
    @(negedge clk_core);
    while ($fscanf(sample_fd, "%d %h %h %h %h\n", gap, a, b, c, d) == 5) begin
      repeat (gap - 1) @(negedge clk_core);
      strobe(a, b, c, d);
    end
    repeat (80) @(posedge clk_core);
    stream_done = 1;
  end

  // Residuals at random moments
  initial begin
    wait (stream_go);
    while (!stream_done) begin
      repeat ($urandom_range(3, 40)) @(negedge clk_core);
      obs_valid = 1'b1;
      obs_i = $urandom;
      obs_q = $urandom;
      @(negedge clk_core);
      obs_valid = 1'b0;
    end
  end

  // Sequence
  initial begin
    string folder;
    string scenario;
    int coef_fd;
    int lane, set, band, term;
    logic [17:0] re, im;
    bit err;
    logic [127:0] data;
    logic [31:0] status;
    setup_t setup;
    int deferred_lane [$], deferred_band [$], deferred_term [$];
    logic [17:0] deferred_re [$], deferred_im [$];

    if (!$value$plusargs("folder=%s", folder)) folder = ".";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    log = $fopen({folder, "/smoke_log.txt"}, "w");
    coef_fd = $fopen({folder, "/smoke_coefficients.txt"}, "r");
    sample_fd = $fopen({folder, "/smoke_samples.txt"}, "r");
    if (log == 0 || coef_fd == 0 || sample_fd == 0) $fatal(1, "cannot open the smoke files in %s", folder);
    setup.theta = '{18'h00800, 18'h01800, 18'h02400, 18'h03c00};
    setup.adapt = 0;
    setup.band = 1;
    setup.lambda_n = 6;
    setup.freeze = 0;
    setup.loop_delay = 4;
    setup.first = 3;
    setup.stride = 50;
    setup.count = 5;

    // Reset
    repeat (5) @(posedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(CORE_HALF / 2) rst_core_n = 1'b1;

    // One strobe a cycle before ready and one at ready
    wait (release_edge >= 0);
    do @(negedge clk_core); while (edge_count < release_edge + 299);
    strobe(16'h1234, 16'h0101, 16'h7000, 16'h8000);
    if (scenario == "basic") begin
      strobe(16'h4000, 16'h0200, 16'hc000, 16'h0300);

      // Settings, pending until the next window boundary
      commit(setup, err);

      // A commit with equal thresholds is refused
      setup.theta[3] = 18'h02400;
      commit(setup, err);
      setup.theta[3] = 18'h03c00;
    end

    // Coefficients into set 1, then swap both bands in
    while ($fscanf(coef_fd, "%d %d %d %d %h %h\n", lane, set, band, term, re, im) == 6) begin
      if (set == 1) begin
        core_command(3'd1, 4'd0, 12'(lane << 6 | set << 5 | band << 4 | term), {14'd0, re}, {14'd0, im}, err, data);
      end else begin
        deferred_lane.push_back(lane);
        deferred_band.push_back(band);
        deferred_term.push_back(term);
        deferred_re.push_back(re);
        deferred_im.push_back(im);
      end
    end
    core_command(3'd2, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
    core_command(3'd2, 4'd0, 12'd1, 32'd0, 32'd0, err, data);

    // The active set is readable, a write to it is refused
    core_command(3'd0, 4'd0, 12'(0 << 6 | 1 << 5 | 0 << 4 | 2), 32'd0, 32'd0, err, data);
    core_command(3'd1, 4'd0, 12'(0 << 6 | 1 << 5 | 0 << 4 | 2), 32'd5, 32'd5, err, data);
    core_command(3'd0, 4'd2, 12'(1 << 10 | 2 << 5 | 7), 32'd0, 32'd0, err, data);
    core_command(3'd3, 4'd0, 12'd1, 32'd0, 32'd0, err, data);
    core_command(3'd0, 4'd2, 12'(1 << 10 | 4 << 5 | 4), 32'd0, 32'd0, err, data);

    if (scenario == "adapt") begin
      // Adaptation of the upper band, active at once before the first output
      setup.adapt = 1;
      setup.band = 0;
      setup.first = 10;
      setup.stride = 48;
      commit(setup, err);
      stream_go = 1;

      // While adapting, resources of the engine are refused
      wait (dut.window_count >= 16'd2);
      repeat (300) @(posedge clk_core);
      core_command(3'd0, 4'd1, 12'd3, 32'd0, 32'd0, err, data);
      core_command(3'd2, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd3, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd1, 4'd0, 12'(0 << 6 | 0 << 5 | 0 << 4 | 2), 32'd5, 32'd5, err, data);
      core_command(3'd0, 4'd0, 12'(1 << 6 | 1 << 5 | 0 << 4 | 4), 32'd0, 32'd0, err, data);

      // Stop adapting; the window in flight still runs its job
      wait (dut.window_count >= 16'd4);
      setup.adapt = 0;
      commit(setup, err);
      wait (dut.window_count >= 16'd6);
      repeat (100) @(posedge clk_core);
      core_command(3'd0, 4'd1, 12'd60, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd2, 12'(0 << 10 | 0 << 5 | 0), 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd2, 12'(0 << 10 | 3 << 5 | 9), 32'd0, 32'd0, err, data);
      core_command(3'd3, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd2, 12'(0 << 10 | 0 << 5 | 0), 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd3, 12'd0, 32'd0, 32'd0, err, data);
    end

    if (scenario == "basic") begin
      stream_go = 1;

      // During traffic, new words into set 0 of band 0, then swap them in
      repeat (2000) @(posedge clk_core);
      while (deferred_lane.size() > 0) begin
        core_command(3'd1, 4'd0, 12'(deferred_lane.pop_front() << 6 | 0 << 5 | deferred_band.pop_front() << 4 | deferred_term.pop_front()),
          {14'd0, deferred_re.pop_front()}, {14'd0, deferred_im.pop_front()}, err, data);
      end
      core_command(3'd2, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd1, 4'd0, 12'(1 << 6 | 1 << 5 | 0 << 4 | 3), 32'd1, 32'd1, err, data);
      core_command(3'd0, 4'd0, 12'(1 << 6 | 1 << 5 | 1 << 4 | 9), 32'd0, 32'd0, err, data);

      // A write into the set that a swap has just made the shadow is refused for 64 cycles
      core_command(3'd2, 4'd0, 12'(0 << 6 | 1 << 5 | 1 << 4 | 1), 32'h00123, 32'h3fedc, err, data);
      command_again(3'd1, 4'd0, 12'(0 << 6 | 1 << 5 | 1 << 4 | 1), err);
      command_again(3'd1, 4'd0, 12'(0 << 6 | 1 << 5 | 1 << 4 | 1), err);

      // Capture of window 0, readable once window 1 runs
      wait (dut.window_count >= 16'd2);
      repeat (100) @(posedge clk_core);
      core_command(3'd0, 4'd1, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd1, 12'd5, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd1, 12'd200, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd1, 12'd255, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd3, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd4, 4'd0, 12'd0, 32'd4, 32'd0, err, data);
      access(1'b0, 12'h001, 32'd0, status, err);
      $fdisplay(log, "STATUS %h", status);

      // With FREEZE the bank that capture is not writing keeps one window
      setup.freeze = 1;
      commit(setup, err);
      wait (dut.window_count >= 16'd4);
      repeat (200) @(posedge clk_core);
      core_command(3'd0, 4'd1, 12'd17, 32'd0, 32'd0, err, data);
      wait (dut.window_count >= 16'd5);
      repeat (200) @(posedge clk_core);
      core_command(3'd0, 4'd1, 12'd17, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd1, 12'd254, 32'd0, 32'd0, err, data);
    end else if (scenario == "reset") begin
      stream_go = 1;

      // Core reset in mid-traffic, then a new load of coefficients
      repeat (3000) @(posedge clk_core);
      #(CORE_HALF / 3) rst_core_n = 1'b0;
      repeat (7) @(posedge clk_core);
      #(CORE_HALF / 2) rst_core_n = 1'b1;
      do access(1'b0, 12'h001, 32'd0, status, err); while (!status[0]);
      core_command(3'd0, 4'd3, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd1, 4'd0, 12'(0 << 6 | 1 << 5 | 0 << 4 | 0), 32'h04000, 32'h3c000, err, data);
      core_command(3'd1, 4'd0, 12'(0 << 6 | 1 << 5 | 1 << 4 | 5), 32'h10000, 32'h00100, err, data);
      core_command(3'd2, 4'd0, 12'd0, 32'd0, 32'd0, err, data);
      core_command(3'd2, 4'd0, 12'd1, 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd1, 12'd9, 32'd0, 32'd0, err, data);
    end

    wait (stream_done);

    // Without traffic a shadow word comes from the idle read port
    if (scenario == "basic") begin
      core_command(3'd0, 4'd0, 12'(0 << 6 | 0 << 5 | 1 << 4 | 6), 32'd0, 32'd0, err, data);
      core_command(3'd0, 4'd0, 12'(0 << 6 | 1 << 5 | 0 << 4 | 8), 32'd0, 32'd0, err, data);
    end
    $fdisplay(log, "END %0d", errors);
    $fclose(log);
    $display("smoke: bench errors %0d", errors);
    done = 1;
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("smoke: timeout");
    $finish;
  end

endmodule
