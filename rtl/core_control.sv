// Core settings, readiness, sticky flags and the commands from the register port.
// A commit is checked, then copied into the pending set (or straight into the
// active set before the first window) in a cycle clear of the output edge, so
// the window decision one cycle ahead of that edge always sees final values.
// Other commands go to the resource that owns the data and answer when it
// does. Everything that touches adaptation state is refused with an error
// unless adaptation is stopped. An accepted memory self-test start takes the
// core out of ready until the end of the test resets it.
module core_control
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Commands
  input  logic           cmd_valid,
  input  core_request_t  cmd,
  output logic           cmd_done,
  output core_response_t cmd_response,

  // Settings
  output settings_t      active,
  output settings_t      settings_next,
  output logic           settings_loaded,
  input  logic           window_boundary,
  input  logic           window_open,
  input  logic [15:0]    window_count,
  input  logic           out_edge_early,
  input  logic           out_edge,

  // Readiness
  input  logic           eng_init_done,
  input  logic           coef_init_done,
  input  logic           capture_init_done,
  output logic           core_ready,

  // Status
  input  logic           strobe_error,
  input  logic [1:0]     preload_pulse,
  input  logic [15:0]    update_max,
  input  logic           eng_adapting,
  input  logic           engine_job,
  output logic           adapting,
  output logic           frozen,
  output logic [3:0]     sticky,

  // Coefficients
  input  logic [1:0]     active_set,
  output logic           coef_request,
  output logic           coef_write,
  output logic           coef_lane,
  output logic [5:0]     coef_addr,
  output logic [35:0]    coef_wdata,
  input  logic           coef_done,
  input  logic           coef_error,
  input  logic [35:0]    coef_rdata,
  output logic           swap,
  output logic           swap_band,

  // Capture
  output logic           cap_read,
  output logic [7:0]     cap_entry,
  input  logic           cap_done,
  input  logic [127:0]   cap_rdata,

  // Matrices
  output logic           mat_req,
  output logic           mat_op,
  output logic           mat_band,
  output logic [4:0]     mat_row,
  output logic [4:0]     mat_col,
  input  logic           mat_done,
  input  logic           mat_err,
  input  logic [35:0]    mat_rdata,
  input  logic signed [5:0] mat_exp,

  // Memory self-test
  output logic           test_start,
  output logic [7:0]     test_mask
);

  localparam int TERMS = 10 * LANES;
  localparam logic [7:0] PRESENT_MACROS = LANES > 1 ? 8'hff : 8'h7f;

  // Ready exactly INIT_CYCLES after the first edge that sees the reset pin
  // high. The synchronizer releases rst one edge after that one, and the
  // restart at the end of a self-test is seen at the edge after the done edge.
  logic [8:0] init_count;
  logic       test_accept;
  logic       testing;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      core_ready <= 1'b0;
      testing <= 1'b0;
    end else if (test_accept) begin
      core_ready <= 1'b0;
      testing <= 1'b1;
    end else if (!core_ready && !testing) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'(INIT_CYCLES - 2)) begin
        core_ready <= 1'b1;
      end
    end
  end

  // Adaptation state
  logic stopped;

  assign stopped = !active.adapt && !engine_job && !eng_adapting;
  assign frozen = active.freeze;

  // ADAPTING crosses to the configuration side, so it leaves from one flop
  always_ff @(posedge clk) begin
    if (rst) begin
      adapting <= 1'b0;
    end else begin
      adapting <= !stopped;
    end
  end

  // Command decode
  logic [2:0]  op;
  logic [3:0]  target;
  logic [11:0] index;
  logic        coef_index_ok;
  logic        matrix_index_ok;
  logic        shadow_writable;
  logic        is_access;
  logic        test_ok;

  assign is_access = !cmd.commit && !cmd.test_start;
  assign test_ok = stopped && (cmd.test_mask & PRESENT_MACROS) != '0;
  assign op = cmd.op;
  assign target = cmd.target;
  assign index = cmd.index;
  assign coef_index_ok = index[3:0] < 4'd10 && (LANES > 1 || !index[6]);
  assign matrix_index_ok = index[9:5] <= index[4:0] && index[4:0] < 5'(TERMS);
  assign shadow_writable = index[5] != active_set[index[4]];

  // Commit checks
  logic        static_ok;
  logic [11:0] sample_n;
  logic [2:0]  check_index;
  logic        sample_ok;

  assign static_ok = cmd.settings.theta1 < cmd.settings.theta2
                  && cmd.settings.theta2 < cmd.settings.theta3
                  && cmd.settings.theta3 < cmd.settings.theta4
                  && cmd.settings.lambda_n >= 4'd4
                  && cmd.settings.lambda_n <= 4'd10
                  && cmd.settings.count <= 3'd5;
  assign sample_ok = sample_n >= 12'd3 && sample_n + 12'(cmd.settings.loop_delay) <= 12'd255;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    APPLY,
    COEF,
    CAPTURE,
    MATRIX
  } state_t;

  state_t state;
  logic   apply_now;
  logic   respond;
  logic   respond_error;
  logic [127:0] respond_data;

  assign apply_now = state == APPLY && !out_edge_early && !out_edge;

  function automatic logic [31:0] extend18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    case (state)
      IDLE: begin
        if (cmd_valid) begin
          if (!core_ready) begin
            respond = 1'b1;
            respond_error = 1'b1;
          end else if (cmd.commit) begin
            respond = !static_ok;
            respond_error = !static_ok;
          end else if (cmd.test_start) begin
            respond = 1'b1;
            respond_error = !test_ok;
          end else begin
            case (op)
              OP_READ: begin
                if (target == TARGET_STATUS) begin
                  respond = 1'b1;
                  respond_data = {16'd0, window_count, 16'd0, update_max, 30'd0, active_set, 28'd0, sticky};
                end else if (target == TARGET_COEF) begin
                  respond = !coef_index_ok;
                  respond_error = !coef_index_ok;
                end else if (target == TARGET_CAPTURE) begin
                  respond = !stopped;
                  respond_error = !stopped;
                end else if (target == TARGET_MATRIX) begin
                  respond = !stopped || !matrix_index_ok;
                  respond_error = !stopped || !matrix_index_ok;
                end else begin
                  respond = 1'b1;
                  respond_error = 1'b1;
                end
              end
              OP_WRITE: begin
                respond = target != TARGET_COEF || !coef_index_ok || !stopped || !shadow_writable;
                respond_error = respond;
              end
              OP_SWAP: begin
                respond = 1'b1;
                respond_error = !stopped;
              end
              OP_PINIT: begin
                respond = !stopped;
                respond_error = !stopped;
              end
              OP_CLEAR: begin
                respond = 1'b1;
              end
              default: begin
                respond = 1'b1;
                respond_error = 1'b1;
              end
            endcase
          end
        end
      end
      CHECK: begin
        if (check_index < cmd.settings.count && !sample_ok) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end
      APPLY: begin
        respond = apply_now;
      end
      COEF: begin
        respond = coef_done;
        respond_error = coef_error;
        respond_data = {64'd0, extend18(coef_rdata[35:18]), extend18(coef_rdata[17:0])};
      end
      CAPTURE: begin
        respond = cap_done;
        respond_data = cap_rdata;
      end
      MATRIX: begin
        respond = mat_done;
        respond_error = mat_err;
        if (!mat_op) begin
          respond_data = {32'd0, {26{mat_exp[5]}}, mat_exp, extend18(mat_rdata[35:18]), extend18(mat_rdata[17:0])};
        end
      end
      default: begin
      end
    endcase
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      check_index <= '0;
      sample_n <= '0;
      cmd_done <= 1'b0;
      cmd_response <= '0;
      coef_request <= 1'b0;
      coef_write <= 1'b0;
      coef_lane <= 1'b0;
      coef_addr <= '0;
      coef_wdata <= '0;
      swap <= 1'b0;
      swap_band <= 1'b0;
      cap_read <= 1'b0;
      cap_entry <= '0;
      mat_req <= 1'b0;
      mat_op <= 1'b0;
      mat_band <= 1'b0;
      mat_row <= '0;
      mat_col <= '0;
    end else begin
      cmd_done <= respond;
      if (respond) begin
        cmd_response.err <= respond_error;
        cmd_response.rdata <= respond_data;
      end
      coef_request <= 1'b0;
      swap <= 1'b0;
      cap_read <= 1'b0;
      mat_req <= 1'b0;
      case (state)
        IDLE: begin
          if (cmd_valid && !respond) begin
            if (cmd.commit) begin
              state <= CHECK;
              check_index <= '0;
              sample_n <= 12'(cmd.settings.first);
            end else if (op == OP_READ && target == TARGET_COEF || op == OP_WRITE) begin
              state <= COEF;
              coef_request <= 1'b1;
              coef_write <= op == OP_WRITE;
              coef_lane <= index[6];
              coef_addr <= index[5:0];
              coef_wdata <= {cmd.wdata1, cmd.wdata0};
            end else if (op == OP_READ && target == TARGET_CAPTURE) begin
              state <= CAPTURE;
              cap_read <= 1'b1;
              cap_entry <= index[7:0];
            end else begin
              state <= MATRIX;
              mat_req <= 1'b1;
              mat_op <= op == OP_PINIT;
              mat_band <= op == OP_PINIT ? index[0] : index[10];
              mat_row <= index[9:5];
              mat_col <= index[4:0];
            end
          end
          if (cmd_valid && core_ready && is_access && op == OP_SWAP && stopped) begin
            swap <= 1'b1;
            swap_band <= index[0];
          end
        end
        CHECK: begin
          if (check_index >= cmd.settings.count) begin
            state <= APPLY;
          end else if (!sample_ok) begin
            state <= IDLE;
          end else begin
            check_index <= check_index + 3'd1;
            sample_n <= sample_n + 12'(cmd.settings.stride);
          end
        end
        APPLY: begin
          if (apply_now) begin
            state <= IDLE;
          end
        end
        default: begin
          if (respond) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Settings registers
  settings_t pending;
  logic      pending_valid;
  logic      active_load;
  logic      pending_load;
  logic      active_clk;
  logic      pending_clk;

  assign pending_load = apply_now && window_open;
  assign active_load = (apply_now && !window_open) || (window_boundary && pending_valid);
  assign settings_next = pending_valid ? pending : active;

  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (active_load || rst),
    .test_enable(test_enable),
    .gated_clk  (active_clk)
  );

  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pending_load || rst),
    .test_enable(test_enable),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active <= SETTINGS_RESET;
    end else begin
      active <= window_open ? pending : cmd.settings;
    end
  end

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= SETTINGS_RESET;
    end else begin
      pending <= cmd.settings;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      settings_loaded <= active_load;
      if (pending_load) begin
        pending_valid <= 1'b1;
      end else if (window_boundary) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // Sticky flags, a new event wins over a clear in the same cycle
  logic [3:0] flag_set;
  logic [3:0] flag_clear;

  assign flag_set[FLAG_PRELOAD_U] = preload_pulse[0];
  assign flag_set[FLAG_PRELOAD_L] = preload_pulse[1];
  assign flag_set[FLAG_STROBE_ERR] = strobe_error;
  assign flag_set[FLAG_WINDOW] = window_boundary;
  assign flag_clear = (state == IDLE && cmd_valid && core_ready && is_access && op == OP_CLEAR) ? cmd.wdata0[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~flag_clear) | flag_set;
    end
  end

  // Memory self-test start. The controller's status changes at the accepting
  // edge itself, so the start leaves here unregistered.
  assign test_accept = state == IDLE && cmd_valid && core_ready && cmd.test_start && test_ok;
  assign test_start = test_accept;
  assign test_mask = cmd.test_mask & PRESENT_MACROS;

  // Checks
  units_ready_in_time: assert property (@(posedge clk) disable iff (rst) core_ready |-> eng_init_done && coef_init_done && capture_init_done)
    else $error("a unit was still initializing when the core became ready");
  commit_clear_of_boundary: assert property (@(posedge clk) disable iff (rst) !(apply_now && window_boundary))
    else $error("commit applied at a window boundary");

endmodule
