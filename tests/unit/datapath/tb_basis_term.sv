// Basis term and envelope units against vectors from the reference model
module tb_basis_term;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Basis term
  logic in_valid;
  logic [4:0] term;
  logic band;
  logic signed [3:0][15:0] x0_i, x0_q, x1_i, x1_q;
  logic [3:0][17:0] env;
  logic [17:0] theta1, theta2, theta3, theta4;
  logic out_valid;
  logic signed [15:0] term_i, term_q;

  basis_term #(.TERMS(20)) dut (.*);

  // Envelope
  logic env_in_valid;
  logic signed [15:0] e_x0_i, e_x0_q, e_x1_i, e_x1_q;
  logic env_out_valid;
  logic [17:0] env_out;

  envelope_unit u_envelope (
    .clk      (clk),
    .rst      (rst),
    .in_valid (env_in_valid),
    .x0_i     (e_x0_i),
    .x0_q     (e_x0_q),
    .x1_i     (e_x1_i),
    .x1_q     (e_x1_q),
    .out_valid(env_out_valid),
    .env      (env_out)
  );

  logic [31:0] expected_queue [$];
  int sent_cycle [$];
  logic [17:0] env_queue [$];
  int env_cycle [$];
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int env_checked = 0;
  bit basis_done = 0;
  bit env_done = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Drive basis vectors, sometimes back to back
  initial begin
    int fd;
    int code;
    logic [4:0] v_term;
    logic v_band;
    logic [15:0] v_x [16];
    logic [17:0] v_env [4];
    logic [17:0] v_theta [4];
    logic [15:0] v_exp_i, v_exp_q;
    string path;
    if (!$value$plusargs("basis=%s", path)) path = "basis_vectors.txt";
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    in_valid = 0;
    term = 0;
    band = 0;
    x0_i = '0; x0_q = '0; x1_i = '0; x1_q = '0; env = '0;
    theta1 = 0; theta2 = 0; theta3 = 0; theta4 = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
        v_term, v_band, v_x[0], v_x[1], v_x[2], v_x[3], v_x[4], v_x[5], v_x[6], v_x[7],
        v_x[8], v_x[9], v_x[10], v_x[11], v_x[12], v_x[13], v_x[14], v_x[15],
        v_env[0], v_env[1], v_env[2], v_env[3], v_theta[0], v_theta[1], v_theta[2], v_theta[3],
        v_exp_i, v_exp_q);
      if (code != 28) break;
      in_valid <= 1'b1;
      term <= v_term;
      band <= v_band;
      for (int t = 0; t < 4; t++) begin
        x0_i[t] <= v_x[t];
        x0_q[t] <= v_x[4 + t];
        x1_i[t] <= v_x[8 + t];
        x1_q[t] <= v_x[12 + t];
        env[t] <= v_env[t];
      end
      theta1 <= v_theta[0];
      theta2 <= v_theta[1];
      theta3 <= v_theta[2];
      theta4 <= v_theta[3];
      expected_queue.push_back({v_exp_i, v_exp_q});
      @(posedge clk);
      if ($urandom_range(0, 3) == 0) begin
        in_valid <= 1'b0;
        x0_i <= {4{16'hdead}};
        x1_q <= {4{16'hbeef}};
        env <= '1;
        @(posedge clk);
      end
    end
    in_valid <= 1'b0;
    $fclose(fd);
    repeat (12) @(posedge clk);
    basis_done = 1;
  end

  always @(posedge clk) begin
    if (!rst && in_valid) sent_cycle.push_back(cycle);
    if (!rst && out_valid) begin
      logic [31:0] expected;
      int start;
      if (expected_queue.size() == 0) begin
        $error("basis output without input");
        errors++;
      end else begin
        expected = expected_queue.pop_front();
        start = sent_cycle.pop_front();
        checked++;
        if ({term_i, term_q} !== expected || cycle - start != 9) begin
          errors++;
          if (errors < 10) $display("basis mismatch: got %h %h want %h %h latency %0d",
            term_i, term_q, expected[31:16], expected[15:0], cycle - start);
        end
      end
    end
  end

  // Drive envelope vectors at one per three cycles
  initial begin
    int fd;
    int code;
    logic [15:0] a, b, c, d;
    logic [17:0] e;
    string path;
    if (!$value$plusargs("envelope=%s", path)) path = "envelope_vectors.txt";
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    env_in_valid = 0;
    e_x0_i = 0; e_x0_q = 0; e_x1_i = 0; e_x1_q = 0;
    @(negedge rst);
    @(posedge clk);
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h %h\n", a, b, c, d, e);
      if (code != 5) break;
      env_in_valid <= 1'b1;
      e_x0_i <= a;
      e_x0_q <= b;
      e_x1_i <= c;
      e_x1_q <= d;
      env_queue.push_back(e);
      @(posedge clk);
      env_in_valid <= 1'b0;
      e_x0_i <= 16'h5555;
      repeat ($urandom_range(0, 2)) @(posedge clk);
    end
    env_in_valid <= 1'b0;
    $fclose(fd);
    repeat (6) @(posedge clk);
    env_done = 1;
  end

  always @(posedge clk) begin
    if (!rst && env_in_valid) env_cycle.push_back(cycle);
    if (!rst && env_out_valid) begin
      logic [17:0] expected;
      int start;
      expected = env_queue.pop_front();
      start = env_cycle.pop_front();
      env_checked++;
      if (env_out !== expected || cycle - start != 3) begin
        errors++;
        if (errors < 10) $display("envelope mismatch: got %h want %h latency %0d", env_out, expected, cycle - start);
      end
    end
  end

  initial begin
    wait (basis_done && env_done);
    if (expected_queue.size() != 0 || env_queue.size() != 0) errors++;
    $display("basis_term: %0d terms checked, envelope_unit: %0d checked, %0d errors", checked, env_checked, errors);
    if (errors == 0 && checked > 0 && env_checked > 0) $display("PASS tb_basis_term");
    else $display("FAIL tb_basis_term");
    $finish;
  end

endmodule
