// Directed top-level bench of the memory self-test
`timescale 1ps / 1ps

module tb_mbist;

  parameter int LANES = 1;

  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_ADAPT_CFG = 12'h014;
  localparam logic [11:0] ADDR_CORE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_CORE_CMD = 12'h028;
  localparam logic [11:0] ADDR_MBIST_START = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h031;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h032;
  localparam logic [7:0] ALL_MACROS = LANES > 1 ? 8'hff : 8'h7f;
  localparam int FULL_TEST = 80 + 6 * (10 * 256 + 8);
  localparam int COEF_TEST = 80 + 2 * (10 * 64 + 8);

  // Ports
  logic        tx_in_valid = 1'b0;
  logic [15:0] tx_in_c0_i = '0;
  logic [15:0] tx_in_c0_q = '0;
  logic [15:0] tx_in_c1_i = '0;
  logic [15:0] tx_in_c1_q = '0;
  logic        tx_corr_valid;
  logic [15:0] tx_corr_up_i;
  logic [15:0] tx_corr_up_q;
  logic [15:0] tx_corr_lo_i;
  logic [15:0] tx_corr_lo_q;
  logic        obs_valid = 1'b0;
  logic [15:0] obs_i = '0;
  logic [15:0] obs_q = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  honeyguide_dpd #(.LANES(LANES)) dut (.*);

  always #407 clk_core = !clk_core;
  always #2000 clk_cfg = !clk_cfg;

  int checks = 0;
  int errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("mbist: FAIL %s", what);
    end
  endtask

  // Core edges, with each value read in the cycle after the edge
  int unsigned edge_count = 0;
  int unsigned accept_edge = 0;
  int unsigned done_edge = 0;
  int unsigned ready_edge = 0;
  int unsigned record_edge = 0;
  int unsigned failed_edge = 0;
  int unsigned restart_cycles = 0;
  logic        testing_before = 1'b0;
  logic        done_before = 1'b0;
  logic        ready_before = 1'b0;
  logic        recorded_before = 1'b0;
  logic        failed_before = 1'b0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk_core) begin
    if (dut.u_core_control.testing && !testing_before) accept_edge = edge_count;
    if (dut.u_mbist_controller.done && !done_before) done_edge = edge_count;
    if (dut.u_core_control.core_ready && !ready_before) ready_edge = edge_count;
    if (dut.u_mbist_controller.recorded && !recorded_before) record_edge = edge_count;
    if (dut.u_mbist_controller.failed && !failed_before) failed_edge = edge_count;
    if (dut.test_restart) restart_cycles++;
    testing_before = dut.u_core_control.testing;
    done_before = dut.u_mbist_controller.done;
    ready_before = dut.u_core_control.core_ready;
    recorded_before = dut.u_mbist_controller.recorded;
    failed_before = dut.u_mbist_controller.failed;
  end

  // Register port
  logic        last_err;
  logic [31:0] last_rdata;

  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge clk_cfg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(negedge clk_cfg); while (!reg_ack);
    last_err = reg_err;
    last_rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    repeat (2) @(negedge clk_cfg);
  endtask

  task automatic wait_ready();
    int polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, '0);
      polls++;
    end while (!last_rdata[0] && polls < 1000);
    check(last_rdata[0] == 1'b1, "core ready");
  endtask

  task automatic wait_done();
    int polls = 0;
    do begin
      access(1'b0, ADDR_MBIST_STATUS, '0);
      polls++;
    end while (!last_rdata[1] && polls < 10000);
    check(last_rdata[1] == 1'b1, "DONE rises");
  endtask

  // One test from its start write to the core being ready again. Strobes go
  // in at D + 299, which must be ignored, and at D + 300, which must be taken.
  task automatic run_test(input logic [7:0] mask, input int unsigned length, input logic [7:0] expect_pass,
                          input logic [14:0] expect_record, input bit refuse_during);
    int unsigned start_accept;
    int unsigned ignored_accept;
    int unsigned taken_accept;

    start_accept = accept_edge;
    restart_cycles = 0;
    access(1'b1, ADDR_MBIST_START, {24'd0, mask});
    check(!last_err, $sformatf("start %02x answered without error", mask));
    check(accept_edge != start_accept, "start reached the core");
    check(!dut.u_core_control.core_ready, "core not ready during the test");

    access(1'b0, ADDR_MBIST_STATUS, '0);
    check(last_rdata[0] == 1'b1 && last_rdata[1] == 1'b0 && last_rdata[15:8] == 8'd0,
          $sformatf("BUSY and no PASS during the test (%04x)", last_rdata[15:0]));

    if (refuse_during) begin
      access(1'b1, ADDR_MBIST_START, {24'd0, mask});
      check(last_err, "start during a test refused");
      access(1'b1, ADDR_CORE_CMD, 32'd4);
      check(last_err, "core command during a test refused");
    end

    wait (edge_count == accept_edge + length + 1);
    check(done_edge == accept_edge + length, $sformatf("D = A + %0d (got A + %0d)", length, done_edge - accept_edge));
    check(restart_cycles == 1, "one restart cycle");

    // The last element leaves checkerboard zeros, until the clear after D + 1
    if (mask[0]) begin
      check(dut.u_capture_buffer.u_capture_bank0.u_macro.mem[0] == {64{2'b01}}
            && dut.u_capture_buffer.u_capture_bank0.u_macro.mem[255] == {64{2'b10}}, "capture bank 0 pattern");
    end
    if (mask[2]) begin
      check(dut.u_rls_update_engine.u_p_store.u_p_bank0.u_macro.mem[0] == {32{2'b01}}
            && dut.u_rls_update_engine.u_p_store.u_p_bank0.u_macro.mem[255] == {32{2'b10}}, "matrix bank 0 pattern");
    end
    if (mask[6]) begin
      check(dut.u_coef_store.u_coef_lane0.u_macro.mem[0] == {32{2'b01}}
            && dut.u_coef_store.u_coef_lane0.u_macro.mem[63] == {32{2'b10}}, "coefficient lane 0 pattern");
    end

    wait (edge_count == done_edge + 298);
    @(negedge clk_core);
    tx_in_valid = 1'b1;
    @(negedge clk_core);
    ignored_accept = dut.accept;
    @(negedge clk_core);
    taken_accept = dut.accept;
    tx_in_valid = 1'b0;
    @(negedge clk_core);
    check(ready_edge == done_edge + 300, $sformatf("ready at D + 300 (got D + %0d)", ready_edge - done_edge));
    check(ignored_accept == 0, "strobe at D + 299 ignored");
    check(taken_accept == 1, "strobe at D + 300 accepted");

    wait_done();
    check(last_rdata[0] == 1'b0, "BUSY falls");
    check(last_rdata[15:8] == expect_pass, $sformatf("PASS %02x (expected %02x)", last_rdata[15:8], expect_pass));
    check(last_rdata[2] == (expect_record != '0), "FAILED");
    access(1'b0, ADDR_MBIST_FAIL, '0);
    check(last_rdata == {17'd0, expect_record}, $sformatf("MBIST_FAIL %04x (expected %04x)", last_rdata, expect_record));
    if (expect_record != '0) begin
      check(failed_edge == record_edge + 1, "FAILED one cycle after the record");
    end
    wait_ready();
  endtask

  initial begin
    repeat (5) @(negedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_ready();

    // Refused accesses
    access(1'b0, ADDR_MBIST_START, '0);
    check(last_err, "read of MBIST_START refused");
    access(1'b1, ADDR_MBIST_STATUS, 32'h1);
    check(last_err, "write of MBIST_STATUS refused");
    access(1'b1, ADDR_MBIST_FAIL, 32'h1);
    check(last_err, "write of MBIST_FAIL refused");
    access(1'b1, ADDR_MBIST_START, 32'h0);
    check(last_err, "start with an empty mask refused");
    if (LANES == 1) begin
      access(1'b1, ADDR_MBIST_START, 32'h80);
      check(last_err, "start of the missing lane 1 alone refused");
    end
    check(accept_edge == 0, "no refused start reached the controller");
    access(1'b0, ADDR_MBIST_STATUS, '0);
    check(last_rdata == 32'd0, "status idle after refusals");

    // Coefficient memory alone, then everything with refusals during the test
    run_test(8'h40, COEF_TEST, 8'h40, '0, 1'b0);
    run_test(ALL_MACROS, FULL_TEST, ALL_MACROS, '0, 1'b1);

    // Stuck-at-0 output bits on macros 1 and 3, which fail at the same edge.
    // The lower macro number takes the record: macro 1, address 0, element 2.
    force dut.u_capture_buffer.u_capture_bank1.u_macro.rd_out[0] = 1'b0;
    force dut.u_rls_update_engine.u_p_store.u_p_bank1.u_macro.rd_out[5] = 1'b0;
    run_test(ALL_MACROS, FULL_TEST, ALL_MACROS & ~8'h0a, {1'b0, 3'd2, 3'd1, 8'd0}, 1'b0);
    release dut.u_capture_buffer.u_capture_bank1.u_macro.rd_out[0];
    release dut.u_rls_update_engine.u_p_store.u_p_bank1.u_macro.rd_out[5];

    // Stuck-at-1 output bits on macros 2 and 6 of group 2. Each collar runs at
    // its own pace, so the 64-word macro reads address 0 of element 1 first.
    force dut.u_rls_update_engine.u_p_store.u_p_bank0.u_macro.rd_out[0] = 1'b1;
    force dut.u_coef_store.u_coef_lane0.u_macro.rdata_out[0] = 1'b1;
    run_test(8'h64, 80 + 2 * (10 * 256 + 8), 8'h20, {1'b0, 3'd1, 3'd6, 8'd0}, 1'b0);
    release dut.u_rls_update_engine.u_p_store.u_p_bank0.u_macro.rd_out[0];
    release dut.u_coef_store.u_coef_lane0.u_macro.rdata_out[0];

    // A core reset abandons a test and clears its status
    access(1'b1, ADDR_MBIST_START, {24'd0, ALL_MACROS});
    check(!last_err, "start before a core reset");
    repeat (2000) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_cfg);
    access(1'b0, ADDR_MBIST_STATUS, '0);
    check(last_rdata == 32'd0, $sformatf("status cleared by a core reset (%08x)", last_rdata));
    check(!dut.u_capture_buffer.u_capture_bank0.u_collar.holding, "collars release the macros");
    wait_ready();

    // A configuration reset leaves a test running
    access(1'b1, ADDR_MBIST_START, 32'h40);
    check(!last_err, "start before a configuration reset");
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (3) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    wait_done();
    check(last_rdata[15:8] == 8'h40 && last_rdata[0] == 1'b0, "result after a configuration reset");
    wait_ready();

    // A start while adaptation runs. The commit waits for a window boundary,
    // so samples go in until ADAPTING shows.
    access(1'b1, ADDR_ADAPT_CFG, 32'h21);
    access(1'b1, ADDR_CONTROL, 32'h1);
    check(!last_err, "commit with ADAPT");
    fork
      repeat (300) begin
        @(negedge clk_core);
        tx_in_valid = 1'b1;
        @(negedge clk_core);
        tx_in_valid = 1'b0;
        repeat (18) @(negedge clk_core);
      end
    join_none
    do access(1'b0, ADDR_STATUS, '0); while (!last_rdata[2]);
    access(1'b1, ADDR_MBIST_START, {24'd0, ALL_MACROS});
    check(last_err, "start while adapting refused");
    access(1'b0, ADDR_MBIST_STATUS, '0);
    check(last_rdata[1] == 1'b1 && last_rdata[15:8] == 8'h40, "refused start leaves the last result");

    $display("mbist: LANES=%0d %0d checks, %0d errors", LANES, checks, errors);
    if (errors == 0) begin
      $display("PASS tb_mbist");
    end else begin
      $display("FAIL tb_mbist");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL tb_mbist: time-out");
    $finish;
  end

endmodule
