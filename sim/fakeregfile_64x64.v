// Simulation model of the fakeregfile_64x64 macro, with the pins of its Liberty view
module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input rclk;
  input ren_in;
  input [5:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] mem [0:63];
  integer i;

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (i = 0; i < 64; i = i + 1) begin
          mem[i] <= 64'bx;
        end
      end else begin
        mem[waddr_in] <= 64'bx;
      end
    end
  end

  // Read port, output held while idle. A read of the word being written in
  // the same cycle returns X, because the macro does not define it.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in !== 1'b0 && (^waddr_in === 1'bx || waddr_in == raddr_in)) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

endmodule
