// RLS update engine of both spur bands.
// In each capture window with a job it runs up to five iterations on the bank
// that capture is not writing. An iteration rebuilds the basis vector u from
// the captured carriers, forms pi = P u, gamma, its reciprocal, the gain and the
// a-priori error on two complex MAC units, writes the new coefficients into the
// shadow set and writes P back in pairs through the generated bank schedule.
// After reset the engine loads both initial matrices, and between iterations it
// serves matrix reads and PINIT for the register port.
module rls_update_engine
  import dpd_pkg::*;
  import p_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic out_edge,
  input  logic [7:0] out_index,
  input  logic engine_job,
  input  settings_t engine_tag,
  output logic eng_cap_read,
  output logic [7:0] eng_cap_entry,
  input  logic [127:0] cap_rdata,
  input  logic [LANES-1:0] snoop_valid,
  input  logic [LANES-1:0][5:0] snoop_addr,
  input  logic [LANES-1:0][35:0] snoop_data,
  input  logic [1:0] active_set,
  output logic [LANES-1:0] eng_coef_write,
  output logic [LANES-1:0][5:0] eng_coef_addr,
  output logic [LANES-1:0][35:0] eng_coef_wdata,
  output logic eng_swap,
  output logic eng_swap_band,
  output logic eng_init_done,
  output logic eng_adapting,
  output logic [1:0] preload_pulse,
  output logic [15:0] update_max,
  input  logic mat_req,
  input  logic mat_op,
  input  logic mat_band,
  input  logic [4:0] mat_row,
  input  logic [4:0] mat_col,
  output logic mat_done,
  output logic mat_err,
  output logic [35:0] mat_rdata,
  output logic signed [5:0] mat_exp
);

  localparam int TERMS = 10 * LANES;
  localparam int LANE_TERMS = 10;
  // The per-lane vectors hold ten terms in 16 entries and both lanes for every
  // LANES, so that no 4-bit index can read past their end
  localparam int VECTOR_ENTRIES = 16;
  localparam int ROW_WORDS = (TERMS + 3) / 4;
  localparam int SLOTS = (TERMS == 20) ? P_SLOTS_20 : P_SLOTS_10;
  localparam int MAC_LATENCY = 6;
  localparam int ROUND_LATENCY = 3;
  localparam int READ_LATENCY = 3;
  localparam int UPDATE_LATENCY = 4;
  localparam int READ_AGE = MAC_LATENCY + ROUND_LATENCY - READ_LATENCY;
  localparam int UPDATE_AGE = READ_AGE + READ_LATENCY;
  localparam int WRITE_AGE = UPDATE_AGE + UPDATE_LATENCY;
  localparam int DRAIN_CYCLES = WRITE_AGE + 2;

  // The write pass pipeline must match the lag of the generated schedule
  if (WRITE_AGE - READ_AGE != P_WRITE_LAG) begin : gen_lag_check
    $error("write pass lag differs from the bank schedule");
  end

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } term_t;

  typedef struct packed {
    logic signed [17:0] im;
    logic signed [17:0] re;
  } word_t;

  typedef struct packed {
    logic signed [23:0] im;
    logic signed [23:0] re;
  } wide_t;

  // Operations, carried in the MAC tag with an index
  typedef enum logic [2:0] {
    OP_PRODUCT = 3'd0,
    OP_GAMMA = 3'd1,
    OP_ERROR = 3'd2,
    OP_NEWTON1 = 3'd3,
    OP_NEWTON2 = 3'd4,
    OP_GAIN = 3'd5,
    OP_WEIGHT = 3'd6,
    OP_MATRIX = 3'd7
  } operation_t;

  // Sequencer phases, held one-hot. Every test of the phase is then one register,
  // and a transition clears the bit of its phase and sets the next one, so that
  // no bit waits on the conditions of the other phases. Each phase is an if of
  // its own, not a unique case, so that the sequencer has one defined next state
  // in every state, one-hot or not.
  typedef enum int unsigned {
    PHASE_INIT,
    PHASE_IDLE,
    PHASE_BAND_INIT,
    PHASE_MAT_READ,
    PHASE_FETCH,
    PHASE_PRODUCT,
    PHASE_SUMS,
    PHASE_NORMALIZE,
    PHASE_NEWTON,
    PHASE_GAIN,
    PHASE_WEIGHTS,
    PHASE_WRITE,
    PHASE_RELOAD,
    PHASE_DRAIN
  } phase_t;

  localparam int PHASES = PHASE_DRAIN + 1;

  function automatic logic [PHASES-1:0] one_hot(input phase_t value);
    return PHASES'(1) << value;
  endfunction

  // Reads of the ten-entry vectors stay inside them for every index
  function automatic logic [3:0] lane_entry(input logic [3:0] index);
    return (index < 4'(LANE_TERMS)) ? index : 4'd0;
  endfunction

  function automatic logic term_lane(input logic [4:0] term);
    return (LANES == 2) && (term >= 5'd10);
  endfunction

  function automatic logic [3:0] term_index(input logic [4:0] term);
    if (term >= 5'd20) begin
      return 4'd0;
    end
    if (term >= 5'd10) begin
      return lane_entry(4'(term - 5'd10));
    end
    return lane_entry(term[3:0]);
  endfunction


  // Bank and address of entry (row, column) of the upper triangle
  function automatic logic [1:0] entry_bank(input logic [4:0] row, input logic [4:0] column);
    return 2'(row + column);
  endfunction

  function automatic logic [6:0] entry_offset(input logic [4:0] row, input logic [4:0] column);
    logic [4:0] low;
    logic [4:0] high;
    low = (row <= column) ? row : column;
    high = (row <= column) ? column : row;
    return 7'(low * ROW_WORDS + 32'(high[4:2]));
  endfunction

  function automatic logic [7:0] entry_address(input logic band, input logic [4:0] row,
                                               input logic [4:0] column);
    return {band, entry_offset(row, column)};
  endfunction

  // Term index of sum step s, where steps 0 to 9 form G and 10 to 19 the sum of w u
  function automatic logic [3:0] sum_term(input logic [4:0] step);
    return (step < 5'd10) ? step[3:0] : 4'(step - 5'd10);
  endfunction

  function automatic logic [17:0] inverse_lambda(input int n);
    return 18'((((1 << (18 + n)) / ((1 << n) - 1)) + 1) >> 1);
  endfunction

  // Iteration start and swap.
  // The tag changes at the window boundary edge, so the start is decided in the
  // cycle after the output edge, from the registered request.
  logic band;
  logic engine_clk;
  logic start_request;
  logic [2:0] start_iteration;
  logic start;
  logic swap_armed;
  logic [7:0] swap_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      start_iteration <= '0;
    end else begin
      start_request <= 1'b0;
      if (out_edge) begin
        case (out_index)
          8'd0: start_request <= 1'b1;
          8'd50: start_request <= 1'b1;
          8'd100: start_request <= 1'b1;
          8'd150: start_request <= 1'b1;
          8'd200: start_request <= 1'b1;
          default: start_request <= 1'b0;
        endcase
      end
      case (out_index)
        8'd50: start_iteration <= 3'd1;
        8'd100: start_iteration <= 3'd2;
        8'd150: start_iteration <= 3'd3;
        8'd200: start_iteration <= 3'd4;
        default: start_iteration <= 3'd0;
      endcase
    end
  end

  logic [PHASES-1:0] phase;
  logic iteration_busy;

  assign start = start_request && engine_job && (start_iteration < engine_tag.count)
                 && phase[PHASE_IDLE];

  assign eng_swap = swap_armed && out_edge && (out_index == swap_index);
  assign eng_swap_band = band;
  assign eng_adapting = engine_job || iteration_busy || swap_armed;

  // The reload flag is reported with the swap of its iteration
  logic swap_reload;

  assign preload_pulse = {eng_swap && swap_reload && band, eng_swap && swap_reload && !band};

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_armed <= 1'b0;
      swap_index <= '0;
      swap_reload <= 1'b0;
    end else if (start) begin
      swap_armed <= 1'b1;
      swap_index <= 8'd50 * (8'(start_iteration) + 8'd1);
      swap_reload <= 1'b0;
    end else begin
      if (eng_swap) begin
        swap_armed <= 1'b0;
      end
      if (phase[PHASE_RELOAD]) begin
        swap_reload <= 1'b1;
      end
    end
  end

  // Iteration settings
  logic [3:0] lambda_n;
  logic [7:0] sample;
  logic [7:0] loop_delay;
  logic [17:0] scale;
  logic [17:0] start_scale;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      band <= 1'b0;
      lambda_n <= 4'd6;
      sample <= '0;
      loop_delay <= '0;
      scale <= '0;
    end else if (start) begin
      band <= engine_tag.band;
      lambda_n <= engine_tag.lambda_n;
      sample <= 8'(engine_tag.first + 8'(start_iteration) * engine_tag.stride);
      loop_delay <= engine_tag.loop_delay;
      scale <= start_scale;
    end
  end

  // 2^17 / lambda for the legal lambda_n, as constants
  always_comb begin
    start_scale = '0;
    for (int n = 4; n <= 10; n++) begin
      if (engine_tag.lambda_n == 4'(n)) begin
        start_scale = inverse_lambda(n);
      end
    end
  end

  // Block exponents
  typedef logic signed [5:0] exponent_t;

  exponent_t [1:0] exponent;
  logic signed [5:0] band_exponent;

  assign band_exponent = exponent[band];

  // Phase counters
  logic [2:0] fetch_count;
  logic [4:0] pair_count;
  logic [4:0] column_count;
  logic [4:0] sums_count;
  logic [2:0] normalize_count;
  logic [2:0] newton_step;
  logic [3:0] lane_count;
  logic [7:0] slot_count;
  logic [4:0] drain_count;
  logic [4:0] pair_next;
  logic [4:0] column_next;

  // Term of the lane vectors read in SUMS, GAIN and WEIGHTS, registered with
  // the counters and copied once for each vector that it selects
  localparam int SELECT_TERM = 0;
  localparam int SELECT_PRODUCT = 1;
  localparam int SELECT_GAIN = 2;
  localparam int SELECT_WEIGHT = 3;
  localparam int SELECTS = 4;

  logic [SELECTS-1:0][3:0] lane_select;

  function automatic logic [SELECTS-1:0][3:0] select_copies(input logic [3:0] index);
    return {SELECTS{lane_entry(index)}};
  endfunction

  // Initialization counters
  logic [7:0] init_address;
  logic [5:0] init_row;
  logic [2:0] init_quad;
  logic init_last;
  logic init_active;

  assign init_active = phase[PHASE_INIT] || phase[PHASE_BAND_INIT]
                       || phase[PHASE_RELOAD];
  assign init_last = phase[PHASE_INIT] ? (init_address == 8'd255)
                                           : (init_address[6:0] == 7'd127);

  // Matrix access requests from the register port
  logic mat_pending;
  logic mat_pending_op;
  logic mat_pending_band;
  logic [4:0] mat_pending_row;
  logic [4:0] mat_pending_col;
  logic mat_valid_entry;
  logic [1:0] mat_read_wait;

  assign mat_valid_entry = (mat_pending_row <= mat_pending_col)
                           && (mat_pending_col < 5'(TERMS));

  // Results that steer the sequence
  logic [4:0] basis_landed;
  logic [4:0] product_landed;
  logic [4:0] gain_landed;
  logic value_valid;
  logic error_valid;
  logic half_valid;
  logic reciprocal_valid;
  logic ceiling;
  logic indefinite;
  logic reload;
  logic signed [1:0] exponent_shift;
  logic [LANES-1:0][9:0] weight_valid;
  logic weights_complete;

  assign weights_complete = &weight_valid;
  assign reload = ceiling || indefinite;

  // Clock gates of the arithmetic and of the vectors
  logic operand_clk;
  logic basis_clk;
  logic weight_clk;
  logic vector_clk;
  logic operand_load;
  logic basis_load;
  logic weight_load;
  logic vector_load;

  clock_gate u_engine_gate (
    .clk,
    .enable(iteration_busy || start || rst),
    .test_enable,
    .gated_clk(engine_clk)
  );

  clock_gate u_operand_gate (
    .clk,
    .enable(operand_load || rst),
    .test_enable,
    .gated_clk(operand_clk)
  );

  clock_gate u_basis_gate (
    .clk,
    .enable(basis_load || rst),
    .test_enable,
    .gated_clk(basis_clk)
  );

  clock_gate u_weight_gate (
    .clk,
    .enable(weight_load || rst),
    .test_enable,
    .gated_clk(weight_clk)
  );

  clock_gate u_vector_gate (
    .clk,
    .enable(vector_load || rst),
    .test_enable,
    .gated_clk(vector_clk)
  );

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= one_hot(PHASE_INIT);
      iteration_busy <= 1'b0;
      fetch_count <= '0;
      pair_count <= '0;
      column_count <= '0;
      sums_count <= '0;
      normalize_count <= '0;
      newton_step <= '0;
      lane_count <= '0;
      lane_select <= select_copies('0);
      slot_count <= '0;
      drain_count <= '0;
      init_address <= '0;
      init_row <= '0;
      init_quad <= '0;
      eng_init_done <= 1'b0;
      mat_pending <= 1'b0;
      mat_pending_op <= 1'b0;
      mat_pending_band <= 1'b0;
      mat_pending_row <= '0;
      mat_pending_col <= '0;
      mat_read_wait <= '0;
      mat_done <= 1'b0;
      mat_err <= 1'b0;
      exponent <= {2{6'(E_INIT)}};
    end else begin
      mat_done <= 1'b0;
      pair_count <= pair_next;
      column_count <= column_next;

      if (mat_req) begin
        mat_pending <= 1'b1;
        mat_pending_op <= mat_op;
        mat_pending_band <= mat_band;
        mat_pending_row <= mat_row;
        mat_pending_col <= mat_col;
      end

      // Initial matrix writes, one word of every bank per cycle
      if (init_active) begin
        init_address <= init_address + 8'd1;
        if (init_last || init_address[6:0] == 7'd127) begin
          init_row <= '0;
          init_quad <= '0;
        end else if (init_quad == 3'(ROW_WORDS - 1)) begin
          init_row <= init_row + 6'd1;
          init_quad <= '0;
        end else begin
          init_quad <= init_quad + 3'd1;
        end
      end

      if (phase[PHASE_INIT]) begin
        if (init_last) begin
          eng_init_done <= 1'b1;
          phase[PHASE_INIT] <= 1'b0;
          phase[PHASE_IDLE] <= 1'b1;
        end
      end

      if (phase[PHASE_IDLE]) begin
        if (start) begin
          iteration_busy <= 1'b1;
          fetch_count <= '0;
          phase[PHASE_IDLE] <= 1'b0;
          phase[PHASE_FETCH] <= 1'b1;
        end else if (mat_pending && !mat_req) begin
          mat_pending <= 1'b0;
          if (mat_pending_op) begin
            init_address <= {mat_pending_band, 7'd0};
            init_row <= '0;
            init_quad <= '0;
            phase[PHASE_IDLE] <= 1'b0;
            phase[PHASE_BAND_INIT] <= 1'b1;
          end else if (mat_valid_entry) begin
            mat_read_wait <= '0;
            phase[PHASE_IDLE] <= 1'b0;
            phase[PHASE_MAT_READ] <= 1'b1;
          end else begin
            mat_done <= 1'b1;
            mat_err <= 1'b1;
          end
        end
      end

      if (phase[PHASE_BAND_INIT]) begin
        if (init_last) begin
          exponent[init_address[7]] <= 6'(E_INIT);
          mat_done <= 1'b1;
          mat_err <= 1'b0;
          phase[PHASE_BAND_INIT] <= 1'b0;
          phase[PHASE_IDLE] <= 1'b1;
        end
      end

      if (phase[PHASE_MAT_READ]) begin
        mat_read_wait <= mat_read_wait + 2'd1;
        if (mat_read_wait == 2'(READ_LATENCY)) begin
          mat_done <= 1'b1;
          mat_err <= 1'b0;
          phase[PHASE_MAT_READ] <= 1'b0;
          phase[PHASE_IDLE] <= 1'b1;
        end
      end

      if (phase[PHASE_FETCH]) begin
        if (fetch_count != 3'd5) begin
          fetch_count <= fetch_count + 3'd1;
        end
        if (basis_landed != '0) begin
          phase[PHASE_FETCH] <= 1'b0;
          phase[PHASE_PRODUCT] <= 1'b1;
        end
      end

      if (phase[PHASE_PRODUCT]) begin
        if (pair_count == 5'(TERMS / 2) && product_landed == 5'(TERMS)) begin
          sums_count <= '0;
          lane_select <= select_copies('0);
          phase[PHASE_PRODUCT] <= 1'b0;
          phase[PHASE_SUMS] <= 1'b1;
        end
      end

      if (phase[PHASE_SUMS]) begin
        if (sums_count < 5'd10 || (sums_count < 5'd20 && weights_complete)) begin
          sums_count <= sums_count + 5'd1;
          lane_select <= select_copies(sum_term(sums_count + 5'd1));
        end
        if (sums_count == 5'd20 && value_valid) begin
          normalize_count <= '0;
          lane_select <= select_copies(lane_count);
          phase[PHASE_SUMS] <= 1'b0;
          phase[PHASE_NORMALIZE] <= 1'b1;
        end
      end

      if (phase[PHASE_NORMALIZE]) begin
        normalize_count <= normalize_count + 3'd1;
        if (normalize_count == 3'd6) begin
          newton_step <= '0;
          phase[PHASE_NORMALIZE] <= 1'b0;
          phase[PHASE_NEWTON] <= 1'b1;
        end
      end

      if (phase[PHASE_NEWTON]) begin
        case (newton_step)
          3'd2: begin
            if (half_valid) begin
              newton_step <= 3'd3;
            end
          end
          3'd4: begin
            if (reciprocal_valid) begin
              lane_count <= '0;
              lane_select <= select_copies('0);
              phase[PHASE_NEWTON] <= 1'b0;
              phase[PHASE_GAIN] <= 1'b1;
            end
          end
          default: newton_step <= newton_step + 3'd1;
        endcase
      end

      if (phase[PHASE_GAIN]) begin
        if (lane_count != 4'(LANE_TERMS)) begin
          lane_count <= lane_count + 4'd1;
          lane_select <= select_copies(lane_count + 4'd1);
        end else if (gain_landed == 5'(TERMS) && error_valid) begin
          lane_count <= '0;
          lane_select <= select_copies('0);
          phase[PHASE_GAIN] <= 1'b0;
          phase[PHASE_WEIGHTS] <= 1'b1;
        end
      end

      if (phase[PHASE_WEIGHTS]) begin
        lane_count <= lane_count + 4'd1;
        lane_select <= select_copies(lane_count + 4'd1);
        if (lane_count == 4'(LANE_TERMS - 1)) begin
          slot_count <= '0;
          if (reload) begin
            init_address <= {band, 7'd0};
            init_row <= '0;
            init_quad <= '0;
            phase[PHASE_WEIGHTS] <= 1'b0;
            phase[PHASE_RELOAD] <= 1'b1;
          end else begin
            phase[PHASE_WEIGHTS] <= 1'b0;
            phase[PHASE_WRITE] <= 1'b1;
          end
        end
      end

      if (phase[PHASE_WRITE]) begin
        slot_count <= slot_count + 8'd1;
        if (slot_count == 8'(SLOTS - 1)) begin
          drain_count <= '0;
          phase[PHASE_WRITE] <= 1'b0;
          phase[PHASE_DRAIN] <= 1'b1;
        end
      end

      if (phase[PHASE_RELOAD]) begin
        if (init_last) begin
          drain_count <= '0;
          phase[PHASE_RELOAD] <= 1'b0;
          phase[PHASE_DRAIN] <= 1'b1;
        end
      end

      if (phase[PHASE_DRAIN]) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'(DRAIN_CYCLES)) begin
          if (reload) begin
            exponent[band] <= 6'(E_INIT);
          end else begin
            exponent[band] <= band_exponent + 6'(exponent_shift);
          end
          iteration_busy <= 1'b0;
          phase[PHASE_DRAIN] <= 1'b0;
          phase[PHASE_IDLE] <= 1'b1;
        end
      end

      if (phase == '0) begin
        phase <= one_hot(PHASE_IDLE);
      end
    end
  end

  // Capture reads of entries n-3 to n, then n+D
  logic [2:0] fetch_valid;
  logic [2:0][2:0] fetch_slot;

  logic [2:0] cap_slot;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      eng_cap_read <= 1'b0;
      eng_cap_entry <= '0;
      cap_slot <= '0;
      fetch_valid <= '0;
      fetch_slot <= '0;
    end else begin
      eng_cap_read <= phase[PHASE_FETCH] && (fetch_count < 3'd5);
      cap_slot <= fetch_count;
      if (fetch_count == 3'd4) begin
        eng_cap_entry <= sample + loop_delay;
      end else begin
        eng_cap_entry <= sample - 8'd3 + 8'(fetch_count);
      end
      fetch_valid <= {fetch_valid[1:0], eng_cap_read};
      fetch_slot <= {fetch_slot[1:0], cap_slot};
    end
  end

  // Taps, envelopes and d = c - r
  logic capture_arrival;
  logic [2:0] arrival_slot;
  logic signed [3:0][15:0] tap_x0_i;
  logic signed [3:0][15:0] tap_x0_q;
  logic signed [3:0][15:0] tap_x1_i;
  logic signed [3:0][15:0] tap_x1_q;
  logic [3:0][17:0] tap_envelope;
  logic signed [15:0] correction_re;
  logic signed [15:0] correction_im;
  logic signed [16:0] desired_re;
  logic signed [16:0] desired_im;
  logic envelope_valid;
  logic [17:0] envelope;
  logic [2:0] envelope_count;

  assign capture_arrival = fetch_valid[2];
  assign arrival_slot = fetch_slot[2];
  assign operand_load = fetch_valid[1] || capture_arrival;

  // Capture entries come from the far side of the block, so they are registered before use
  logic [127:0] capture_entry;

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      capture_entry <= '0;
    end else if (fetch_valid[1]) begin
      capture_entry <= cap_rdata;
    end
  end

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      tap_x0_i <= '0;
      tap_x0_q <= '0;
      tap_x1_i <= '0;
      tap_x1_q <= '0;
      correction_re <= '0;
      correction_im <= '0;
      desired_re <= '0;
      desired_im <= '0;
    end else if (capture_arrival) begin
      if (arrival_slot < 3'd4) begin
        tap_x0_i[3 - arrival_slot[1:0]] <= capture_entry[15:0];
        tap_x0_q[3 - arrival_slot[1:0]] <= capture_entry[31:16];
        tap_x1_i[3 - arrival_slot[1:0]] <= capture_entry[47:32];
        tap_x1_q[3 - arrival_slot[1:0]] <= capture_entry[63:48];
      end
      if (arrival_slot == 3'd3) begin
        correction_re <= capture_entry[111:96];
        correction_im <= capture_entry[127:112];
      end
      if (arrival_slot == 3'd4) begin
        desired_re <= 17'(correction_re) - 17'($signed(capture_entry[79:64]));
        desired_im <= 17'(correction_im) - 17'($signed(capture_entry[95:80]));
      end
    end
  end

  envelope_unit u_envelope (
    .clk(engine_clk),
    .rst,
    .in_valid(capture_arrival && arrival_slot < 3'd4),
    .x0_i(capture_entry[15:0]),
    .x0_q(capture_entry[31:16]),
    .x1_i(capture_entry[47:32]),
    .x1_q(capture_entry[63:48]),
    .out_valid(envelope_valid),
    .env(envelope)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      tap_envelope <= '0;
      envelope_count <= '0;
    end else if (start) begin
      envelope_count <= '0;
    end else if (envelope_valid) begin
      tap_envelope[3 - envelope_count[1:0]] <= envelope;
      envelope_count <= envelope_count + 3'd1;
    end
  end

  // Basis vector, one term per cycle once the envelopes are in
  logic [4:0] basis_issued;
  logic basis_issue;
  logic basis_out_valid;
  logic signed [15:0] basis_out_i;
  logic signed [15:0] basis_out_q;
  term_t [1:0][VECTOR_ENTRIES-1:0] basis_vector;

  assign basis_issue = iteration_busy && (envelope_count == 3'd4) && (basis_issued < 5'(TERMS));

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      basis_issued <= '0;
    end else if (start) begin
      basis_issued <= '0;
    end else if (basis_issue) begin
      basis_issued <= basis_issued + 5'd1;
    end
  end

  basis_term #(.TERMS(TERMS)) u_basis (
    .clk(engine_clk),
    .rst,
    .in_valid(basis_issue),
    .term(basis_issued),
    .band,
    .x0_i(tap_x0_i),
    .x0_q(tap_x0_q),
    .x1_i(tap_x1_i),
    .x1_q(tap_x1_q),
    .env(tap_envelope),
    .theta1(engine_tag.theta1),
    .theta2(engine_tag.theta2),
    .theta3(engine_tag.theta3),
    .theta4(engine_tag.theta4),
    .out_valid(basis_out_valid),
    .term_i(basis_out_i),
    .term_q(basis_out_q)
  );

  assign basis_load = basis_out_valid;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      basis_landed <= '0;
    end else if (start) begin
      basis_landed <= '0;
    end else if (basis_out_valid) begin
      basis_landed <= basis_landed + 5'd1;
    end
  end

  always_ff @(posedge basis_clk) begin
    if (rst) begin
      basis_vector <= '0;
    end else if (basis_out_valid) begin
      basis_vector[term_lane(basis_landed)][lane_entry(term_index(basis_landed))] <= '{im: basis_out_q, re: basis_out_i};
    end
  end

  // Active coefficients of the band, taken from the lanes' reads.
  // Samples accepted before the swap at the start edge still read the old set
  // for up to 53 cycles, so a word is taken only from the new active set. The
  // shadow writes must come after those reads, which an assertion checks.
  word_t [1:0][VECTOR_ENTRIES-1:0] weights;

  logic [LANES-1:0] weight_capture;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_capture[lane] = iteration_busy && snoop_valid[lane]
                             && snoop_addr[lane][5] == active_set[band]
                             && snoop_addr[lane][4] == band
                             && snoop_addr[lane][3:0] < 4'(LANE_TERMS)
                             && !weight_valid[lane][lane_entry(snoop_addr[lane][3:0])];
    end
  end

  assign weight_load = |weight_capture;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      weight_valid <= '0;
    end else if (start) begin
      weight_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (weight_capture[lane]) begin
          weight_valid[lane][lane_entry(snoop_addr[lane][3:0])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      weights <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (weight_capture[lane]) begin
          weights[lane][lane_entry(snoop_addr[lane][3:0])] <= snoop_data[lane];
        end
      end
    end
  end

  // Matrix reads of pi = P u, rows 2p and 2p+1 at one column per cycle.
  // Each MAC unit sums one row, so an off-diagonal entry is read twice and no
  // accumulator is needed per row. The read is registered from the counters'
  // next values with its banks, addresses and term decoded, because the bank
  // ports and the MAC operands leave no time for decoding after the counters.
  typedef struct packed {
    logic valid;
    logic [4:0] row;
    logic [4:0] column;
    logic [1:0] first_bank;
    logic [1:0] second_bank;
    logic column_lane;
    logic [3:0] column_entry;
  } product_read_t;

  function automatic product_read_t product_position(input logic valid, input logic [4:0] pair,
                                                     input logic [4:0] column);
    product_read_t position;
    position.valid = valid;
    position.row = 5'(pair * 2);
    position.column = column;
    position.first_bank = entry_bank(position.row, column);
    position.second_bank = entry_bank(position.row + 5'd1, column);
    position.column_lane = term_lane(column);
    position.column_entry = lane_entry(term_index(column));
    return position;
  endfunction

  logic product_next;
  product_read_t product_read;
  logic [6:0] product_offset [2];
  product_read_t product_age [READ_LATENCY];

  always_comb begin
    pair_next = pair_count;
    column_next = column_count;
    product_next = 1'b0;
    if (phase[PHASE_FETCH] && basis_landed != '0) begin
      pair_next = '0;
      column_next = '0;
      product_next = 1'b1;
    end else if (phase[PHASE_PRODUCT] && pair_count != 5'(TERMS / 2)) begin
      if (column_count == 5'(TERMS - 1)) begin
        pair_next = pair_count + 5'd1;
        column_next = '0;
      end else begin
        column_next = column_count + 5'd1;
      end
      product_next = pair_next != 5'(TERMS / 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_read <= product_position(1'b0, '0, '0);
      product_offset[0] <= '0;
      product_offset[1] <= '0;
    end else begin
      product_read <= product_position(product_next, pair_next, column_next);
      product_offset[0] <= entry_offset(5'(pair_next * 2), column_next);
      product_offset[1] <= entry_offset(5'(pair_next * 2) + 5'd1, column_next);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      for (int age = 0; age < READ_LATENCY; age++) begin
        product_age[age] <= '0;
      end
    end else begin
      product_age[0] <= product_read;
      for (int age = 1; age < READ_LATENCY; age++) begin
        product_age[age] <= product_age[age - 1];
      end
    end
  end

  // Write pass slots and their ages
  typedef struct packed {
    logic valid;
    logic second;
    logic [4:0] row;
    logic [4:0] column;
  } slot_t;

  slot_t slot_issue;
  slot_t slot_table;
  slot_t slot_age [WRITE_AGE + 1];

  always_comb begin
    slot_table = '0;
    if (phase[PHASE_WRITE]) begin
      if (TERMS == 20) begin
        slot_table = p_slot_20(slot_count);
      end else begin
        slot_table = p_slot_10(slot_count);
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      for (int age = 0; age <= WRITE_AGE; age++) begin
        slot_age[age] <= '0;
      end
    end else begin
      slot_age[0] <= slot_table;
      for (int age = 1; age <= WRITE_AGE; age++) begin
        slot_age[age] <= slot_age[age - 1];
      end
    end
  end

  assign slot_issue = slot_age[0];

  // Banks and addresses of the write pass reads and writes, decoded one age ahead
  typedef struct packed {
    logic [1:0] first_bank;
    logic [1:0] second_bank;
    logic [6:0] first_offset;
    logic [6:0] second_offset;
  } access_t;

  function automatic access_t slot_access(input slot_t slot);
    access_t access;
    access.first_bank = entry_bank(slot.row, slot.column);
    access.second_bank = entry_bank(slot.row, slot.column + 5'd1);
    access.first_offset = entry_offset(slot.row, slot.column);
    access.second_offset = entry_offset(slot.row, slot.column + 5'd1);
    return access;
  endfunction

  access_t read_access;
  access_t write_access;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      read_access <= slot_access('0);
      write_access <= slot_access('0);
    end else begin
      read_access <= slot_access(slot_age[READ_AGE - 1]);
      write_access <= slot_access(slot_age[WRITE_AGE - 1]);
    end
  end

  // Matrix store
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_addr;
  logic [3:0][35:0] bank_wdata;
  logic [3:0][35:0] bank_rdata;
  logic [3:0] read_mask_first;
  logic [3:0] read_mask_second;
  logic [3:0] write_mask_first;
  logic [3:0] write_mask_second;
  logic [17:0] lane_update_re [2];
  logic [17:0] lane_update_im [2];
  slot_t read_slot;
  slot_t write_slot;

  assign read_slot = slot_age[READ_AGE];
  assign write_slot = slot_age[WRITE_AGE];

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_addr = '0;
    bank_wdata = '0;
    read_mask_first = '0;
    read_mask_second = '0;
    write_mask_first = '0;
    write_mask_second = '0;

    // Reads of pi = P u
    if (product_read.valid) begin
      read_mask_first[product_read.first_bank] = 1'b1;
      read_mask_second[product_read.second_bank] = 1'b1;
      bank_addr[product_read.first_bank] = {band, product_offset[0]};
      bank_addr[product_read.second_bank] = {band, product_offset[1]};
    end

    // Write pass reads
    if (read_slot.valid) begin
      read_mask_first[read_access.first_bank] = 1'b1;
      bank_addr[read_access.first_bank] = {band, read_access.first_offset};
      if (read_slot.second) begin
        read_mask_second[read_access.second_bank] = 1'b1;
        bank_addr[read_access.second_bank] = {band, read_access.second_offset};
      end
    end

    // Register port read
    if (phase[PHASE_MAT_READ] && mat_read_wait == 2'd0) begin
      read_mask_first[entry_bank(mat_pending_row, mat_pending_col)] = 1'b1;
      bank_addr[entry_bank(mat_pending_row, mat_pending_col)] =
        entry_address(mat_pending_band, mat_pending_row, mat_pending_col);
    end

    // Write pass writes
    if (write_slot.valid) begin
      write_mask_first[write_access.first_bank] = 1'b1;
      bank_addr[write_access.first_bank] = {band, write_access.first_offset};
      bank_wdata[write_access.first_bank] = {lane_update_im[0], lane_update_re[0]};
      if (write_slot.second) begin
        write_mask_second[write_access.second_bank] = 1'b1;
        bank_addr[write_access.second_bank] = {band, write_access.second_offset};
        bank_wdata[write_access.second_bank] = {lane_update_im[1], lane_update_re[1]};
      end
    end

    bank_enable = read_mask_first | read_mask_second | write_mask_first | write_mask_second;
    bank_write = write_mask_first | write_mask_second;

    // Initial matrix, with 2^16 in every diagonal position
    if (init_active) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_addr[bank] = init_address;
        if (init_row < 6'(TERMS)
            && {init_quad, 2'(2'(bank) - init_row[1:0])} == 5'(init_row)) begin
          bank_wdata[bank] = 36'h0_0001_0000;
        end
      end
    end
  end

  p_store u_p_store (
    .clk,
    .rst,
    .test_enable,
    .enable(bank_enable),
    .write(bank_write),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank_rdata)
  );

  // One access per bank and cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_mask_first & read_mask_second) == '0)
        else $error("two reads of one P bank in a cycle");
      assert (((read_mask_first | read_mask_second) & (write_mask_first | write_mask_second)) == '0)
        else $error("read and write of one P bank in a cycle");
      assert ((write_mask_first & write_mask_second) == '0)
        else $error("two writes of one P bank in a cycle");
      assert (!init_active || (read_mask_first | read_mask_second | write_mask_first
                               | write_mask_second) == '0)
        else $error("P access during initialization");
    end
  end

  // Register port read data
  logic [1:0] mat_bank;

  assign mat_bank = entry_bank(mat_pending_row, mat_pending_col);

  always_ff @(posedge clk) begin
    if (rst) begin
      mat_rdata <= '0;
      mat_exp <= '0;
    end else if (phase[PHASE_MAT_READ] && mat_read_wait == 2'(READ_LATENCY)) begin
      mat_rdata <= bank_rdata[mat_bank];
      mat_exp <= exponent[mat_pending_band];
    end
  end

  // Size of the mantissas seen by pi = P u
  logic mantissa_large;
  logic mantissa_medium;
  logic diagonal_nonpositive;
  product_read_t product_data;
  word_t entry_first;
  word_t entry_second;

  assign product_data = product_age[READ_LATENCY - 1];
  assign entry_first = bank_rdata[product_data.first_bank];
  assign entry_second = bank_rdata[product_data.second_bank];

  function automatic logic above(input logic signed [17:0] value, input int limit);
    return (int'(value) > limit) || (int'(value) < -limit);
  endfunction

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      mantissa_large <= 1'b0;
      mantissa_medium <= 1'b0;
      diagonal_nonpositive <= 1'b0;
    end else if (start) begin
      mantissa_large <= 1'b0;
      mantissa_medium <= 1'b0;
      diagonal_nonpositive <= 1'b0;
    end else if (product_data.valid) begin
      if ((product_data.column == product_data.row && entry_first.re <= 0)
          || (product_data.column == product_data.row + 5'd1 && entry_second.re <= 0)) begin
        diagonal_nonpositive <= 1'b1;
      end
      if (above(entry_first.re, 122879) || above(entry_first.im, 122879)
          || above(entry_second.re, 122879) || above(entry_second.im, 122879)) begin
        mantissa_large <= 1'b1;
      end
      if (above(entry_first.re, 32767) || above(entry_first.im, 32767)
          || above(entry_second.re, 32767) || above(entry_second.im, 32767)) begin
        mantissa_medium <= 1'b1;
      end
    end
  end

  // Write-back shift and reload at the ceiling, decided before the write pass.
  // A matrix is also reloaded when it is indefinite (G < 0 or a diagonal mantissa
  // of 0 or less), and then e is taken as 0 so the coefficients stay as they are.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      exponent_shift <= '0;
      ceiling <= 1'b0;
    end else if (phase[PHASE_SUMS] && sums_count == 5'd0) begin
      if (mantissa_large) begin
        exponent_shift <= 2'sd1;
        ceiling <= (band_exponent + 6'sd1 > 6'(E_MAX));
      end else if (!mantissa_medium && band_exponent > 6'(E_MIN)) begin
        exponent_shift <= -2'sd1;
        ceiling <= 1'b0;
      end else begin
        exponent_shift <= 2'sd0;
        ceiling <= 1'b0;
      end
    end
  end

  // Vectors of the iteration
  wide_t [1:0][VECTOR_ENTRIES-1:0] product_vector;
  wide_t [1:0][VECTOR_ENTRIES-1:0] gain_vector;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic [23:0] normalized;
  logic [17:0] seed;
  logic signed [20:0] half_step;
  logic [23:0] reciprocal;
  logic [5:0] shift_weight;
  logic double_error;
  logic [5:0] shift_matrix;

  // MAC requests
  typedef struct packed {
    logic valid;
    logic signed [24:0] a_re;
    logic signed [24:0] a_im;
    logic signed [23:0] b_re;
    logic signed [23:0] b_im;
    logic conj_a;
    logic conj_b;
    logic accumulate;
    logic last;
    operation_t operation;
    logic [4:0] index;
  } mac_request_t;

  mac_request_t mac_request [2];
  term_t product_term;
  word_t lane_weight [2];
  wide_t lane_product [2];
  wide_t lane_gain [2];
  term_t lane_term [2];
  wide_t row_gain;
  wide_t column_product [2];

  // Registered indexes are clamped again where they are read, so that synthesis
  // knows every read to stay inside its vector
  assign product_term = basis_vector[(LANES == 2) && product_data.column_lane]
                                    [lane_entry(product_data.column_entry)];
  assign row_gain = gain_vector[term_lane(slot_issue.row)][lane_entry(term_index(slot_issue.row))];
  assign column_product[0] = product_vector[term_lane(slot_issue.column)][lane_entry(term_index(slot_issue.column))];
  assign column_product[1] = product_vector[term_lane(slot_issue.column + 5'd1)]
                                            [lane_entry(term_index(slot_issue.column + 5'd1))];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_operands
    if (lane < LANES) begin : gen_present
      assign lane_term[lane] = basis_vector[lane][lane_entry(lane_select[SELECT_TERM])];
      assign lane_product[lane] = product_vector[lane][lane_entry(lane_select[SELECT_PRODUCT])];
      assign lane_gain[lane] = gain_vector[lane][lane_entry(lane_select[SELECT_GAIN])];
    end else begin : gen_absent
      assign lane_term[lane] = '0;
      assign lane_product[lane] = '0;
      assign lane_gain[lane] = '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      mac_request[lane] = '0;
      mac_request[lane].operation = OP_PRODUCT;
    end

    // pi = P u, lower triangle entries conjugated
    if (product_data.valid) begin
      mac_request[0].valid = 1'b1;
      mac_request[0].a_re = 25'(entry_first.re);
      mac_request[0].a_im = 25'(entry_first.im);
      mac_request[0].conj_a = product_data.column < product_data.row;
      mac_request[1].valid = 1'b1;
      mac_request[1].a_re = 25'(entry_second.re);
      mac_request[1].a_im = 25'(entry_second.im);
      mac_request[1].conj_a = product_data.column < product_data.row + 5'd1;
      for (int lane = 0; lane < 2; lane++) begin
        mac_request[lane].b_re = 24'(product_term.re);
        mac_request[lane].b_im = 24'(product_term.im);
        mac_request[lane].accumulate = product_data.column != 5'd0;
        mac_request[lane].last = product_data.column == 5'(TERMS - 1);
        mac_request[lane].operation = OP_PRODUCT;
        mac_request[lane].index = product_data.row + 5'(lane);
      end
    end

    // G = re(u^H pm), then the sum of w u
    if (phase[PHASE_SUMS] && sums_count < 5'd10) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mac_request[lane].valid = 1'b1;
        mac_request[lane].a_re = 25'(lane_term[lane].re);
        mac_request[lane].a_im = 25'(lane_term[lane].im);
        mac_request[lane].b_re = lane_product[lane].re;
        mac_request[lane].b_im = lane_product[lane].im;
        mac_request[lane].conj_a = 1'b1;
        mac_request[lane].accumulate = sums_count != 5'd0;
        mac_request[lane].last = sums_count == 5'd9;
        mac_request[lane].operation = OP_GAMMA;
      end
    end
    if (phase[PHASE_SUMS] && sums_count >= 5'd10 && sums_count < 5'd20 && weights_complete) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mac_request[lane].valid = 1'b1;
        mac_request[lane].a_re = 25'(lane_term[lane].re);
        mac_request[lane].a_im = 25'(lane_term[lane].im);
        mac_request[lane].b_re = 24'(lane_weight[lane].re);
        mac_request[lane].b_im = 24'(lane_weight[lane].im);
        mac_request[lane].accumulate = sums_count != 5'd10;
        mac_request[lane].last = sums_count == 5'd19;
        mac_request[lane].operation = OP_ERROR;
      end
    end

    // Newton step on the seed
    if (phase[PHASE_NEWTON] && newton_step == 3'd1) begin
      mac_request[0].valid = 1'b1;
      mac_request[0].a_re = $signed({1'b0, normalized});
      mac_request[0].b_re = $signed({6'd0, seed});
      mac_request[0].last = 1'b1;
      mac_request[0].operation = OP_NEWTON1;
    end
    if (phase[PHASE_NEWTON] && newton_step == 3'd3) begin
      mac_request[0].valid = 1'b1;
      mac_request[0].a_re = 25'(half_step);
      mac_request[0].b_re = $signed({6'd0, seed});
      mac_request[0].last = 1'b1;
      mac_request[0].operation = OP_NEWTON2;
    end

    // km = RND(pm R, 18, 24)
    if (phase[PHASE_GAIN] && lane_count != 4'(LANE_TERMS)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mac_request[lane].valid = 1'b1;
        mac_request[lane].a_re = 25'(lane_product[lane].re);
        mac_request[lane].a_im = 25'(lane_product[lane].im);
        mac_request[lane].b_re = $signed(reciprocal);
        mac_request[lane].last = 1'b1;
        mac_request[lane].operation = OP_GAIN;
        mac_request[lane].index = 5'(lane_count);
      end
    end

    // conj(km) e for the coefficient update
    if (phase[PHASE_WEIGHTS]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mac_request[lane].valid = 1'b1;
        mac_request[lane].a_re = 25'(lane_gain[lane].re);
        mac_request[lane].a_im = 25'(lane_gain[lane].im);
        mac_request[lane].b_re = double_error ? (24'(error_re) <<< 1) : 24'(error_re);
        mac_request[lane].b_im = double_error ? (24'(error_im) <<< 1) : 24'(error_im);
        mac_request[lane].conj_a = 1'b1;
        mac_request[lane].last = 1'b1;
        mac_request[lane].operation = OP_WEIGHT;
        mac_request[lane].index = 5'(lane_count);
      end
    end

    // km_i conj(pm_j) of the write pass
    if (slot_issue.valid) begin
      for (int lane = 0; lane < 2; lane++) begin
        mac_request[lane].a_re = 25'(row_gain.re);
        mac_request[lane].a_im = 25'(row_gain.im);
        mac_request[lane].b_re = column_product[lane].re;
        mac_request[lane].b_im = column_product[lane].im;
        mac_request[lane].conj_b = 1'b1;
        mac_request[lane].last = 1'b1;
        mac_request[lane].operation = OP_MATRIX;
      end
      mac_request[0].valid = 1'b1;
      mac_request[1].valid = slot_issue.second;
    end
  end

  // MAC units and rounding
  logic [1:0] mac_valid;
  logic signed [49:0] mac_re [2];
  logic signed [49:0] mac_im [2];
  logic [7:0] mac_tag [2];
  logic [1:0] round_in_valid;
  logic [5:0] round_shift [2];
  logic [1:0] round_enable;
  logic [1:0] round_width [2];
  logic [1:0] round_valid;
  logic signed [23:0] round_re [2];
  logic signed [23:0] round_im [2];
  logic [7:0] round_tag [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_mac
    rls_complex_mac #(.TAG_WIDTH(8)) u_mac (
      .clk(engine_clk),
      .rst,
      .in_valid(mac_request[lane].valid),
      .a_re(mac_request[lane].a_re),
      .a_im(mac_request[lane].a_im),
      .b_re(mac_request[lane].b_re),
      .b_im(mac_request[lane].b_im),
      .conj_a(mac_request[lane].conj_a),
      .conj_b(mac_request[lane].conj_b),
      .accumulate(mac_request[lane].accumulate),
      .last(mac_request[lane].last),
      .in_tag({mac_request[lane].operation, mac_request[lane].index}),
      .out_valid(mac_valid[lane]),
      .out_re(mac_re[lane]),
      .out_im(mac_im[lane]),
      .out_tag(mac_tag[lane])
    );

    always_comb begin
      round_in_valid[lane] = mac_valid[lane];
      round_shift[lane] = 6'd15;
      round_enable[lane] = 1'b1;
      round_width[lane] = 2'd3;
      case (operation_t'(mac_tag[lane][7:5]))
        OP_GAMMA: round_in_valid[lane] = 1'b0;
        OP_ERROR: round_in_valid[lane] = 1'b0;
        OP_NEWTON1: begin
          round_shift[lane] = 6'd23;
          round_enable[lane] = 1'b0;
        end
        OP_NEWTON2: round_shift[lane] = 6'd18;
        OP_GAIN: round_shift[lane] = 6'd18;
        // dw saturates to 19 bits and t to 20 bits. Past those limits the saturated
        // coefficient and the saturated new entry come out the same as with the exact values.
        OP_WEIGHT: begin
          round_shift[lane] = shift_weight;
          round_width[lane] = 2'd1;
        end
        OP_MATRIX: begin
          round_shift[lane] = shift_matrix;
          round_width[lane] = 2'd2;
        end
        default: ;
      endcase
    end

    rls_round #(.TAG_WIDTH(8)) u_round (
      .clk(engine_clk),
      .rst,
      .in_valid(round_in_valid[lane]),
      .x_re(mac_re[lane]),
      .x_im(mac_im[lane]),
      .shift(round_shift[lane]),
      .round_enable(round_enable[lane]),
      .width_select(round_width[lane]),
      .in_tag(mac_tag[lane]),
      .out_valid(round_valid[lane]),
      .y_re(round_re[lane]),
      .y_im(round_im[lane]),
      .out_tag(round_tag[lane])
    );
  end

  operation_t mac_operation;
  operation_t round_operation [2];
  logic signed [49:0] other_re;
  logic signed [49:0] other_im;

  // Sums over both lanes take lane 1 only when it exists
  assign other_re = (LANES == 2) ? mac_re[1] : '0;
  assign other_im = (LANES == 2) ? mac_im[1] : '0;

  assign mac_operation = operation_t'(mac_tag[0][7:5]);
  assign round_operation[0] = operation_t'(round_tag[0][7:5]);
  assign round_operation[1] = operation_t'(round_tag[1][7:5]);

  // G and V = ((2^n - 1) << (31 - E - n)) + G
  logic gamma_sum_valid;
  logic signed [50:0] gamma_sum;
  logic [47:0] lambda_term;
  logic [47:0] value;

  int lambda_high;
  int lambda_low;

  assign lambda_high = 31 - int'(band_exponent);
  assign lambda_low = 31 - int'(band_exponent) - int'(lambda_n);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      lambda_term <= '0;
    end else if (phase[PHASE_FETCH]) begin
      lambda_term <= (48'd1 << lambda_high) - (48'd1 << lambda_low);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      gamma_sum_valid <= 1'b0;
      gamma_sum <= '0;
      value_valid <= 1'b0;
      indefinite <= 1'b0;
      value <= '0;
    end else begin
      gamma_sum_valid <= mac_valid[0] && mac_operation == OP_GAMMA;
      if (mac_valid[0] && mac_operation == OP_GAMMA) begin
        gamma_sum <= 51'(mac_re[0]) + 51'(other_re);
      end
      if (start) begin
        value_valid <= 1'b0;
        indefinite <= 1'b0;
      end else if (gamma_sum_valid) begin
        value_valid <= 1'b1;
        indefinite <= diagonal_nonpositive || gamma_sum < 0;
        if (gamma_sum < 0) begin
          value <= lambda_term;
        end else begin
          value <= lambda_term + 48'(gamma_sum);
        end
      end
    end
  end

  // e = RND((d << 16) - sum of w u, 16, 18)
  logic error_sum_valid;
  logic signed [50:0] error_sum_re;
  logic signed [50:0] error_sum_im;

  function automatic logic signed [17:0] saturate_18(input logic signed [50:0] x);
    if (x > 51'sd131071) begin
      return 18'sd131071;
    end
    if (x < -51'sd131072) begin
      return -18'sd131072;
    end
    return 18'(x);
  endfunction


  always_ff @(posedge engine_clk) begin
    if (rst) begin
      error_sum_valid <= 1'b0;
      error_sum_re <= '0;
      error_sum_im <= '0;
      error_valid <= 1'b0;
      error_re <= '0;
      error_im <= '0;
    end else begin
      error_sum_valid <= mac_valid[0] && mac_operation == OP_ERROR;
      if (mac_valid[0] && mac_operation == OP_ERROR) begin
        error_sum_re <= (51'(desired_re) <<< 16) + 51'sd32768 - 51'(mac_re[0]) - 51'(other_re);
        error_sum_im <= (51'(desired_im) <<< 16) + 51'sd32768 - 51'(mac_im[0]) - 51'(other_im);
      end
      if (start) begin
        error_valid <= 1'b0;
      end else if (error_sum_valid) begin
        error_valid <= 1'b1;
        if (indefinite) begin
          error_re <= '0;
          error_im <= '0;
        end else begin
          error_re <= saturate_18(error_sum_re >>> 16);
          error_im <= saturate_18(error_sum_im >>> 16);
        end
      end
    end
  end

  // Leading one of V, six steps of 32, 16, 8, 4, 2 and 1 bits
  logic [47:0] norm_value;
  logic [5:0] leading_zeros;
  logic [5:0] leading_one;

  assign leading_one = 6'd47 - leading_zeros;
  assign normalized = norm_value[47:24];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      norm_value <= '0;
      leading_zeros <= '0;
    end else if (phase[PHASE_NORMALIZE]) begin
      case (normalize_count)
        3'd0: begin
          norm_value <= value;
          leading_zeros <= '0;
        end
        3'd1: begin
          if (norm_value[47:16] == '0) begin
            norm_value <= norm_value << 32;
            leading_zeros <= leading_zeros + 6'd32;
          end
        end
        3'd2: begin
          if (norm_value[47:32] == '0) begin
            norm_value <= norm_value << 16;
            leading_zeros <= leading_zeros + 6'd16;
          end
        end
        3'd3: begin
          if (norm_value[47:40] == '0) begin
            norm_value <= norm_value << 8;
            leading_zeros <= leading_zeros + 6'd8;
          end
        end
        3'd4: begin
          if (norm_value[47:44] == '0) begin
            norm_value <= norm_value << 4;
            leading_zeros <= leading_zeros + 6'd4;
          end
        end
        3'd5: begin
          if (norm_value[47:46] == '0) begin
            norm_value <= norm_value << 2;
            leading_zeros <= leading_zeros + 6'd2;
          end
        end
        default: begin
          if (!norm_value[47]) begin
            norm_value <= norm_value << 1;
            leading_zeros <= leading_zeros + 6'd1;
          end
        end
      endcase
    end
  end

  // Seed, shifts of the gain and the Newton step
  logic [17:0] seed_lookup;

  rls_seed_table u_seed_table (
    .index(normalized[22:16]),
    .seed(seed_lookup)
  );

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      seed <= '0;
      shift_weight <= '0;
      double_error <= 1'b0;
      shift_matrix <= '0;
      half_valid <= 1'b0;
      half_step <= '0;
      reciprocal_valid <= 1'b0;
      reciprocal <= '0;
    end else begin
      if (phase[PHASE_NEWTON] && newton_step == 3'd0) begin
        seed <= seed_lookup;
        // dw = D << 1 at L = 15 comes from doubling e, with no shift after the product
        double_error <= leading_one == 6'd15;
        shift_weight <= (leading_one == 6'd15) ? 6'd0 : leading_one - 6'd16;
        shift_matrix <= leading_one - 6'd15;
      end
      if (start) begin
        half_valid <= 1'b0;
        reciprocal_valid <= 1'b0;
      end else begin
        if (round_valid[0] && round_operation[0] == OP_NEWTON1) begin
          half_valid <= 1'b1;
          half_step <= 21'sd524288 - 21'(round_re[0]);
        end
        if (round_valid[0] && round_operation[0] == OP_NEWTON2) begin
          reciprocal_valid <= 1'b1;
          reciprocal <= round_re[0];
        end
      end
    end
  end

  // pm and km vectors
  logic product_result;
  logic gain_result;

  assign product_result = round_valid[0] && round_operation[0] == OP_PRODUCT;
  assign gain_result = round_valid[0] && round_operation[0] == OP_GAIN;
  assign vector_load = product_result || gain_result;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      product_landed <= '0;
      gain_landed <= '0;
    end else if (start) begin
      product_landed <= '0;
      gain_landed <= '0;
    end else begin
      if (product_result) begin
        product_landed <= product_landed + 5'd2;
      end
      if (gain_result) begin
        gain_landed <= gain_landed + 5'(LANES);
      end
    end
  end

  always_ff @(posedge vector_clk) begin
    if (rst) begin
      product_vector <= '0;
      gain_vector <= '0;
    end else begin
      if (product_result) begin
        product_vector[term_lane(round_tag[0][4:0])][term_index(round_tag[0][4:0])] <=
          '{im: round_im[0], re: round_re[0]};
        product_vector[term_lane(round_tag[1][4:0])][term_index(round_tag[1][4:0])] <=
          '{im: round_im[1], re: round_re[1]};
      end
      if (gain_result) begin
        for (int lane = 0; lane < LANES; lane++) begin
          gain_vector[lane][lane_entry(round_tag[lane][3:0])] <= '{im: round_im[lane], re: round_re[lane]};
        end
      end
    end
  end

  // New coefficients into the shadow set. The update reads the old coefficient
  // by its result's tag, with a read of its own, so that its path does not pass
  // the select of the sums' reads. The two never fall in the same cycle.
  word_t prior_weight [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_weight_read
    if (lane < LANES) begin : gen_present
      assign lane_weight[lane] = weights[lane][lane_entry(lane_select[SELECT_WEIGHT])];
      assign prior_weight[lane] = weights[lane][lane_entry(round_tag[0][3:0])];
    end else begin : gen_absent
      assign lane_weight[lane] = '0;
      assign prior_weight[lane] = '0;
    end
  end

  function automatic logic signed [17:0] add_saturate(input logic signed [17:0] weight,
                                                      input logic signed [23:0] delta);
    logic signed [19:0] sum;
    sum = 20'(weight) + 20'(delta);
    if (sum > 20'sd131071) begin
      return 18'sd131071;
    end
    if (sum < -20'sd131072) begin
      return -18'sd131072;
    end
    return 18'(sum);
  endfunction

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      eng_coef_write <= '0;
      eng_coef_addr <= '0;
      eng_coef_wdata <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        eng_coef_write[lane] <= round_valid[lane] && round_operation[lane] == OP_WEIGHT;
        if (round_valid[lane] && round_operation[lane] == OP_WEIGHT) begin
          eng_coef_addr[lane] <= {~active_set[band], band, round_tag[lane][3:0]};
          eng_coef_wdata[lane] <= {add_saturate(prior_weight[lane].im, round_im[lane]),
                                   add_saturate(prior_weight[lane].re, round_re[lane])};
        end
      end
    end
  end

  // New entries of the write pass, from t = SAT(RNDW(km_i conj(pm_j), L - 15), 20)
  slot_t update_slot;
  logic [1:0] update_valid;
  logic [1:0] update_out_valid;

  assign update_slot = slot_age[UPDATE_AGE];
  assign update_valid = {update_slot.valid && update_slot.second, update_slot.valid};

  // The first entry of a pair is in bank 0 or 2 and the second in bank 1 or 3,
  // so one bit picks the pair. It is decoded one age ahead, with a copy for
  // each part of each lane.
  logic [1:0][1:0] update_upper;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      update_upper <= '0;
    end else begin
      update_upper <= {4{entry_bank(slot_age[UPDATE_AGE - 1].row, slot_age[UPDATE_AGE - 1].column) >= 2'd2}};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_update
    word_t entry;

    assign entry.re = bank_rdata[{update_upper[lane][0], 1'(lane)}][17:0];
    assign entry.im = bank_rdata[{update_upper[lane][1], 1'(lane)}][35:18];

    rls_matrix_update u_update (
      .clk(engine_clk),
      .rst,
      .in_valid(update_valid[lane]),
      .m_re(entry.re),
      .m_im(entry.im),
      .t_re(round_re[lane][19:0]),
      .t_im(round_im[lane][19:0]),
      .diagonal(lane == 0 && update_slot.row == update_slot.column),
      .inverse_lambda(scale),
      .shift_select(2'(exponent_shift + 2'sd1)),
      .out_valid(update_out_valid[lane]),
      .y_re(lane_update_re[lane]),
      .y_im(lane_update_im[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst && update_valid[lane]) begin
        assert (round_valid[lane] && round_operation[lane] == OP_MATRIX)
          else $error("write pass product out of step with the matrix read");
      end
      if (!rst && write_slot.valid && (lane == 0 || write_slot.second)) begin
        assert (update_out_valid[lane])
          else $error("write pass entry out of step with the schedule");
      end
    end
  end

  // Iteration length, from the start edge to the last memory write
  logic [15:0] iteration_cycle;
  logic [15:0] last_write_cycle;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      iteration_cycle <= '0;
      last_write_cycle <= '0;
      update_max <= '0;
    end else begin
      if (start) begin
        iteration_cycle <= 16'd2;
        last_write_cycle <= '0;
      end else if (iteration_busy && iteration_cycle != 16'hffff) begin
        iteration_cycle <= iteration_cycle + 16'd1;
      end
      if (iteration_busy && (write_slot.valid || phase[PHASE_RELOAD])) begin
        last_write_cycle <= iteration_cycle + 16'd1;
      end else if (iteration_busy && eng_coef_write != '0) begin
        last_write_cycle <= iteration_cycle;
      end
      if (phase[PHASE_DRAIN] && drain_count == 5'(DRAIN_CYCLES) && last_write_cycle > update_max) begin
        update_max <= last_write_cycle;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start_request && engine_job && start_iteration < engine_tag.count && !phase[PHASE_IDLE]))
        else $error("iteration start while the engine is busy");
      assert (!eng_swap || !iteration_busy)
        else $error("coefficient swap before the iteration finished");
      assert (eng_coef_write == '0 || iteration_cycle > 16'd54)
        else $error("shadow coefficient write while the lanes may still read that set");
      assert (!(product_data.valid && product_data.column >= basis_landed))
        else $error("basis term used before it was formed");
      assert (!(phase[PHASE_NEWTON] && newton_step == 3'd0 && leading_one < 6'd15))
        else $error("leading one of V below bit 15");
    end
  end

  // Registered decodes against what they stand for, once the matrices are loaded
  // (before the first reset no register holds a legal value)
  always_ff @(posedge clk) begin
    if (!rst && eng_init_done) begin
      assert ($onehot(phase))
        else $error("sequencer phase not one-hot");
      assert (product_read == product_position(phase[PHASE_PRODUCT] && pair_count != 5'(TERMS / 2),
                                               pair_count, column_count)
              && product_offset[0] == entry_offset(product_read.row, product_read.column)
              && product_offset[1] == entry_offset(product_read.row + 5'd1, product_read.column))
        else $error("product read out of step with its counters");
      assert (lane_select == select_copies(phase[PHASE_SUMS] ? sum_term(sums_count) : lane_count))
        else $error("lane select out of step with its counters");
      assert (read_access == slot_access(read_slot) && write_access == slot_access(write_slot))
        else $error("write pass access out of step with its slot");
      assert (update_upper == {4{entry_bank(update_slot.row, update_slot.column) >= 2'd2}})
        else $error("write pass entry select out of step with its slot");
      assert (!(phase[PHASE_SUMS] && ((round_valid[0] && round_operation[0] == OP_WEIGHT)
                                      || (round_valid[1] && round_operation[1] == OP_WEIGHT))))
        else $error("coefficient update during the sums");
    end
  end

endmodule
