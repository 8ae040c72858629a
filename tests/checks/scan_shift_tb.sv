// Scan shift of a netlist with stitched chains, both clocks at the shift rate
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int cycles = 4000;
  int seed = 1;

  // Functional inputs are held at zero and resets stay released, so only the
  // scan path can move data.
  honeyguide_dpd dut (
    .clk_core(clk),
    .clk_cfg(clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .tx_in_valid(1'b0),
    .tx_in_c0_i(16'd0),
    .tx_in_c0_q(16'd0),
    .tx_in_c1_i(16'd0),
    .tx_in_c1_q(16'd0),
    .tx_corr_valid(),
    .tx_corr_up_i(),
    .tx_corr_up_q(),
    .tx_corr_lo_i(),
    .tx_corr_lo_q(),
    .obs_valid(1'b0),
    .obs_i(16'd0),
    .obs_q(16'd0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_err(),
    .reg_rdata(),
    .reg_irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One line per rising edge: the inputs that it shifts in, then the outputs
  // that it leaves, sampled half a period later. The clock is driven here so
  // that no edge comes before the first input.
  initial begin
    int unused;
    logic [CHAINS-1:0] shifted;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    unused = $urandom(seed);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      shifted = CHAINS'($urandom());
      scan_in = shifted;
      #(PERIOD / 2.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, shifted, scan_out);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
