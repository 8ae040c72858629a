// Strobe acceptance and the frame timing of the real-time path.
// A strobe is accepted when the core is ready and 20 cycles have passed since
// the last accepted one. Each accepted sample carries a context (thresholds,
// active coefficient sets, register file slot) that follows it from the
// acceptance edge through the basis frame (cycles 4 to 23) to the kernel
// frame (cycles 34 to 53). Frames of successive samples never overlap, so one
// counter per frame serves every sample in flight.
module sample_control
  import dpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        core_ready,
  input  logic        in_strobe,
  output logic        accept,
  output logic        strobe_error,

  // Settings in force, and a pulse in the cycle after they change
  input  logic [17:0] theta1,
  input  logic [17:0] theta2,
  input  logic [17:0] theta3,
  input  logic [17:0] theta4,
  input  logic        settings_loaded,
  input  logic [1:0]  active_set,

  // Basis frame
  input  logic        taps_loading,
  output logic        basis_valid,
  output logic [4:0]  basis_term,
  output logic [17:0] basis_theta1,
  output logic [17:0] basis_theta2,
  output logic [17:0] basis_theta3,
  output logic [17:0] basis_theta4,

  // Kernel frame
  output logic        kernel_valid,
  output logic        kernel_band,
  output logic [3:0]  kernel_term,
  output logic [1:0]  kernel_set,
  output logic        kernel_slot
);

  localparam int KERNEL_GAP = 10;

  typedef struct packed {
    logic [17:0] theta1;
    logic [17:0] theta2;
    logic [17:0] theta3;
    logic [17:0] theta4;
    logic [1:0]  set;
    logic        slot;
  } context_t;

  // Acceptance
  logic [4:0] since_accept;
  logic       next_slot;

  assign accept = in_strobe && core_ready && since_accept >= 5'(SAMPLE_PERIOD);

  always_ff @(posedge clk) begin
    if (rst) begin
      since_accept <= 5'(SAMPLE_PERIOD);
      strobe_error <= 1'b0;
      next_slot <= 1'b0;
    end else begin
      strobe_error <= in_strobe && core_ready && since_accept < 5'(SAMPLE_PERIOD);
      if (accept) begin
        since_accept <= 5'd1;
        next_slot <= !next_slot;
      end else if (since_accept < 5'(SAMPLE_PERIOD)) begin
        since_accept <= since_accept + 5'd1;
      end
    end
  end

  // Values in force before the current edge. A change at the acceptance
  // edge itself applies from the next sample on, so the context takes these
  // one-cycle-old copies rather than the live registers.
  logic        prior_clk;
  logic [17:0] prior_theta1;
  logic [17:0] prior_theta2;
  logic [17:0] prior_theta3;
  logic [17:0] prior_theta4;
  logic [1:0]  prior_set;

  clock_gate u_prior_gate (
    .clk        (clk),
    .enable     (settings_loaded || rst),
    .test_enable(test_enable),
    .gated_clk  (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    if (rst) begin
      prior_theta1 <= SETTINGS_RESET.theta1;
      prior_theta2 <= SETTINGS_RESET.theta2;
      prior_theta3 <= SETTINGS_RESET.theta3;
      prior_theta4 <= SETTINGS_RESET.theta4;
    end else begin
      prior_theta1 <= theta1;
      prior_theta2 <= theta2;
      prior_theta3 <= theta3;
      prior_theta4 <= theta4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prior_set <= 2'b00;
    end else begin
      prior_set <= active_set;
    end
  end

  // Context at acceptance
  logic     accept_clk;
  context_t accepted;

  clock_gate u_accept_gate (
    .clk        (clk),
    .enable     (accept || rst),
    .test_enable(test_enable),
    .gated_clk  (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted.theta1 <= prior_theta1;
      accepted.theta2 <= prior_theta2;
      accepted.theta3 <= prior_theta3;
      accepted.theta4 <= prior_theta4;
      accepted.set <= prior_set;
      accepted.slot <= next_slot;
    end
  end

  // Context of the basis frame
  logic     basis_clk;
  context_t in_basis;

  clock_gate u_basis_gate (
    .clk        (clk),
    .enable     (taps_loading || rst),
    .test_enable(test_enable),
    .gated_clk  (basis_clk)
  );

  always_ff @(posedge basis_clk) begin
    if (rst) begin
      in_basis <= '0;
    end else begin
      in_basis <= accepted;
    end
  end

  assign basis_theta1 = in_basis.theta1;
  assign basis_theta2 = in_basis.theta2;
  assign basis_theta3 = in_basis.theta3;
  assign basis_theta4 = in_basis.theta4;

  // Basis frame counter, 20 cycles whatever the number of terms in use
  logic       basis_active;
  logic [4:0] basis_phase;
  logic       basis_last;

  assign basis_last = basis_active && basis_phase == 5'(SAMPLE_PERIOD - 1);
  assign basis_valid = basis_active;
  assign basis_term = basis_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      basis_active <= 1'b0;
      basis_phase <= '0;
    end else if (taps_loading) begin
      basis_active <= 1'b1;
      basis_phase <= '0;
    end else if (basis_last) begin
      basis_active <= 1'b0;
      basis_phase <= '0;
    end else if (basis_active) begin
      basis_phase <= basis_phase + 5'd1;
    end
  end

  // Gap between the frames, while the last terms pass the product pipeline
  logic [KERNEL_GAP-1:0] gap;
  logic [2:0]            between_set_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      between_set_slot <= '0;
    end else begin
      gap <= {gap[KERNEL_GAP-2:0], basis_last};
      if (basis_last) begin
        between_set_slot <= {in_basis.set, in_basis.slot};
      end
    end
  end

  // Kernel frame counter, 10 upper terms then 10 lower terms
  logic kernel_start;

  assign kernel_start = gap[KERNEL_GAP-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      kernel_valid <= 1'b0;
      kernel_band <= 1'b0;
      kernel_term <= '0;
      kernel_set <= '0;
      kernel_slot <= 1'b0;
    end else if (kernel_start) begin
      kernel_valid <= 1'b1;
      kernel_band <= 1'b0;
      kernel_term <= '0;
      kernel_set <= between_set_slot[2:1];
      kernel_slot <= between_set_slot[0];
    end else if (kernel_valid) begin
      if (kernel_term == 4'd9) begin
        kernel_term <= '0;
        kernel_band <= !kernel_band;
        kernel_valid <= !kernel_band;
      end else begin
        kernel_term <= kernel_term + 4'd1;
      end
    end
  end

  // Frames of two samples never meet
  basis_frames_apart: assert property (@(posedge clk) disable iff (rst) taps_loading |-> !basis_active || basis_last)
    else $error("basis frame started while another runs");
  kernel_frames_apart: assert property (@(posedge clk) disable iff (rst) kernel_start |-> !kernel_valid || (kernel_band && kernel_term == 4'd9))
    else $error("kernel frame started while another runs");

endmodule
