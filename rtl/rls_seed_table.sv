// Reciprocal seed T[x] = (2^27 + q) / (2q), with q = 257 + 2x
module rls_seed_table (
  input  logic [6:0] index,
  output logic [17:0] seed
);

  function automatic logic [17:0] seed_value(input int x);
    int q;
    q = 257 + 2 * x;
    return 18'(((1 << 27) + q) / (2 * q));
  endfunction

  always_comb begin
    seed = '0;
    for (int x = 0; x < 128; x++) begin
      if (index == 7'(x)) begin
        seed = seed_value(x);
      end
    end
  end

endmodule
