// Signed A_WIDTH x B_WIDTH multiplier in three stages of 16x9 partial products
module rls_multiplier #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 24
) (
  input  logic clk,
  input  logic rst,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = A_WIDTH - 16;
  localparam int TOP_WIDTH = B_WIDTH - 18;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // Operand slices, a = a_high * 2^16 + a_low and b = b2 * 2^18 + b1 * 2^9 + b0
  logic [15:0] a_low;
  logic signed [HIGH_WIDTH-1:0] a_high;
  logic [8:0] b0;
  logic [8:0] b1;
  logic signed [TOP_WIDTH-1:0] b2;

  assign a_low = a[15:0];
  assign a_high = a[A_WIDTH-1:16];
  assign b0 = b[8:0];
  assign b1 = b[17:9];
  assign b2 = b[B_WIDTH-1:18];

  // Stage 1, partial products
  logic [24:0] low_0;
  logic [24:0] low_1;
  logic signed [16+TOP_WIDTH:0] low_2;
  logic signed [HIGH_WIDTH+9:0] high_0;
  logic signed [HIGH_WIDTH+9:0] high_1;
  logic signed [HIGH_WIDTH+TOP_WIDTH-1:0] high_2;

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
  logic signed [B_WIDTH+16:0] low_sum;
  logic signed [PRODUCT_WIDTH-17:0] high_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      low_sum <= $signed({16'd0, low_0}) + ($signed({16'd0, low_1}) <<< 9) + ((B_WIDTH+17)'(low_2) <<< 18);
      high_sum <= (PRODUCT_WIDTH-16)'(high_0) + ((PRODUCT_WIDTH-16)'(high_1) <<< 9)
                  + ((PRODUCT_WIDTH-16)'(high_2) <<< 18);
    end
  end

  // Stage 3, product
  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= PRODUCT_WIDTH'(low_sum) + (PRODUCT_WIDTH'(high_sum) <<< 16);
    end
  end

endmodule
