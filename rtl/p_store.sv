// Four single-port banks holding the upper triangles of both bands' P
module p_store (
  input  logic clk,
  input  logic rst,
  input  logic [3:0] enable,
  input  logic [3:0] write,
  input  logic [3:0][7:0] addr,
  input  logic [3:0][35:0] wdata,
  output logic [3:0][35:0] rdata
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
    .clk, .enable(enable_q[0]), .write(write_q[0]), .addr(addr_q[0]),
    .wdata({28'd0, wdata_q[0]}), .rdata(macro_rdata[0])
  );

  sram_256x64 u_p_bank1 (
    .clk, .enable(enable_q[1]), .write(write_q[1]), .addr(addr_q[1]),
    .wdata({28'd0, wdata_q[1]}), .rdata(macro_rdata[1])
  );

  sram_256x64 u_p_bank2 (
    .clk, .enable(enable_q[2]), .write(write_q[2]), .addr(addr_q[2]),
    .wdata({28'd0, wdata_q[2]}), .rdata(macro_rdata[2])
  );

  sram_256x64 u_p_bank3 (
    .clk, .enable(enable_q[3]), .write(write_q[3]), .addr(addr_q[3]),
    .wdata({28'd0, wdata_q[3]}), .rdata(macro_rdata[3])
  );

  // Output registers, loaded in the cycle after a read
  logic [3:0] read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      rdata <= '0;
    end else begin
      read_q <= enable_q & ~write_q;
      for (int bank = 0; bank < 4; bank++) begin
        if (read_q[bank]) begin
          rdata[bank] <= macro_rdata[bank][35:0];
        end
      end
    end
  end

endmodule
