// Testbench model of sync_2ff: an input that changed just before the clock edge resolves at random
module sync_2ff (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  localparam realtime WINDOW = 100ps;

  logic stage1;
  logic previous;
  realtime changed_at;

  initial changed_at = -1ns;

  always @(posedge d or negedge d) begin
    previous = !d;
    changed_at = $realtime;
  end

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      if ($realtime - changed_at < WINDOW && $urandom_range(0, 1) == 0) begin
        stage1 <= previous;
      end else begin
        stage1 <= d;
      end
      q <= stage1;
    end
  end

endmodule
