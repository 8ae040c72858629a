// New matrix entry RND((m - t) * ILAM, 17 + sh, 18) of the write pass
module rls_matrix_update (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic signed [17:0] m_re,
  input  logic signed [17:0] m_im,
  input  logic signed [19:0] t_re,
  input  logic signed [19:0] t_im,
  input  logic diagonal,
  input  logic [17:0] inverse_lambda,
  input  logic [1:0] shift_select,
  output logic out_valid,
  output logic signed [17:0] y_re,
  output logic signed [17:0] y_im
);

  // shift_select 0, 1, 2 stands for a shift of 16, 17, 18
  typedef struct packed {
    logic valid;
    logic diagonal;
    logic [1:0] shift_select;
  } control_t;

  control_t control [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      control[0] <= '0;
      control[1] <= '0;
      control[2] <= '0;
    end else begin
      control[0] <= '{valid: in_valid, diagonal: diagonal, shift_select: shift_select};
      control[1] <= control[0];
      control[2] <= control[1];
    end
  end

  // Stage 1, difference. ILAM is copied per part, beside the multiplier that
  // takes it, so that no bit of it drives more than about 21 partial products.
  logic signed [20:0] z_re;
  logic signed [20:0] z_im;
  logic [17:0] scale_re;
  logic [17:0] scale_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      z_re <= '0;
      z_im <= '0;
      scale_re <= '0;
      scale_im <= '0;
    end else begin
      z_re <= 21'(m_re) - 21'(t_re);
      z_im <= 21'(m_im) - 21'(t_im);
      scale_re <= inverse_lambda;
      scale_im <= inverse_lambda;
    end
  end

  // Stage 2, partial products of z * ILAM
  logic [24:0] re_low_0;
  logic [24:0] re_low_1;
  logic signed [22:0] re_high;
  logic [24:0] im_low_0;
  logic [24:0] im_low_1;
  logic signed [22:0] im_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      re_low_0 <= '0;
      re_low_1 <= '0;
      re_high <= '0;
      im_low_0 <= '0;
      im_low_1 <= '0;
      im_high <= '0;
    end else begin
      re_low_0 <= z_re[15:0] * scale_re[8:0];
      re_low_1 <= z_re[15:0] * scale_re[17:9];
      re_high <= $signed(z_re[20:16]) * $signed({1'b0, scale_re});
      im_low_0 <= z_im[15:0] * scale_im[8:0];
      im_low_1 <= z_im[15:0] * scale_im[17:9];
      im_high <= $signed(z_im[20:16]) * $signed({1'b0, scale_im});
    end
  end

  // Stage 3, sum with half an LSB of the result
  logic signed [39:0] half;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  always_comb begin
    half = '0;
    case (control[1].shift_select)
      2'd0: half[15] = 1'b1;
      2'd1: half[16] = 1'b1;
      default: half[17] = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= $signed({15'd0, re_low_0}) + ($signed({15'd0, re_low_1}) <<< 9) + (40'(re_high) <<< 16) + half;
      sum_im <= $signed({15'd0, im_low_0}) + ($signed({15'd0, im_low_1}) <<< 9) + (40'(im_high) <<< 16) + half;
    end
  end

  // Stage 4, shift and saturate
  function automatic logic signed [17:0] shift_saturate(input logic signed [39:0] value,
                                                        input logic [1:0] select);
    logic signed [39:0] shifted;
    case (select)
      2'd0: shifted = value >>> 16;
      2'd1: shifted = value >>> 17;
      default: shifted = value >>> 18;
    endcase
    if (shifted > 40'sd131071) begin
      return 18'sd131071;
    end
    if (shifted < -40'sd131072) begin
      return -18'sd131072;
    end
    return 18'(shifted);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      out_valid <= control[2].valid;
      y_re <= shift_saturate(sum_re, control[2].shift_select);
      if (control[2].diagonal) begin
        y_im <= '0;
      end else begin
        y_im <= shift_saturate(sum_im, control[2].shift_select);
      end
    end
  end

endmodule
