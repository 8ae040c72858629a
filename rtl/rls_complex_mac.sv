// Pipelined complex multiply-accumulate unit of the update engine.
// The complex product takes three real multiplications, ar*br, ai*bi and
// (ar + ai)(br + bi), with either operand conjugated by the sign of its sums.
// Operands and sums are registered, the products take three stages, the next
// stage forms the complex parts and the last stage accumulates. A result with
// its tag leaves on every operation that is marked last, MAC_LATENCY cycles
// after the operands were presented.
module rls_complex_mac #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic signed [24:0] a_re,
  input  logic signed [24:0] a_im,
  input  logic signed [23:0] b_re,
  input  logic signed [23:0] b_im,
  input  logic conj_a,
  input  logic conj_b,
  input  logic accumulate,
  input  logic last,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic signed [49:0] out_re,
  output logic signed [49:0] out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int PRODUCT_STAGES = 3;

  // Operand registers, with the sums of the third product. Conjugating an
  // operand negates its imaginary part, so its sum becomes a difference.
  logic signed [24:0] a_re_q;
  logic signed [24:0] a_im_q;
  logic signed [23:0] b_re_q;
  logic signed [23:0] b_im_q;
  logic signed [25:0] a_sum_q;
  logic signed [24:0] b_sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_re_q <= '0;
      a_im_q <= '0;
      b_re_q <= '0;
      b_im_q <= '0;
      a_sum_q <= '0;
      b_sum_q <= '0;
    end else if (in_valid) begin
      a_re_q <= a_re;
      a_im_q <= a_im;
      b_re_q <= b_re;
      b_im_q <= b_im;
      a_sum_q <= conj_a ? 26'(a_re) - 26'(a_im) : 26'(a_re) + 26'(a_im);
      b_sum_q <= conj_b ? 25'(b_re) - 25'(b_im) : 25'(b_re) + 25'(b_im);
    end
  end

  // Control travels beside the data
  typedef struct packed {
    logic valid;
    logic conj_a;
    logic conj_b;
    logic accumulate;
    logic last;
    logic [TAG_WIDTH-1:0] tag;
  } control_t;

  control_t control [PRODUCT_STAGES + 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < PRODUCT_STAGES + 3; stage++) begin
        control[stage] <= '0;
      end
    end else begin
      control[0] <= '{valid: in_valid, conj_a: conj_a, conj_b: conj_b,
                      accumulate: accumulate, last: last, tag: in_tag};
      for (int stage = 1; stage < PRODUCT_STAGES + 3; stage++) begin
        control[stage] <= control[stage - 1];
      end
    end
  end

  // Real products
  logic signed [48:0] product_rr;
  logic signed [48:0] product_ii;
  logic signed [50:0] product_sum;

  rls_multiplier u_multiplier_rr (.clk, .rst, .a(a_re_q), .b(b_re_q), .product(product_rr));
  rls_multiplier u_multiplier_ii (.clk, .rst, .a(a_im_q), .b(b_im_q), .product(product_ii));
  rls_multiplier #(.A_WIDTH(26), .B_WIDTH(25)) u_multiplier_sum (
    .clk, .rst, .a(a_sum_q), .b(b_sum_q), .product(product_sum)
  );

  // Sign of ai*bi in both parts, decoded a stage ahead. With one operand
  // conjugated, re = ar*br + ai*bi and im = sum - ar*br + ai*bi.
  control_t before_parts;
  logic one_conj;

  assign before_parts = control[PRODUCT_STAGES - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      one_conj <= 1'b0;
    end else begin
      one_conj <= before_parts.conj_a ^ before_parts.conj_b;
    end
  end

  // Complex parts
  logic signed [49:0] part_re;
  logic signed [49:0] part_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_re <= '0;
      part_im <= '0;
    end else begin
      if (one_conj) begin
        part_re <= 50'(product_rr) + 50'(product_ii);
        part_im <= 50'(product_sum) - 50'(product_rr) + 50'(product_ii);
      end else begin
        part_re <= 50'(product_rr) - 50'(product_ii);
        part_im <= 50'(product_sum) - 50'(product_rr) - 50'(product_ii);
      end
    end
  end

  // Accumulator
  control_t at_sum;

  assign at_sum = control[PRODUCT_STAGES + 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_re <= '0;
      out_im <= '0;
    end else if (at_sum.valid) begin
      if (at_sum.accumulate) begin
        out_re <= out_re + part_re;
        out_im <= out_im + part_im;
      end else begin
        out_re <= part_re;
        out_im <= part_im;
      end
    end
  end

  assign out_valid = control[PRODUCT_STAGES + 2].valid && control[PRODUCT_STAGES + 2].last;
  assign out_tag = control[PRODUCT_STAGES + 2].tag;

endmodule
