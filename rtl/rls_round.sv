// Complex SAT(RNDW(x, shift), width), part by part
module rls_round #(
  parameter int TAG_WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic signed [49:0] x_re,
  input  logic signed [49:0] x_im,
  input  logic [5:0] shift,
  input  logic round_enable,
  input  logic [2:0] width_select,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic out_valid,
  output logic signed [23:0] y_re,
  output logic signed [23:0] y_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Output widths
  localparam logic [2:0] WIDTH_18 = 3'd0;
  localparam logic [2:0] WIDTH_19 = 3'd1;
  localparam logic [2:0] WIDTH_20 = 3'd2;
  localparam logic [2:0] WIDTH_16 = 3'd3;

  // Half an LSB of the result
  logic signed [50:0] half;

  always_comb begin
    half = '0;
    if (round_enable && shift != 6'd0) begin
      half[shift - 6'd1] = 1'b1;
    end
  end

  // Stage 1, add the rounding constant
  logic stage1_valid;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [5:0] stage1_shift [2];
  logic [2:0] stage1_width;
  logic signed [50:0] biased_re;
  logic signed [50:0] biased_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_tag <= '0;
      stage1_shift[0] <= '0;
      stage1_shift[1] <= '0;
      stage1_width <= '0;
      biased_re <= '0;
      biased_im <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_tag <= in_tag;
      // One copy of the shift for each part's shifter
      stage1_shift[0] <= shift;
      stage1_shift[1] <= shift;
      stage1_width <= width_select;
      biased_re <= 51'(x_re) + half;
      biased_im <= 51'(x_im) + half;
    end
  end

  // Stage 2, arithmetic shift
  logic stage2_valid;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [2:0] stage2_width;
  logic signed [50:0] shifted_re;
  logic signed [50:0] shifted_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_tag <= '0;
      stage2_width <= '0;
      shifted_re <= '0;
      shifted_im <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_tag <= stage1_tag;
      stage2_width <= stage1_width;
      shifted_re <= biased_re >>> stage1_shift[0];
      shifted_im <= biased_im >>> stage1_shift[1];
    end
  end

  // Stage 3, saturate
  function automatic logic signed [23:0] saturate(input logic signed [50:0] value,
                                                  input logic [2:0] width);
    logic signed [50:0] top;
    top = 51'sd8388607;
    case (width)
      WIDTH_18: top = 51'sd131071;
      WIDTH_19: top = 51'sd262143;
      WIDTH_20: top = 51'sd524287;
      WIDTH_16: top = 51'sd32767;
      default: top = 51'sd8388607;
    endcase
    if (value > top) begin
      return 24'(top);
    end
    if (value < -top - 51'sd1) begin
      return 24'(-top - 51'sd1);
    end
    return 24'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      y_re <= '0;
      y_im <= '0;
    end else begin
      out_valid <= stage2_valid;
      out_tag <= stage2_tag;
      y_re <= saturate(shifted_re, stage2_width);
      y_im <= saturate(shifted_im, stage2_width);
    end
  end

endmodule
