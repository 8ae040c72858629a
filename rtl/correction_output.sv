// Lane sum, rounding to Q1.15 and the output registers at the west pins.
// The upper band is ready ten cycles before the lower and waits in a hold
// register. The three transport stages are plain registers so that the
// placer can spread them between the lanes and the pins, and the last one
// drives the pins with no logic after it.
module correction_output #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  input  logic                          acc_valid,
  input  logic                          acc_band,
  input  logic signed [LANES-1:0][39:0] acc_i,
  input  logic signed [LANES-1:0][39:0] acc_q,

  // Timing events of the sample that leaves
  output logic                          out_edge_early,
  output logic                          out_edge,
  output logic [15:0]                   leaving_up_i,
  output logic [15:0]                   leaving_up_q,
  output logic [15:0]                   leaving_lo_i,
  output logic [15:0]                   leaving_lo_q,

  // West pins
  output logic                          tx_corr_valid,
  output logic [15:0]                   tx_corr_up_i,
  output logic [15:0]                   tx_corr_up_q,
  output logic [15:0]                   tx_corr_lo_i,
  output logic [15:0]                   tx_corr_lo_q
);

  function automatic logic [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'h7fff;
    end
    if (value < -26'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Lane sum with the rounding half
  logic signed [41:0] total_i;
  logic signed [41:0] total_q;

  always_comb begin
    total_i = 42'sd32768;
    total_q = 42'sd32768;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + $signed(acc_i[lane]);
      total_q = total_q + $signed(acc_q[lane]);
    end
  end

  logic sum_clk;
  logic sum_valid;
  logic sum_band;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (acc_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i[41:16];
      sum_q <= total_q[41:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_band <= 1'b0;
    end else begin
      sum_valid <= acc_valid;
      sum_band <= acc_band;
    end
  end

  // Saturate
  logic round_clk;
  logic round_valid;
  logic round_band;
  logic [15:0] round_i;
  logic [15:0] round_q;

  clock_gate u_round_gate (
    .clk        (clk),
    .enable     (sum_valid || rst),
    .test_enable(test_enable),
    .gated_clk  (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (rst) begin
      round_i <= '0;
      round_q <= '0;
    end else begin
      round_i <= saturate16(sum_i);
      round_q <= saturate16(sum_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      round_band <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      round_band <= sum_band;
    end
  end

  // Upper band hold
  logic upper_clk;
  logic [15:0] upper_i;
  logic [15:0] upper_q;

  clock_gate u_upper_gate (
    .clk        (clk),
    .enable     ((round_valid && !round_band) || rst),
    .test_enable(test_enable),
    .gated_clk  (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (rst) begin
      upper_i <= '0;
      upper_q <= '0;
    end else begin
      upper_i <= round_i;
      upper_q <= round_q;
    end
  end

  // Transport
  logic [2:0] transport_valid;
  logic lower_ready;

  assign lower_ready = round_valid && round_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= {transport_valid[1:0], lower_ready};
    end
  end

  logic transport0_clk;
  logic transport1_clk;
  logic transport2_clk;
  logic [63:0] transport0;
  logic [63:0] transport1;
  logic [63:0] transport2;

  clock_gate u_transport0_gate (
    .clk        (clk),
    .enable     (lower_ready || rst),
    .test_enable(test_enable),
    .gated_clk  (transport0_clk)
  );

  clock_gate u_transport1_gate (
    .clk        (clk),
    .enable     (transport_valid[0] || rst),
    .test_enable(test_enable),
    .gated_clk  (transport1_clk)
  );

  clock_gate u_transport2_gate (
    .clk        (clk),
    .enable     (transport_valid[1] || rst),
    .test_enable(test_enable),
    .gated_clk  (transport2_clk)
  );

  always_ff @(posedge transport0_clk) begin
    if (rst) begin
      transport0 <= '0;
    end else begin
      transport0 <= {upper_i, upper_q, round_i, round_q};
    end
  end

  always_ff @(posedge transport1_clk) begin
    if (rst) begin
      transport1 <= '0;
    end else begin
      transport1 <= transport0;
    end
  end

  always_ff @(posedge transport2_clk) begin
    if (rst) begin
      transport2 <= '0;
    end else begin
      transport2 <= transport1;
    end
  end

  assign out_edge_early = transport_valid[0];
  assign out_edge = transport_valid[1];
  assign tx_corr_valid = transport_valid[2];
  assign {leaving_up_i, leaving_up_q, leaving_lo_i, leaving_lo_q} = transport0;
  assign {tx_corr_up_i, tx_corr_up_q, tx_corr_lo_i, tx_corr_lo_q} = transport2;

  bands_alternate: assert property (@(posedge clk) disable iff (rst) acc_valid && acc_band |-> $past(acc_valid && !acc_band, 10))
    else $error("lower band without its upper band");

endmodule
