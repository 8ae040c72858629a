// Memory self-test controller.
// An accepted start first waits out the drain, so that every sample already in
// flight has left the macros before the collars take them. Each group with a
// selected macro then gets two runs of exactly 10N + 8 cycles, solid and then
// checkerboard. Collar mismatches clear pass bits and write the first-failure
// record, and the done edge raises a one-cycle restart that resets the rest of
// the core while this status stays.
module mbist_controller
  import dpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // Start, from core control
  input  logic                                 start,
  input  logic [MBIST_MACROS-1:0]              start_mask,

  // Collars
  output mbist_command_t [MBIST_MACROS-1:0]    collar_command,
  input  mbist_report_t  [MBIST_MACROS-1:0]    collar_report,

  // End of a test
  output logic                                 restart,

  // Status
  output logic                                 started,
  output logic                                 done,
  output logic                                 failed,
  output logic [MBIST_MACROS-1:0]              pass,
  output logic [14:0]                          record
);

  localparam int LONG_RUN = 10 * 256 + 8;
  localparam int SHORT_RUN = 10 * 64 + 8;
  localparam logic [3:0][MBIST_MACROS-1:0] GROUP_MACROS = {8'h00, 8'h64, 8'h8a, 8'h11};
  localparam logic [MBIST_MACROS-1:0] COEF_MACROS = 8'hc0;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN
  } state_t;

  state_t                  state;
  logic [MBIST_MACROS-1:0] mask;
  logic [1:0]              group;
  logic                    background;
  logic [11:0]             remaining;
  logic                    hold;
  logic [MBIST_MACROS-1:0] run;

  // Groups in the mask, with an empty fourth. A group runs 64 words deep when
  // its only selected macros are coefficient macros.
  logic [3:0] group_selected;
  logic [3:0] group_short;

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign group_selected[g] = |(mask & GROUP_MACROS[g]);
    assign group_short[g] = (mask & GROUP_MACROS[g] & ~COEF_MACROS) == '0;
  end

  // Next run
  logic        boundary;
  logic        second_run;
  logic        next_found;
  logic [1:0]  next_group;
  logic [1:0]  run_group;
  logic [11:0] run_length;
  logic        finish;

  assign boundary = state != IDLE && remaining == '0;
  assign second_run = state == RUN && !background;

  always_comb begin
    next_found = 1'b0;
    next_group = '0;
    for (int g = 3; g >= 0; g--) begin
      if (group_selected[g] && (state == DRAIN || 2'(g) > group)) begin
        next_found = 1'b1;
        next_group = 2'(g);
      end
    end
  end

  assign run_group = second_run ? group : next_group;
  assign run_length = group_short[run_group] ? 12'(SHORT_RUN - 1) : 12'(LONG_RUN - 1);
  assign finish = boundary && !second_run && !next_found;

  // Sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      mask <= '0;
      group <= '0;
      background <= 1'b0;
      remaining <= '0;
      hold <= 1'b0;
      run <= '0;
      restart <= 1'b0;
    end else begin
      run <= '0;
      restart <= 1'b0;
      if (state == IDLE) begin
        if (start) begin
          state <= DRAIN;
          mask <= start_mask;
          remaining <= 12'(MBIST_DRAIN - 1);
        end
      end else if (!boundary) begin
        remaining <= remaining - 12'd1;
        if (state == DRAIN && remaining == 12'd1) begin
          hold <= 1'b1;
        end
      end else if (!finish) begin
        state <= RUN;
        group <= run_group;
        background <= second_run;
        run <= mask & GROUP_MACROS[run_group];
        remaining <= run_length;
      end else begin
        state <= IDLE;
        hold <= 1'b0;
        restart <= 1'b1;
      end
    end
  end

  for (genvar m = 0; m < MBIST_MACROS; m++) begin : g_command
    assign collar_command[m].hold = hold;
    assign collar_command[m].run = run[m];
    assign collar_command[m].background = background;
  end

  // First failure, lowest macro number first
  logic [MBIST_MACROS-1:0] mismatch;
  logic [2:0]              first_macro;
  logic [7:0]              first_address;
  logic [2:0]              first_element;

  always_comb begin
    first_macro = '0;
    first_address = '0;
    first_element = '0;
    for (int m = MBIST_MACROS - 1; m >= 0; m--) begin
      mismatch[m] = collar_report[m].mismatch;
      if (mismatch[m]) begin
        first_macro = 3'(m);
        first_address = collar_report[m].address;
        first_element = collar_report[m].element;
      end
    end
  end

  // Status flags, cleared by the core reset pin and by the next start
  logic accepted;
  logic recorded;

  assign accepted = state == IDLE && start;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      recorded <= 1'b0;
    end else if (accepted) begin
      started <= 1'b1;
      done <= 1'b0;
      failed <= 1'b0;
      recorded <= 1'b0;
    end else begin
      failed <= recorded;
      if (|mismatch) begin
        recorded <= 1'b1;
      end
      if (finish) begin
        done <= 1'b1;
      end
    end
  end

  // The pass bits and the record have no reset. A core reset near the end of
  // a test must not change them while the configuration side copies them.
  always_ff @(posedge clk) begin
    if (accepted) begin
      pass <= start_mask;
    end else begin
      pass <= pass & ~mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (|mismatch && !recorded) begin
      record <= {background, first_element, first_macro, first_address};
    end
  end

  // Checks
  quiet_outside_runs: assert property (@(posedge clk) disable iff (rst) state != RUN |-> !(|mismatch))
    else $error("collar mismatch outside a run");

endmodule
