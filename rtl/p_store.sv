// Four single-port banks holding the upper triangles of both bands' P
module p_store
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic [3:0] enable,
  input  logic [3:0] write,
  input  logic [3:0][7:0] addr,
  input  logic [3:0][35:0] wdata,
  output logic [3:0][35:0] rdata,
  input  mbist_command_t [3:0] test_command,
  output mbist_report_t [3:0] test_report
);

  // Command registers
  logic [3:0] enable_q;
  logic [3:0] write_q;
  logic [3:0][7:0] addr_q;
  logic [3:0][35:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      write_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // Banks
  logic [3:0][63:0] macro_rdata;

  sram_256x64 u_p_bank0 (
    .clk, .rst, .test_enable, .enable(enable_q[0]), .write(write_q[0]), .addr(addr_q[0]),
    .wdata({28'd0, wdata_q[0]}), .rdata(macro_rdata[0]),
    .test_command(test_command[0]), .test_report(test_report[0])
  );

  sram_256x64 u_p_bank1 (
    .clk, .rst, .test_enable, .enable(enable_q[1]), .write(write_q[1]), .addr(addr_q[1]),
    .wdata({28'd0, wdata_q[1]}), .rdata(macro_rdata[1]),
    .test_command(test_command[1]), .test_report(test_report[1])
  );

  sram_256x64 u_p_bank2 (
    .clk, .rst, .test_enable, .enable(enable_q[2]), .write(write_q[2]), .addr(addr_q[2]),
    .wdata({28'd0, wdata_q[2]}), .rdata(macro_rdata[2]),
    .test_command(test_command[2]), .test_report(test_report[2])
  );

  sram_256x64 u_p_bank3 (
    .clk, .rst, .test_enable, .enable(enable_q[3]), .write(write_q[3]), .addr(addr_q[3]),
    .wdata({28'd0, wdata_q[3]}), .rdata(macro_rdata[3]),
    .test_command(test_command[3]), .test_report(test_report[3])
  );

  // Output registers, loaded in the cycle after a read. Their clocks are gated
  // so that each bank output goes straight into its register.
  logic [3:0] read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
    end else begin
      read_q <= enable_q & ~write_q;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_output
    logic output_clk;
    logic [35:0] held;

    clock_gate u_output_gate (
      .clk,
      .enable(read_q[bank] || rst),
      .test_enable,
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= macro_rdata[bank][35:0];
      end
    end

    assign rdata[bank] = held;
  end

endmodule
