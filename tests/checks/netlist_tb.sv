// Functional run of a gate-level netlist that logs every output for the latency and four-state checks
`timescale 1ns / 1ps

module netlist_tb;

  localparam real CORE_PERIOD = 0.8138;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_PHASE = 1.7319;
  localparam int ACCESS_TIMEOUT = 2000;

  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CORE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_CORE_WDATA0 = 12'h021;
  localparam logic [11:0] ADDR_CORE_WDATA1 = 12'h022;
  localparam logic [11:0] ADDR_CORE_CMD = 12'h028;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_SWAP = 3'd2;
  localparam int SHADOW_SET = 1;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic tx_in_valid = 1'b0;
  logic [15:0] tx_in_c0_i = '0;
  logic [15:0] tx_in_c0_q = '0;
  logic [15:0] tx_in_c1_i = '0;
  logic [15:0] tx_in_c1_q = '0;
  wire tx_corr_valid;
  wire [15:0] tx_corr_up_i;
  wire [15:0] tx_corr_up_q;
  wire [15:0] tx_corr_lo_i;
  wire [15:0] tx_corr_lo_q;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;
  wire reg_irq;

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
    .obs_valid(1'b0),
    .obs_i(16'd0),
    .obs_q(16'd0),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_err(reg_err),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(12'd0),
    .scan_out()
  );

  // Clocks and cycle counts
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  longint core_cycle = 0;
  longint cfg_cycle = 0;
  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_cfg) cfg_cycle++;

  // Output log
  // Outputs are sampled half a cycle after each edge of their own clock, and a
  // line is written whenever they differ from the last sample.
  string core_last = "";
  string cfg_last = "";

  always @(negedge clk_core) begin
    string line;
    line = $sformatf("%b %h %h %h %h", tx_corr_valid, tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q);
    if (line != core_last || tx_corr_valid !== 1'b0) $display("CORE %0d %s", core_cycle, line);
    core_last = line;
  end

  always @(negedge clk_cfg) begin
    string line;
    line = $sformatf("%b %b %b %h", reg_ack, reg_err, reg_irq, reg_rdata);
    if (line != cfg_last) $display("CFG %0d %s", cfg_cycle, line);
    cfg_last = line;
  end

  // Register host
  bit failed = 1'b0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output bit error, output logic [31:0] read_data);
    int waited;
    @(negedge clk_cfg);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    error = reg_err;
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (waited >= ACCESS_TIMEOUT) begin
      $display("ERROR no reg_ack for address %h in %0d cycles", address, ACCESS_TIMEOUT);
      failed = 1'b1;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1'b1, address, data, error, unused);
  endtask

  // Reset release off the clock edges
  task automatic release_resets();
    #(CFG_PERIOD * 0.3);
    rst_cfg_n = 1'b1;
    #(CORE_PERIOD * 7.3);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    bit error;
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      access(1'b0, ADDR_STATUS, 32'd0, error, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200 && !failed);
    if (status[0] !== 1'b1) begin
      $display("ERROR core not ready after %0d polls", polls);
      failed = 1'b1;
    end
    $display("MARK core_ready %0d", core_cycle);
  endtask

  // Stimulus
  string stimulus_file = "stimulus.txt";
  int lanes = 2;
  bit resets = 1'b0;

  task automatic load_coefficients(input int file);
    string keyword;
    int lane, band, term;
    logic [17:0] real_part, imaginary_part;
    bit error;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "end") break;
      if (keyword != "coef" || $fscanf(file, "%d %d %d %h %h", lane, band, term, real_part, imaginary_part) != 5) begin
        $display("ERROR stimulus: unexpected '%s' among the coefficients", keyword);
        failed = 1'b1;
        return;
      end
      if (lane >= lanes) continue;
      write_register(ADDR_CORE_ADDR, {16'd0, 4'd0, 5'd0, lane[0], SHADOW_SET[0], band[0], term[3:0]}, error);
      write_register(ADDR_CORE_WDATA0, {14'd0, real_part}, error);
      write_register(ADDR_CORE_WDATA1, {14'd0, imaginary_part}, error);
      write_register(ADDR_CORE_CMD, {29'd0, OP_WRITE}, error);
      // A refused write to lane 1 means that the netlist was built with one lane
      if (error && lane == 1) begin
        lanes = 1;
      end else if (error) begin
        $display("ERROR coefficient write lane %0d band %0d term %0d refused", lane, band, term);
        failed = 1'b1;
      end
    end
    $display("LANES %0d", lanes);
    for (int band_index = 0; band_index < 2; band_index++) begin
      write_register(ADDR_CORE_ADDR, band_index, error);
      write_register(ADDR_CORE_CMD, {29'd0, OP_SWAP}, error);
      if (error) begin
        $display("ERROR swap of band %0d refused", band_index);
        failed = 1'b1;
      end
    end
  endtask

  task automatic send_strobes(input int file);
    string keyword;
    int gap, index;
    logic [15:0] c0_i, c0_q, c1_i, c1_q;
    index = 0;
    while ($fscanf(file, "%s", keyword) == 1) begin
      if (keyword == "end") break;
      if (keyword != "strobe" || $fscanf(file, "%d %h %h %h %h", gap, c0_i, c0_q, c1_i, c1_q) != 5) begin
        $display("ERROR stimulus: unexpected '%s' among the strobes", keyword);
        failed = 1'b1;
        return;
      end
      repeat (gap - 1) begin
        @(negedge clk_core);
        tx_in_c0_i = 16'($urandom());
        tx_in_c0_q = 16'($urandom());
        tx_in_c1_i = 16'($urandom());
        tx_in_c1_q = 16'($urandom());
        tx_in_valid = 1'b0;
      end
      @(negedge clk_core);
      tx_in_valid = 1'b1;
      {tx_in_c0_i, tx_in_c0_q, tx_in_c1_i, tx_in_c1_q} = {c0_i, c0_q, c1_i, c1_q};
      $display("STROBE %0d %0d", index, core_cycle + 1);
      index++;
      if (resets && index == 12) begin
        #(CORE_PERIOD * 0.4);
        rst_core_n = 1'b0;
        $display("MARK core_reset %0d", core_cycle);
        #(CORE_PERIOD * 3.1);
        rst_core_n = 1'b1;
      end
    end
    @(negedge clk_core);
    tx_in_valid = 1'b0;
  endtask

  initial begin
    int file;
    int seed;
    bit error;
    logic [31:0] id;
    void'($value$plusargs("stimulus=%s", stimulus_file));
    resets = $test$plusargs("resets");
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Reset from an unknown start
    repeat (8) @(posedge clk_cfg);
    $display("MARK reset_acted %0d %0d", core_cycle, cfg_cycle);
    release_resets();
    wait_core_ready();
    access(1'b0, ADDR_ID, 32'd0, error, id);

    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", stimulus_file);
      $finish;
    end
    load_coefficients(file);
    send_strobes(file);
    $fclose(file);
    repeat (100) @(negedge clk_core);

    // A configuration reset alone, then an access in its first cycle
    if (resets) begin
      @(negedge clk_cfg);
      rst_cfg_n = 1'b0;
      $display("MARK cfg_reset %0d", cfg_cycle);
      repeat (3) @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      access(1'b0, ADDR_ID, 32'd0, error, id);
      repeat (20) @(negedge clk_cfg);
    end

    $display("MARK end %0d %0d", core_cycle, cfg_cycle);
    if (failed) begin
      $display("RUN FAILED");
    end else begin
      $display("RUN END");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
