// Single-port 256x64 memory (matrix bank) and its self-test collar
module sram_256x64
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  mbist_command_t test_command,
  output mbist_report_t test_report
);

  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;

  mbist_collar #(
    .ADDR_BITS(8),
    .DATA_BITS(64),
    .TWO_PORT(1'b0)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .command(test_command),
    .report(test_report),
    .func_enable(enable),
    .func_write(write),
    .func_addr(addr),
    .func_wdata(wdata),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(rdata)
  );

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
