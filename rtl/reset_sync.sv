// Reset synchronizer: asserted asynchronously, released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // The only flops of the block with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // In test mode the reset pin asserts directly and releases through the two stages.
  // An OR with a gated pin keeps the raw reset off every path once test_mode is held at 0,
  // where a multiplexer lets synthesis add a consensus term that still reads the pin.
  assign rst = stage2 | (test_mode & !rst_n_async);

endmodule
