// One kernel lane: ten terms per band times their Q2.16 coefficients.
// In each kernel frame cycle the lane reads one term from the register file
// and registers the coefficient address, so the memory word and the term meet
// two cycles later. The complex product is split into 16x9 halves, summed,
// and added into a 40-bit accumulator that restarts at term 0 of each band.
module kernel_lane (
  input  logic               clk,
  input  logic               rst,

  input  logic               kernel_valid,
  input  logic               kernel_band,
  input  logic [3:0]         kernel_term,
  input  logic [1:0]         kernel_set,

  // Term from the register file, one cycle after the frame cycle
  input  logic [31:0]        term,

  // Coefficient memory read, data registered two cycles later
  output logic               coef_read,
  output logic [5:0]         coef_addr,
  input  logic [35:0]        coef,

  output logic               acc_valid,
  output logic               acc_band,
  output logic signed [39:0] acc_i,
  output logic signed [39:0] acc_q
);

  // Stage 1, address and term
  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic s1_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_band <= 1'b0;
      coef_read <= 1'b0;
      coef_addr <= '0;
    end else begin
      s1_valid <= kernel_valid;
      s1_first <= kernel_term == 4'd0;
      s1_last <= kernel_term == 4'd9;
      s1_band <= kernel_band;
      coef_read <= kernel_valid;
      coef_addr <= {kernel_set[kernel_band], kernel_band, kernel_term};
    end
  end

  // Stages 2 and 3, wait for the memory. The term waits in a copy for each half
  // product of stage 4, indexed by the coefficient half that it meets.
  localparam int HIGH_I = 0;
  localparam int LOW_I = 1;
  localparam int HIGH_Q = 2;
  localparam int LOW_Q = 3;

  logic [3:2] valid_wait;
  logic [3:2] first_wait;
  logic [3:2] last_wait;
  logic [3:2] band_wait;
  logic [31:0] term_wait;
  logic [31:0] term_last [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_wait <= '0;
      first_wait <= '0;
      last_wait <= '0;
      band_wait <= '0;
      term_wait <= '0;
      for (int copy = 0; copy < 4; copy++) begin
        term_last[copy] <= '0;
      end
    end else begin
      valid_wait <= {valid_wait[2], s1_valid};
      first_wait <= {first_wait[2], s1_first};
      last_wait <= {last_wait[2], s1_last};
      band_wait <= {band_wait[2], s1_band};
      term_wait <= term;
      for (int copy = 0; copy < 4; copy++) begin
        term_last[copy] <= term_wait;
      end
    end
  end

  // Stage 4, half products
  logic signed [15:0] term_i [4];
  logic signed [15:0] term_q [4];
  logic signed [17:0] coef_i;
  logic signed [17:0] coef_q;

  for (genvar copy = 0; copy < 4; copy++) begin : gen_term
    assign term_i[copy] = term_last[copy][31:16];
    assign term_q[copy] = term_last[copy][15:0];
  end

  assign coef_i = coef[17:0];
  assign coef_q = coef[35:18];

  logic signed [24:0] ii_high;
  logic signed [25:0] ii_low;
  logic signed [24:0] qq_high;
  logic signed [25:0] qq_low;
  logic signed [24:0] iq_high;
  logic signed [25:0] iq_low;
  logic signed [24:0] qi_high;
  logic signed [25:0] qi_low;
  logic s4_valid;
  logic s4_first;
  logic s4_last;
  logic s4_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      ii_high <= '0;
      ii_low <= '0;
      qq_high <= '0;
      qq_low <= '0;
      iq_high <= '0;
      iq_low <= '0;
      qi_high <= '0;
      qi_low <= '0;
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_last <= 1'b0;
      s4_band <= 1'b0;
    end else begin
      ii_high <= term_i[HIGH_I] * $signed(coef_i[17:9]);
      ii_low <= term_i[LOW_I] * $signed({1'b0, coef_i[8:0]});
      qq_high <= term_q[HIGH_Q] * $signed(coef_q[17:9]);
      qq_low <= term_q[LOW_Q] * $signed({1'b0, coef_q[8:0]});
      iq_high <= term_i[HIGH_Q] * $signed(coef_q[17:9]);
      iq_low <= term_i[LOW_Q] * $signed({1'b0, coef_q[8:0]});
      qi_high <= term_q[HIGH_I] * $signed(coef_i[17:9]);
      qi_low <= term_q[LOW_I] * $signed({1'b0, coef_i[8:0]});
      s4_valid <= valid_wait[3];
      s4_first <= first_wait[3];
      s4_last <= last_wait[3];
      s4_band <= band_wait[3];
    end
  end

  // Stage 5, complex product
  logic signed [35:0] product_i_sum;
  logic signed [35:0] product_q_sum;
  logic signed [34:0] product_i;
  logic signed [34:0] product_q;
  logic s5_valid;
  logic [1:0] s5_first;
  logic s5_last;
  logic s5_band;

  assign product_i_sum = (ii_high <<< 9) + ii_low - (qq_high <<< 9) - qq_low;
  assign product_q_sum = (iq_high <<< 9) + iq_low + (qi_high <<< 9) + qi_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
      s5_valid <= 1'b0;
      s5_first <= '0;
      s5_last <= 1'b0;
      s5_band <= 1'b0;
    end else begin
      product_i <= product_i_sum[34:0];
      product_q <= product_q_sum[34:0];
      s5_valid <= s4_valid;
      // One copy for each accumulator that it clears
      s5_first <= {2{s4_first}};
      s5_last <= s4_last;
      s5_band <= s4_band;
    end
  end

  // Stage 6, accumulate
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_i <= '0;
      acc_q <= '0;
      acc_valid <= 1'b0;
      acc_band <= 1'b0;
    end else begin
      if (s5_valid) begin
        acc_i <= (s5_first[0] ? 40'sd0 : acc_i) + product_i;
        acc_q <= (s5_first[1] ? 40'sd0 : acc_q) + product_q;
      end
      acc_valid <= s5_valid && s5_last;
      acc_band <= s5_band;
    end
  end

  // Every term of one band of one sample reads one coefficient set
  one_set_per_band: assert property (@(posedge clk) disable iff (rst) s1_valid && !s1_first |-> coef_addr[5:4] == $past(coef_addr[5:4]))
    else $error("coefficient set changed within a band");

endmodule
