// One basis term of one band per cycle, nine cycles from operands to result.
// The kernel A[a] A[b] conj(B[c]) takes two complex products, each rounded
// to Q1.15, and a segment term scales the kernel by max(0, e - theta) with a
// third rounding. Every multiply is split into 16x9 halves that are summed in
// the following stage, and each saturation has a stage of its own.
module basis_term #(
  parameter int TERMS = 20
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [4:0]              term,
  input  logic                    band,
  input  logic signed [3:0][15:0] x0_i,
  input  logic signed [3:0][15:0] x0_q,
  input  logic signed [3:0][15:0] x1_i,
  input  logic signed [3:0][15:0] x1_q,
  input  logic [3:0][17:0]        env,
  input  logic [17:0]             theta1,
  input  logic [17:0]             theta2,
  input  logic [17:0]             theta3,
  input  logic [17:0]             theta4,
  output logic                    out_valid,
  output logic signed [15:0]      term_i,
  output logic signed [15:0]      term_q
);

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -24'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Term table
  logic [1:0] tap_a;
  logic [1:0] tap_b;
  logic [1:0] tap_c;
  logic       is_segment;
  logic [1:0] segment_tap;
  logic [1:0] threshold;

  always_comb begin
    tap_a = 2'd0;
    tap_b = 2'd0;
    tap_c = 2'd0;
    is_segment = 1'b0;
    segment_tap = 2'd0;
    threshold = 2'd0;
    if (term < 5'd4) begin
      tap_a = term[1:0];
      tap_b = term[1:0];
      tap_c = term[1:0];
    end else if (term < 5'd8) begin
      case (term[1:0])
        2'd0: tap_c = 2'd1;
        2'd1: begin
          tap_a = 2'd1;
          tap_b = 2'd1;
        end
        2'd2: tap_b = 2'd1;
        default: begin
          tap_b = 2'd1;
          tap_c = 2'd1;
        end
      endcase
    end else begin
      is_segment = 1'b1;
      threshold = term[1:0];
      if (term >= 5'd16) begin
        segment_tap = 2'd2;
      end else if (term >= 5'd12) begin
        segment_tap = 2'd1;
      end
      tap_a = segment_tap;
      tap_b = segment_tap;
      tap_c = segment_tap;
    end
  end

  // Operand selection, band 0 takes A = x1 and B = x0
  logic signed [15:0] a_taps_i [4];
  logic signed [15:0] a_taps_q [4];
  logic signed [15:0] b_taps_i [4];
  logic signed [15:0] b_taps_q [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      a_taps_i[t] = band ? x0_i[t] : x1_i[t];
      a_taps_q[t] = band ? x0_q[t] : x1_q[t];
      b_taps_i[t] = band ? x1_i[t] : x0_i[t];
      b_taps_q[t] = band ? x1_q[t] : x0_q[t];
    end
  end

  logic [17:0] theta_selected;

  always_comb begin
    case (threshold)
      2'd0: theta_selected = theta1;
      2'd1: theta_selected = theta2;
      2'd2: theta_selected = theta3;
      default: theta_selected = theta4;
    endcase
  end

  // Stage 1 operands, then control and operand delay lines. A wide operand has a
  // copy for each half product that takes it (indexed by the half of the other
  // operand) and a narrow one a copy for each product (indexed by the part of the
  // other operand), so that no register feeds more than one partial-product array.
  localparam int HIGH_I = 0;
  localparam int LOW_I = 1;
  localparam int HIGH_Q = 2;
  localparam int LOW_Q = 3;
  localparam int PART_I = 0;
  localparam int PART_Q = 1;
  localparam int HALF_HIGH = 0;
  localparam int HALF_LOW = 1;

  logic [8:1] valid;
  logic [8:1] segment_flag;
  logic signed [15:0] a1_i [4];
  logic signed [15:0] a1_q [4];
  logic signed [15:0] a2_i [2];
  logic signed [15:0] a2_q [2];
  logic signed [15:0] b_i [1:3];
  logic signed [15:0] b_q [1:3];
  logic signed [15:0] b_last_i [2];
  logic signed [15:0] b_last_q [2];
  logic [17:0] env_selected;
  logic [17:0] theta_held;
  logic [17:0] segment [2:6];
  logic [17:0] segment_last [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      segment_flag <= '0;
      for (int copy = 0; copy < 4; copy++) begin
        a1_i[copy] <= '0;
        a1_q[copy] <= '0;
      end
      for (int copy = 0; copy < 2; copy++) begin
        a2_i[copy] <= '0;
        a2_q[copy] <= '0;
        b_last_i[copy] <= '0;
        b_last_q[copy] <= '0;
        segment_last[copy] <= '0;
      end
      for (int s = 1; s <= 3; s++) begin
        b_i[s] <= '0;
        b_q[s] <= '0;
      end
      env_selected <= '0;
      theta_held <= '0;
      for (int s = 2; s <= 6; s++) begin
        segment[s] <= '0;
      end
    end else begin
      valid <= {valid[7:1], in_valid};
      segment_flag <= {segment_flag[7:1], is_segment};
      for (int copy = 0; copy < 4; copy++) begin
        a1_i[copy] <= a_taps_i[tap_a];
        a1_q[copy] <= a_taps_q[tap_a];
      end
      for (int copy = 0; copy < 2; copy++) begin
        a2_i[copy] <= a_taps_i[tap_b];
        a2_q[copy] <= a_taps_q[tap_b];
        b_last_i[copy] <= b_i[3];
        b_last_q[copy] <= b_q[3];
        segment_last[copy] <= segment[6];
      end
      b_i[1] <= b_taps_i[tap_c];
      b_q[1] <= b_taps_q[tap_c];
      for (int s = 2; s <= 3; s++) begin
        b_i[s] <= b_i[s-1];
        b_q[s] <= b_q[s-1];
      end
      env_selected <= env[segment_tap];
      theta_held <= theta_selected;
      segment[2] <= (env_selected > theta_held) ? env_selected - theta_held : 18'd0;
      for (int s = 3; s <= 6; s++) begin
        segment[s] <= segment[s-1];
      end
    end
  end

  // First product A[a] A[b], stage 2 half products
  logic signed [23:0] first_ii_high;
  logic signed [24:0] first_ii_low;
  logic signed [23:0] first_qq_high;
  logic signed [24:0] first_qq_low;
  logic signed [23:0] first_iq_high;
  logic signed [24:0] first_iq_low;
  logic signed [23:0] first_qi_high;
  logic signed [24:0] first_qi_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ii_high <= '0;
      first_ii_low <= '0;
      first_qq_high <= '0;
      first_qq_low <= '0;
      first_iq_high <= '0;
      first_iq_low <= '0;
      first_qi_high <= '0;
      first_qi_low <= '0;
    end else begin
      first_ii_high <= a1_i[HIGH_I] * $signed(a2_i[PART_I][15:8]);
      first_ii_low <= a1_i[LOW_I] * $signed({1'b0, a2_i[PART_I][7:0]});
      first_qq_high <= a1_q[HIGH_Q] * $signed(a2_q[PART_Q][15:8]);
      first_qq_low <= a1_q[LOW_Q] * $signed({1'b0, a2_q[PART_Q][7:0]});
      first_iq_high <= a1_i[HIGH_Q] * $signed(a2_q[PART_I][15:8]);
      first_iq_low <= a1_i[LOW_Q] * $signed({1'b0, a2_q[PART_I][7:0]});
      first_qi_high <= a1_q[HIGH_I] * $signed(a2_i[PART_Q][15:8]);
      first_qi_low <= a1_q[LOW_I] * $signed({1'b0, a2_i[PART_Q][7:0]});
    end
  end

  // Stage 3, sums with the rounding half
  logic signed [33:0] first_i_sum;
  logic signed [33:0] first_q_sum;
  logic signed [18:0] first_i_rounded;
  logic signed [18:0] first_q_rounded;

  assign first_i_sum = (first_ii_high <<< 8) + first_ii_low - (first_qq_high <<< 8) - first_qq_low + 34'sd16384;
  assign first_q_sum = (first_iq_high <<< 8) + first_iq_low + (first_qi_high <<< 8) + first_qi_low + 34'sd16384;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_i_rounded <= '0;
      first_q_rounded <= '0;
    end else begin
      first_i_rounded <= first_i_sum[33:15];
      first_q_rounded <= first_q_sum[33:15];
    end
  end

  // Stage 4, saturate, into a copy for each half product of stage 5
  logic signed [15:0] p_i [4];
  logic signed [15:0] p_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int copy = 0; copy < 4; copy++) begin
        p_i[copy] <= '0;
        p_q[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < 4; copy++) begin
        p_i[copy] <= saturate16(first_i_rounded);
        p_q[copy] <= saturate16(first_q_rounded);
      end
    end
  end

  // Second product p conj(B[c]), stage 5 half products
  logic signed [23:0] second_ii_high;
  logic signed [24:0] second_ii_low;
  logic signed [23:0] second_qq_high;
  logic signed [24:0] second_qq_low;
  logic signed [23:0] second_qi_high;
  logic signed [24:0] second_qi_low;
  logic signed [23:0] second_iq_high;
  logic signed [24:0] second_iq_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_ii_high <= '0;
      second_ii_low <= '0;
      second_qq_high <= '0;
      second_qq_low <= '0;
      second_qi_high <= '0;
      second_qi_low <= '0;
      second_iq_high <= '0;
      second_iq_low <= '0;
    end else begin
      second_ii_high <= p_i[HIGH_I] * $signed(b_last_i[PART_I][15:8]);
      second_ii_low <= p_i[LOW_I] * $signed({1'b0, b_last_i[PART_I][7:0]});
      second_qq_high <= p_q[HIGH_Q] * $signed(b_last_q[PART_Q][15:8]);
      second_qq_low <= p_q[LOW_Q] * $signed({1'b0, b_last_q[PART_Q][7:0]});
      second_qi_high <= p_q[HIGH_I] * $signed(b_last_i[PART_Q][15:8]);
      second_qi_low <= p_q[LOW_I] * $signed({1'b0, b_last_i[PART_Q][7:0]});
      second_iq_high <= p_i[HIGH_Q] * $signed(b_last_q[PART_I][15:8]);
      second_iq_low <= p_i[LOW_Q] * $signed({1'b0, b_last_q[PART_I][7:0]});
    end
  end

  // Stage 6, sums with the rounding half
  logic signed [33:0] second_i_sum;
  logic signed [33:0] second_q_sum;
  logic signed [18:0] second_i_rounded;
  logic signed [18:0] second_q_rounded;

  assign second_i_sum = (second_ii_high <<< 8) + second_ii_low + (second_qq_high <<< 8) + second_qq_low + 34'sd16384;
  assign second_q_sum = (second_qi_high <<< 8) + second_qi_low - (second_iq_high <<< 8) - second_iq_low + 34'sd16384;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_i_rounded <= '0;
      second_q_rounded <= '0;
    end else begin
      second_i_rounded <= second_i_sum[33:15];
      second_q_rounded <= second_q_sum[33:15];
    end
  end

  // Stage 7, saturate
  logic signed [15:0] kernel_i [2];
  logic signed [15:0] kernel_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int copy = 0; copy < 2; copy++) begin
        kernel_i[copy] <= '0;
        kernel_q[copy] <= '0;
      end
    end else begin
      for (int copy = 0; copy < 2; copy++) begin
        kernel_i[copy] <= saturate16(second_i_rounded);
        kernel_q[copy] <= saturate16(second_q_rounded);
      end
    end
  end

  // Stage 8, segment half products
  logic signed [25:0] scaled_i_high;
  logic signed [25:0] scaled_i_low;
  logic signed [25:0] scaled_q_high;
  logic signed [25:0] scaled_q_low;
  logic signed [15:0] kernel_i_held;
  logic signed [15:0] kernel_q_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_i_high <= '0;
      scaled_i_low <= '0;
      scaled_q_high <= '0;
      scaled_q_low <= '0;
      kernel_i_held <= '0;
      kernel_q_held <= '0;
    end else begin
      scaled_i_high <= kernel_i[HALF_HIGH] * $signed({1'b0, segment_last[PART_I][17:9]});
      scaled_i_low <= kernel_i[HALF_LOW] * $signed({1'b0, segment_last[PART_I][8:0]});
      scaled_q_high <= kernel_q[HALF_HIGH] * $signed({1'b0, segment_last[PART_Q][17:9]});
      scaled_q_low <= kernel_q[HALF_LOW] * $signed({1'b0, segment_last[PART_Q][8:0]});
      kernel_i_held <= kernel_i[HALF_LOW];
      kernel_q_held <= kernel_q[HALF_LOW];
    end
  end

  // Stage 9, segment sum, round, saturate and select
  logic signed [35:0] scaled_i_sum;
  logic signed [35:0] scaled_q_sum;

  assign scaled_i_sum = (scaled_i_high <<< 9) + scaled_i_low + 36'sd16384;
  assign scaled_q_sum = (scaled_q_high <<< 9) + scaled_q_low + 36'sd16384;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      term_i <= '0;
      term_q <= '0;
    end else begin
      out_valid <= valid[8];
      term_i <= segment_flag[8] ? saturate16($signed(scaled_i_sum[35:15])) : kernel_i_held;
      term_q <= segment_flag[8] ? saturate16($signed(scaled_q_sum[35:15])) : kernel_q_held;
    end
  end

  // The generator runs term 0 to TERMS-1 and the engine the same range
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (term < TERMS);
    end
  end

endmodule
