// Unit testbench for the memory wrappers, their macro models and the clock gate
`timescale 1ns / 1ps

module tb_memories;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;

  // Self-test collars stay idle, and scan shift is off at the memories
  logic collar_rst = 1'b1;
  always @(posedge clk) collar_rst <= 1'b0;
  int checks = 0;
  bit four_state;

  // Single-port capture bank
  logic wide_enable;
  logic wide_write;
  logic [7:0] wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;
  logic [127:0] wide_model [256];
  bit wide_known [256];

  sram_256x128 u_wide (
    .clk(clk),
    .enable(wide_enable),
    .write(wide_write),
    .addr(wide_addr),
    .wdata(wide_wdata),
    .rdata(wide_rdata),
    .rst(collar_rst),
    .test_enable(1'b0),
    .test_command('0),
    .test_report()
  );

  // Single-port matrix bank
  logic narrow_enable;
  logic narrow_write;
  logic [7:0] narrow_addr;
  logic [63:0] narrow_wdata;
  logic [63:0] narrow_rdata;
  logic [63:0] narrow_model [256];
  bit narrow_known [256];

  sram_256x64 u_narrow (
    .clk(clk),
    .enable(narrow_enable),
    .write(narrow_write),
    .addr(narrow_addr),
    .wdata(narrow_wdata),
    .rdata(narrow_rdata),
    .rst(collar_rst),
    .test_enable(1'b0),
    .test_command('0),
    .test_report()
  );

  // Two-port coefficient memory
  logic coef_read;
  logic [5:0] coef_raddr;
  logic [63:0] coef_rdata;
  logic coef_write;
  logic [5:0] coef_waddr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_model [64];
  bit coef_known [64];

  coef_ram_64x64 u_coef (
    .clk(clk),
    .read(coef_read),
    .raddr(coef_raddr),
    .rdata(coef_rdata),
    .write(coef_write),
    .waddr(coef_waddr),
    .wdata(coef_wdata),
    .rst(collar_rst),
    .test_enable(1'b0),
    .test_command('0),
    .test_report()
  );

  // Clock gate
  logic gate_enable;
  logic test_enable;
  logic gated_clk;
  int gated_edges = 0;
  int expected_edges = 0;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // Expected read data, one cycle after the read
  logic wide_expect_valid;
  logic [127:0] wide_expect;
  logic narrow_expect_valid;
  logic [63:0] narrow_expect;
  logic coef_expect_valid;
  logic coef_expect_unknown;
  logic [63:0] coef_expect;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20) $display("ERROR %0t %s", $time, what);
    end
  endtask

  task automatic drive_cycle();
    // single-port banks: read, write or idle
    wide_enable = $urandom_range(0, 3) != 0;
    wide_write = $urandom_range(0, 1);
    wide_addr = $urandom_range(0, 15);
    wide_wdata = {$urandom, $urandom, $urandom, $urandom};
    narrow_enable = $urandom_range(0, 3) != 0;
    narrow_write = $urandom_range(0, 1);
    narrow_addr = 8'd240 + 8'($urandom_range(0, 15));
    narrow_wdata = {$urandom, $urandom};

    // two-port: independent read and write, sometimes the same word
    coef_read = $urandom_range(0, 3) != 0;
    coef_raddr = $urandom_range(0, 7);
    coef_write = $urandom_range(0, 1);
    coef_waddr = $urandom_range(0, 7);
    coef_wdata = {$urandom, $urandom};

    gate_enable = $urandom_range(0, 2) == 0;
    test_enable = $urandom_range(0, 9) == 0;
  endtask

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    wide_expect_valid = 1'b0;
    narrow_expect_valid = 1'b0;
    coef_expect_valid = 1'b0;
    drive_cycle();
    wide_enable = 1'b0;
    narrow_enable = 1'b0;
    coef_read = 1'b0;
    coef_write = 1'b0;
    gate_enable = 1'b0;
    test_enable = 1'b0;

    repeat (20000) begin
      @(posedge clk);

      // outputs of the previous read
      #0.1;
      if (wide_expect_valid) check(wide_rdata === wide_expect, "capture bank read data");
      if (narrow_expect_valid) check(narrow_rdata === narrow_expect, "matrix bank read data");
      if (coef_expect_valid && coef_expect_unknown && four_state)
        check($isunknown(coef_rdata), "read of the word being written is not X");
      if (coef_expect_valid && !coef_expect_unknown)
        check(coef_rdata === coef_expect, "coefficient read data");
      check(gated_edges == expected_edges, "gated clock edge count");

      // new stimulus, and what the next edge must do
      @(negedge clk);
      drive_cycle();
      if (gate_enable || test_enable) expected_edges++;

      wide_expect_valid = wide_enable && !wide_write && wide_known[wide_addr];
      wide_expect = wide_model[wide_addr];
      if (wide_enable && wide_write) begin
        wide_model[wide_addr] = wide_wdata;
        wide_known[wide_addr] = 1'b1;
      end

      narrow_expect_valid = narrow_enable && !narrow_write && narrow_known[narrow_addr];
      narrow_expect = narrow_model[narrow_addr];
      if (narrow_enable && narrow_write) begin
        narrow_model[narrow_addr] = narrow_wdata;
        narrow_known[narrow_addr] = 1'b1;
      end

      coef_expect_valid = coef_read && coef_known[coef_raddr];
      coef_expect_unknown = coef_write && coef_waddr == coef_raddr;
      coef_expect = coef_model[coef_raddr];
      if (coef_write) begin
        coef_model[coef_waddr] = coef_wdata;
        coef_known[coef_waddr] = 1'b1;
      end
    end

    $display("memories: %0d checks, %0d errors, four-state %0d", checks, errors, four_state);
    if (errors == 0) $display("1 passed, 0 failed");
    else $error("memory bench failed");
    $finish;
  end

endmodule
