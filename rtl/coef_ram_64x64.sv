// Two-port 64x64 register file (coefficients), one clock, no write mask, and its self-test collar
module coef_ram_64x64
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic read,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic write,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  mbist_command_t test_command,
  output mbist_report_t test_report
);

  logic macro_read;
  logic macro_write;
  logic [1:0][5:0] macro_addr;
  logic [63:0] macro_wdata;

  mbist_collar #(
    .ADDR_BITS(6),
    .DATA_BITS(64),
    .TWO_PORT(1'b1)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .test_enable(test_enable),
    .command(test_command),
    .report(test_report),
    .func_enable(read),
    .func_write(write),
    .func_addr({waddr, raddr}),
    .func_wdata(wdata),
    .macro_enable(macro_read),
    .macro_write(macro_write),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(rdata)
  );

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_addr[0]),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_addr[1]),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
