// Pipelined complex multiply-accumulate unit of the update engine.
// Operands are registered, the four real products take three stages, the
// next stage forms the complex parts (with either operand conjugated) and the
// last stage accumulates. A result with its tag leaves on every operation that
// is marked last, MAC_LATENCY cycles after the operands were presented.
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

  // Operand registers, one copy for each multiplier that takes the operand
  logic signed [24:0] a_re_q [2];
  logic signed [24:0] a_im_q [2];
  logic signed [23:0] b_re_q [2];
  logic signed [23:0] b_im_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int copy = 0; copy < 2; copy++) begin
        a_re_q[copy] <= '0;
        a_im_q[copy] <= '0;
        b_re_q[copy] <= '0;
        b_im_q[copy] <= '0;
      end
    end else if (in_valid) begin
      for (int copy = 0; copy < 2; copy++) begin
        a_re_q[copy] <= a_re;
        a_im_q[copy] <= a_im;
        b_re_q[copy] <= b_re;
        b_im_q[copy] <= b_im;
      end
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
  logic signed [48:0] product_ri;
  logic signed [48:0] product_ir;

  rls_multiplier u_multiplier_rr (.clk, .rst, .a(a_re_q[0]), .b(b_re_q[0]), .product(product_rr));
  rls_multiplier u_multiplier_ii (.clk, .rst, .a(a_im_q[0]), .b(b_im_q[0]), .product(product_ii));
  rls_multiplier u_multiplier_ri (.clk, .rst, .a(a_re_q[1]), .b(b_im_q[1]), .product(product_ri));
  rls_multiplier u_multiplier_ir (.clk, .rst, .a(a_im_q[1]), .b(b_re_q[1]), .product(product_ir));

  // Signs of the complex parts, decoded a stage ahead so that each adder has
  // its own select registers
  control_t before_parts;
  logic real_sum;
  logic imag_conj_a;
  logic imag_conj_b;

  assign before_parts = control[PRODUCT_STAGES - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      real_sum <= 1'b0;
      imag_conj_a <= 1'b0;
      imag_conj_b <= 1'b0;
    end else begin
      real_sum <= before_parts.conj_a || before_parts.conj_b;
      imag_conj_a <= before_parts.conj_a;
      imag_conj_b <= before_parts.conj_b;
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
      if (real_sum) begin
        part_re <= 50'(product_rr) + 50'(product_ii);
      end else begin
        part_re <= 50'(product_rr) - 50'(product_ii);
      end
      if (imag_conj_a) begin
        part_im <= 50'(product_ri) - 50'(product_ir);
      end else if (imag_conj_b) begin
        part_im <= 50'(product_ir) - 50'(product_ri);
      end else begin
        part_im <= 50'(product_ri) + 50'(product_ir);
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
