// Envelope square of one carrier pair, (|x0|^2 + |x1|^2 + 2^14) >> 15
module envelope_unit (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] x0_i,
  input  logic signed [15:0] x0_q,
  input  logic signed [15:0] x1_i,
  input  logic signed [15:0] x1_q,
  output logic               out_valid,
  output logic [17:0]        env
);

  localparam int ENV_LATENCY = 3;

  logic [2:0] valid_pipe;

  // Each square is split at bit 8 of its second factor, so one stage holds
  // one 16x9 array per half.
  logic signed [23:0] high_product [4];
  logic signed [24:0] low_product [4];
  logic [31:0] power0;
  logic [31:0] power1;

  logic signed [15:0] part [4];

  assign part[0] = x0_i;
  assign part[1] = x0_q;
  assign part[2] = x1_i;
  assign part[3] = x1_q;

  // Valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[ENV_LATENCY-1];

  // Half products
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        high_product[k] <= '0;
        low_product[k] <= '0;
      end
    end else if (in_valid) begin
      for (int k = 0; k < 4; k++) begin
        high_product[k] <= part[k] * $signed(part[k][15:8]);
        low_product[k] <= part[k] * $signed({1'b0, part[k][7:0]});
      end
    end
  end

  // Carrier powers
  logic signed [33:0] power0_sum;
  logic signed [33:0] power1_sum;

  assign power0_sum = (high_product[0] <<< 8) + low_product[0] + (high_product[1] <<< 8) + low_product[1];
  assign power1_sum = (high_product[2] <<< 8) + low_product[2] + (high_product[3] <<< 8) + low_product[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      power0 <= '0;
      power1 <= '0;
    end else if (valid_pipe[0]) begin
      power0 <= power0_sum[31:0];
      power1 <= power1_sum[31:0];
    end
  end

  // Sum and scale
  logic [32:0] total;

  assign total = {1'b0, power0} + {1'b0, power1} + 33'd16384;

  always_ff @(posedge clk) begin
    if (rst) begin
      env <= '0;
    end else if (valid_pipe[1]) begin
      env <= total[32:15];
    end
  end

endmodule
