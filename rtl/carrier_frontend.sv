// Input registers at the west pins, carrier taps and their envelopes.
// The pins load plain registers every cycle. An accepted sample is held from
// cycle 1 and enters the taps at cycle 4 together with its envelope, so the
// taps stay still for the whole basis frame of cycles 4 to 23.
module carrier_frontend (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // West pins
  input  logic                    tx_in_valid,
  input  logic [15:0]             tx_in_c0_i,
  input  logic [15:0]             tx_in_c0_q,
  input  logic [15:0]             tx_in_c1_i,
  input  logic [15:0]             tx_in_c1_q,

  // Sample timing
  output logic                    in_strobe,
  input  logic                    accept,
  output logic                    taps_loading,

  // Taps, index t holds x[n-t]
  output logic signed [3:0][15:0] x0_i,
  output logic signed [3:0][15:0] x0_q,
  output logic signed [3:0][15:0] x1_i,
  output logic signed [3:0][15:0] x1_q,
  output logic [3:0][17:0]        env
);

  // Input registers
  logic signed [15:0] pin_x0_i;
  logic signed [15:0] pin_x0_q;
  logic signed [15:0] pin_x1_i;
  logic signed [15:0] pin_x1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_strobe <= 1'b0;
      pin_x0_i <= '0;
      pin_x0_q <= '0;
      pin_x1_i <= '0;
      pin_x1_q <= '0;
    end else begin
      in_strobe <= tx_in_valid;
      pin_x0_i <= tx_in_c0_i;
      pin_x0_q <= tx_in_c0_q;
      pin_x1_i <= tx_in_c1_i;
      pin_x1_q <= tx_in_c1_q;
    end
  end

  // Envelope
  logic [17:0] env_new;

  envelope_unit u_envelope (
    .clk      (clk),
    .rst      (rst),
    .in_valid (accept),
    .x0_i     (pin_x0_i),
    .x0_q     (pin_x0_q),
    .x1_i     (pin_x1_i),
    .x1_q     (pin_x1_q),
    .out_valid(taps_loading),
    .env      (env_new)
  );

  // Sample hold
  logic hold_clk;
  logic signed [15:0] hold_x0_i;
  logic signed [15:0] hold_x0_q;
  logic signed [15:0] hold_x1_i;
  logic signed [15:0] hold_x1_q;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (accept || rst),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_x0_i <= '0;
      hold_x0_q <= '0;
      hold_x1_i <= '0;
      hold_x1_q <= '0;
    end else begin
      hold_x0_i <= pin_x0_i;
      hold_x0_q <= pin_x0_q;
      hold_x1_i <= pin_x1_i;
      hold_x1_q <= pin_x1_q;
    end
  end

  // Taps
  logic taps_clk;

  clock_gate u_taps_gate (
    .clk        (clk),
    .enable     (taps_loading || rst),
    .test_enable(test_enable),
    .gated_clk  (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (rst) begin
      x0_i <= '0;
      x0_q <= '0;
      x1_i <= '0;
      x1_q <= '0;
      env <= '0;
    end else begin
      x0_i <= {x0_i[2:0], hold_x0_i};
      x0_q <= {x0_q[2:0], hold_x0_q};
      x1_i <= {x1_i[2:0], hold_x1_i};
      x1_q <= {x1_q[2:0], hold_x1_q};
      env <= {env[2:0], env_new};
    end
  end

endmodule
