#!/usr/bin/env python3
"""Prove that the mutants which survive the bench change no output of the design."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# Function of the kit's clock gate, for the engine's gated clock
ICG_MODEL = """module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

# The clock toggles in every solver step, so that each step is one edge
CLOCK_TOP = """module proof_top;
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  rls_update_engine dut (.clk(clk));
endmodule
"""

FIRST_RESET = """
  logic proof_first = 1'b1;
  always @(posedge clk) proof_first <= 1'b0;
  always @* if (proof_first) assume (rst);
"""

# Bit 14 of the reset value of an a2_q copy. The mutant copies load like
# a2_q, so they can differ from it only where a2_q's readers take a zero a1.
BASIS_TERM = FIRST_RESET + """
  logic signed [15:0] a2_q_mutant [2];
  logic proof_reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_reset_done <= 1'b1;
      a2_q_mutant[PART_I] <= 16'sh4000;
      a2_q_mutant[PART_Q] <= 16'sh4000;
    end else begin
      a2_q_mutant[PART_I] <= a_taps_q[tap_b];
      a2_q_mutant[PART_Q] <= a_taps_q[tap_b];
    end
  end

  always @(posedge clk) begin
    if (proof_reset_done) begin
      a2_q_read_at_zero: assert ((a2_q_mutant[PART_I] == a2_q[PART_I] && a2_q_mutant[PART_Q] == a2_q[PART_Q])
                                 || (a1_i[HIGH_Q] == '0 && a1_i[LOW_Q] == '0 && a1_q[HIGH_Q] == '0 && a1_q[LOW_Q] == '0));
    end
  end

endmodule
"""

# The default slot of p_slot_10 needs slot_count above 57 in the write pass.
# double_error with its condition stuck at 1 and init_address with bit 4 of its
# held value flipped in PHASE_WEIGHTS are followed beside the real ones and must
# agree with them wherever they are read.
ENGINE = FIRST_RESET + """
  logic double_error_mutant;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      double_error_mutant <= 1'b0;
    end else begin
      double_error_mutant <= leading_one == 6'd15;
    end
  end

  logic [7:0] init_address_mutant;
  logic [7:0] init_address_mutant_next;

  always_comb begin
    init_address_mutant_next = init_address_mutant;
    if (init_active) begin
      init_address_mutant_next = init_address_mutant + 8'd1;
    end
    if (phase[PHASE_IDLE] && !start && mat_pending && !mat_req && mat_pending_op) begin
      init_address_mutant_next = {mat_pending_band, 7'd0};
    end
    if (phase[PHASE_WEIGHTS]) begin
      if (term_count == 5'(TERMS - 1)) begin
        if (reload) begin
          init_address_mutant_next = {band, 7'd0};
        end
      end else begin
        init_address_mutant_next[4] = !init_address_mutant_next[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_address_mutant <= '0;
    end else begin
      init_address_mutant <= init_address_mutant_next;
    end
  end

  logic in_iteration;
  logic after_newton_start;

  assign in_iteration = phase[PHASE_FETCH] || phase[PHASE_REBUILD] || phase[PHASE_PRODUCT] || phase[PHASE_SUMS]
                        || phase[PHASE_NORMALIZE] || phase[PHASE_NEWTON] || phase[PHASE_GAIN] || phase[PHASE_WEIGHTS]
                        || phase[PHASE_WRITE] || phase[PHASE_RELOAD] || phase[PHASE_DRAIN];
  assign after_newton_start = (phase[PHASE_NEWTON] && newton_step != 3'd0) || phase[PHASE_GAIN]
                              || phase[PHASE_WEIGHTS];

  always @(posedge clk) begin
    if (!rst) begin
      phase_one_hot: assert (phase != '0 && (phase & (phase - 1'b1)) == '0);
      write_slot_bound: assert (!phase[PHASE_WRITE] || slot_count <= 8'(SLOTS - 1));
      busy_in_iteration: assert (!in_iteration || iteration_busy);
      double_error_follows: assert (!after_newton_start || double_error == (leading_one == 6'd15));
      mutant_follows: assert (!after_newton_start || double_error_mutant == (leading_one == 6'd15));
      weights_agree: assert (!phase[PHASE_WEIGHTS] || double_error_mutant == double_error);
      init_address_agrees: assert (!init_active || init_address_mutant == init_address);
    end
  end

endmodule
"""

# Bit 3 of the reset value of high_1 in u_multiplier_rr. The mutant stage and
# the two after it are followed beside the real ones, and each may differ only
# in its own cycle after a reset edge.
MULTIPLIER = FIRST_RESET + """
  logic proof_reset_done = 1'b0;
  logic [2:0] proof_since_reset = '0;
  logic signed [HIGH_WIDTH+9:0] high_1_mutant;
  logic signed [PRODUCT_WIDTH-17:0] high_sum_mutant;
  logic signed [PRODUCT_WIDTH-1:0] product_mutant;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_reset_done <= 1'b1;
      proof_since_reset <= 3'b001;
      high_1_mutant <= 8;
      high_sum_mutant <= '0;
      product_mutant <= '0;
    end else begin
      proof_since_reset <= {proof_since_reset[1:0], 1'b0};
      high_1_mutant <= a_high * $signed({1'b0, b1});
      high_sum_mutant <= (PRODUCT_WIDTH-16)'(high_0) + ((PRODUCT_WIDTH-16)'(high_1_mutant) <<< 9)
                         + ((PRODUCT_WIDTH-16)'(high_2) <<< 18);
      product_mutant <= PRODUCT_WIDTH'(low_sum) + (PRODUCT_WIDTH'(high_sum_mutant) <<< 16);
    end
  end

  always @(posedge clk) begin
    if (proof_reset_done) begin
      high_1_after_reset: assert (high_1_mutant == high_1 || proof_since_reset[0]);
      high_sum_after_reset: assert (high_sum_mutant == high_sum || proof_since_reset[1]);
      product_after_reset: assert (product_mutant == product || proof_since_reset[2]);
    end
  end

endmodule
"""

# The complex parts made from that product are not accumulated, because the
# control stage beside them is still the empty one of the reset.
MAC = FIRST_RESET + """
  logic proof_reset_done = 1'b0;
  logic [3:0] proof_since_reset = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_reset_done <= 1'b1;
      proof_since_reset <= 4'b0001;
    end else begin
      proof_since_reset <= {proof_since_reset[2:0], 1'b0};
    end
  end

  always @(posedge clk) begin
    if (proof_reset_done) begin
      parts_after_reset_unused: assert (!(proof_since_reset[3] && at_sum.valid));
    end
  end

endmodule
"""

ENGINE_BLACKBOXES = ["envelope_unit", "basis_term", "p_store", "rls_seed_table", "rls_complex_mac", "rls_round",
                     "rls_matrix_update", "mbist_collar"]
ENGINE_FILES = ["dpd_pkg.sv", "p_schedule_pkg.sv", "clock_gate.sv", "mbist_collar.sv", "sram_256x64.sv",
                "rls_multiplier.sv", "envelope_unit.sv", "basis_term.sv", "p_store.sv", "rls_seed_table.sv",
                "rls_complex_mac.sv", "rls_round.sv", "rls_matrix_update.sv"]

PROOFS = {
    "rls_multiplier": {
        "module": "rls_multiplier.sv",
        "cut": "endmodule\n",
        "properties": MULTIPLIER,
        "asserts": ["high_1_after_reset", "high_sum_after_reset", "product_after_reset"],
        "script": ["read_slang rls_multiplier.sv --top rls_multiplier",
                   "prep -top rls_multiplier"],
        "files": [],
        "options": ["depth 6"],
    },
    "rls_complex_mac": {
        "module": "rls_complex_mac.sv",
        "cut": "endmodule\n",
        "properties": MAC,
        "asserts": ["parts_after_reset_unused"],
        "script": ["read_slang rls_multiplier.sv rls_complex_mac.sv --top rls_complex_mac",
                   "prep -top rls_complex_mac"],
        "files": [RTL / "rls_multiplier.sv"],
        "options": ["depth 6"],
    },
    "basis_term": {
        "module": "basis_term.sv",
        "cut": "  // The generator runs term 0",
        "properties": BASIS_TERM,
        "asserts": ["a2_q_read_at_zero"],
        "script": ["read_slang basis_term.sv --top basis_term -G TERMS=10",
                   "prep -top basis_term"],
        "files": [],
        "options": ["depth 3"],
    },
    "rls_update_engine": {
        "module": "rls_update_engine.sv",
        "cut": "  // Checks\n",
        "properties": ENGINE,
        "asserts": ["phase_one_hot", "write_slot_bound", "busy_in_iteration", "double_error_follows",
                    "mutant_follows", "weights_agree", "init_address_agrees"],
        # The engine reads round_index above its declaration, which slang refuses unless told
        "script": ["read_slang icg.sv fakeram_256x64.v " + " ".join(ENGINE_FILES) + " rls_update_engine.sv"
                   + " --top rls_update_engine --allow-use-before-declare"
                   + "".join(f" --blackboxed-module {m}" for m in ENGINE_BLACKBOXES),
                   "read_verilog -formal proof_top.v",
                   "hierarchy -top proof_top",
                   "cutpoint -blackbox",
                   "prep -top proof_top",
                   "flatten",
                   "setundef -undriven -anyseq",
                   # Registers on the other gated clocks feed the sequencer only, as free values
                   "cutpoint w:*operand_clk w:*basis_clk w:*weight_clk w:*vector_clk %u %u %u"
                   " %co:+[CLK,WR_CLK,RD_CLK] w:* %d"],
        "files": [RTL / name for name in ENGINE_FILES] + [ROOT / "sim" / "fakeram_256x64.v"],
        "options": ["depth 16", "multiclock on"],
    },
}


def write_proof(name, proof, work):
    """Copy the module with its own checks cut off and the properties added, and write the job."""
    text = (RTL / proof["module"]).read_text()
    cut = text.find(proof["cut"])
    if cut < 0 or text.count(proof["cut"]) != 1:
        raise SystemExit(f"{proof['module']}: the place for the properties was not found")
    directory = work / name
    directory.mkdir(parents=True)
    (directory / proof["module"]).write_text(text[:cut] + proof["properties"])
    (directory / "icg.sv").write_text(ICG_MODEL)
    (directory / "proof_top.v").write_text(CLOCK_TOP)

    # The RTL's own assertions come off, the proof's stay
    own = " ".join(f"n:*{label}" for label in proof["asserts"])
    script = proof["script"] + [f"select -set own {own}", "chformal -assert -remove t:$check @own %d", "opt_clean"]
    files = [directory / proof["module"], directory / "icg.sv", directory / "proof_top.v"] + proof["files"]
    job = ["[options]", "mode prove"] + proof["options"]
    job += ["", "[engines]", "smtbmc yices", "", "[script]"] + script
    job += ["", "[files]"] + [str(path) for path in files]
    (directory / f"{name}.sby").write_text("\n".join(job) + "\n")
    return directory / f"{name}.sby"


def count_asserts(job):
    rtlil = job.parent / job.stem / "model" / "design.il"
    text = rtlil.read_text() if rtlil.exists() else ""
    return text.count('parameter \\FLAVOR "assert"')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "prove_survivors")
    args = parser.parse_args()
    if shutil.which("sby") is None:
        raise SystemExit("sby not found")
    if args.out.exists():
        shutil.rmtree(args.out)

    failed = []
    for name, proof in PROOFS.items():
        job = write_proof(name, proof, args.out)
        try:
            result = subprocess.run(["sby", "-f", job.name], cwd=job.parent, capture_output=True, text=True,
                                    timeout=600)
            status = "PASS" if result.returncode == 0 else "FAIL"
        except subprocess.TimeoutExpired:
            status = "TIMEOUT"
        # A proof with fewer assertions than written proves less than it claims
        found = count_asserts(job)
        if status == "PASS" and found != len(proof["asserts"]):
            status = f"FAIL ({found} of {len(proof['asserts'])} assertions kept)"
        print(f"{name}: {status}")
        if status != "PASS":
            failed.append(name)
    print("SURVIVORS PROVED" if not failed else f"NOT PROVED: {' '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
