// Term register file, two sample slots of TERMS entries {upper, lower}.
// The basis frame of one sample writes one slot while the kernel frame of the
// previous sample reads the other. Read port l serves lane l, which only ever
// reads its own ten terms, so each port selects among 40 words.
module term_regfile #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  input  logic                         write_valid,
  input  logic                         write_slot,
  input  logic [4:0]                   write_term,
  input  logic [63:0]                  write_data,

  // Read port l returns term 10*l + index one cycle later
  input  logic [LANES-1:0]             read_slot,
  input  logic [LANES-1:0]             read_band,
  input  logic [LANES-1:0][3:0]        read_index,
  output logic [LANES-1:0][31:0]       read_data
);

  localparam int TERMS = 10 * LANES;

  // Storage, one clock gate per entry
  wire [63:0] entry [2][TERMS];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar term = 0; term < TERMS; term++) begin : g_term
      logic entry_clk;
      logic entry_write;
      logic [63:0] stored;

      assign entry_write = write_valid && write_slot == 1'(slot) && write_term == 5'(term);

      clock_gate u_entry_gate (
        .clk        (clk),
        .enable     (entry_write || rst),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= write_data;
        end
      end

      assign entry[slot][term] = stored;
    end
  end

  // Read ports
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [63:0] word;

    always_comb begin
      word = '0;
      for (int j = 0; j < 10; j++) begin
        if (read_index[lane] == 4'(j)) begin
          word = entry[read_slot[lane]][10 * lane + j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_data[lane] <= '0;
      end else begin
        read_data[lane] <= read_band[lane] ? word[31:0] : word[63:32];
      end
    end
  end

endmodule
