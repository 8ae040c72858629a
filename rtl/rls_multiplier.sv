// Signed 25 x 24 multiplier in three stages of 16x9 partial products
module rls_multiplier (
  input  logic clk,
  input  logic rst,
  input  logic signed [24:0] a,
  input  logic signed [23:0] b,
  output logic signed [48:0] product
);

  // Operand slices, a = a_high * 2^16 + a_low and b = b2 * 2^18 + b1 * 2^9 + b0
  logic [15:0] a_low;
  logic signed [8:0] a_high;
  logic [8:0] b0;
  logic [8:0] b1;
  logic signed [5:0] b2;

  assign a_low = a[15:0];
  assign a_high = a[24:16];
  assign b0 = b[8:0];
  assign b1 = b[17:9];
  assign b2 = b[23:18];

  // Stage 1, partial products
  logic [24:0] low_0;
  logic [24:0] low_1;
  logic signed [22:0] low_2;
  logic signed [18:0] high_0;
  logic signed [18:0] high_1;
  logic signed [14:0] high_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_0 <= '0;
      low_1 <= '0;
      low_2 <= '0;
      high_0 <= '0;
      high_1 <= '0;
      high_2 <= '0;
    end else begin
      low_0 <= a_low * b0;
      low_1 <= a_low * b1;
      low_2 <= $signed({1'b0, a_low}) * b2;
      high_0 <= a_high * $signed({1'b0, b0});
      high_1 <= a_high * $signed({1'b0, b1});
      high_2 <= a_high * b2;
    end
  end

  // Stage 2, row sums
  logic signed [40:0] low_sum;
  logic signed [32:0] high_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      low_sum <= $signed({16'd0, low_0}) + ($signed({16'd0, low_1}) <<< 9) + (41'(low_2) <<< 18);
      high_sum <= 33'(high_0) + (33'(high_1) <<< 9) + (33'(high_2) <<< 18);
    end
  end

  // Stage 3, product
  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= 49'(low_sum) + (49'(high_sum) <<< 16);
    end
  end

endmodule
