// Basis terms of both bands, one term index per cycle of the basis frame
module basis_generator #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    basis_valid,
  input  logic [4:0]              basis_term,
  input  logic signed [3:0][15:0] x0_i,
  input  logic signed [3:0][15:0] x0_q,
  input  logic signed [3:0][15:0] x1_i,
  input  logic signed [3:0][15:0] x1_q,
  input  logic [3:0][17:0]        env,
  input  logic [17:0]             theta1,
  input  logic [17:0]             theta2,
  input  logic [17:0]             theta3,
  input  logic [17:0]             theta4,

  // Register file write, one entry {upper, lower} per term
  output logic                    write_valid,
  output logic                    write_slot,
  output logic [4:0]              write_term,
  output logic [63:0]             write_data
);

  localparam int TERMS = 10 * LANES;

  logic term_valid;

  assign term_valid = basis_valid && basis_term < 5'(TERMS);

  // One product pipeline per band
  logic upper_valid;
  logic lower_valid;
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;

  basis_term #(.TERMS(TERMS)) u_upper (
    .clk      (clk),
    .rst      (rst),
    .in_valid (term_valid),
    .term     (basis_term),
    .band     (1'b0),
    .x0_i     (x0_i),
    .x0_q     (x0_q),
    .x1_i     (x1_i),
    .x1_q     (x1_q),
    .env      (env),
    .theta1   (theta1),
    .theta2   (theta2),
    .theta3   (theta3),
    .theta4   (theta4),
    .out_valid(upper_valid),
    .term_i   (upper_i),
    .term_q   (upper_q)
  );

  basis_term #(.TERMS(TERMS)) u_lower (
    .clk      (clk),
    .rst      (rst),
    .in_valid (term_valid),
    .term     (basis_term),
    .band     (1'b1),
    .x0_i     (x0_i),
    .x0_q     (x0_q),
    .x1_i     (x1_i),
    .x1_q     (x1_q),
    .env      (env),
    .theta1   (theta1),
    .theta2   (theta2),
    .theta3   (theta3),
    .theta4   (theta4),
    .out_valid(lower_valid),
    .term_i   (lower_i),
    .term_q   (lower_q)
  );

  // Write position, counted from reset in the order the terms leave
  always_ff @(posedge clk) begin
    if (rst) begin
      write_term <= '0;
      write_slot <= 1'b0;
    end else if (upper_valid) begin
      if (write_term == 5'(TERMS - 1)) begin
        write_term <= '0;
        write_slot <= !write_slot;
      end else begin
        write_term <= write_term + 5'd1;
      end
    end
  end

  assign write_valid = upper_valid;
  assign write_data = {upper_i, upper_q, lower_i, lower_q};

  bands_in_step: assert property (@(posedge clk) disable iff (rst) upper_valid == lower_valid)
    else $error("band pipelines out of step");

endmodule
