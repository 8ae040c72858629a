// RLS update engine of both spur bands.
// In each capture window with a job it runs up to five iterations on the bank
// that capture is not writing. One complex MAC unit, one rounding unit and one
// matrix update unit do all of an iteration's arithmetic in turn: the envelopes
// and basis terms of the captured sample, pi = P u, gamma, the Newton step, the
// gain, the new coefficients for the shadow set and the write pass of P through
// the generated bank schedule. After reset the engine loads both initial
// matrices, and between iterations it serves matrix reads and PINIT.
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
  output logic signed [5:0] mat_exp,
  input  mbist_command_t [3:0] test_command,
  output mbist_report_t [3:0] test_report
);

  localparam int TERMS = 10 * LANES;
  localparam int LANE_TERMS = 10;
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

  // Basis rebuild: six envelope steps, five first kernel products, eight
  // kernel terms and the segment terms, with one result per term, envelope and
  // first product
  localparam int ENVELOPE_STEPS = 6;
  localparam int FIRST_PRODUCTS = 5;
  localparam int KERNEL_TERMS = 8;
  localparam int REBUILD_STEPS = ENVELOPE_STEPS + FIRST_PRODUCTS + TERMS;
  localparam int REBUILD_RESULTS = ENVELOPE_STEPS / 2 + FIRST_PRODUCTS + TERMS;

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
  typedef enum logic [3:0] {
    OP_PRODUCT = 4'd0,
    OP_GAMMA = 4'd1,
    OP_ERROR = 4'd2,
    OP_NEWTON1 = 4'd3,
    OP_NEWTON2 = 4'd4,
    OP_GAIN = 4'd5,
    OP_WEIGHT = 4'd6,
    OP_MATRIX = 4'd7,
    OP_ENVELOPE = 4'd8,
    OP_FIRST = 4'd9,
    OP_BASIS = 4'd10
  } operation_t;

  // Rounding widths of the rounding unit
  localparam logic [2:0] ROUND_18 = 3'd0;
  localparam logic [2:0] ROUND_19 = 3'd1;
  localparam logic [2:0] ROUND_20 = 3'd2;
  localparam logic [2:0] ROUND_16 = 3'd3;
  localparam logic [2:0] ROUND_24 = 3'd4;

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
    PHASE_REBUILD,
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

  // Reads of the vectors stay inside them for every index
  function automatic logic [4:0] term_entry(input logic [4:0] index);
    return (index < 5'(TERMS)) ? index : 5'd0;
  endfunction

  // Coefficient lane and address of a term
  function automatic logic term_lane(input logic [4:0] term);
    return (LANES == 2) && (term >= 5'(LANE_TERMS));
  endfunction

  function automatic logic [3:0] lane_address(input logic [4:0] term);
    return term_lane(term) ? 4'(term - 5'(LANE_TERMS)) : term[3:0];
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
  logic [4:0] rebuild_step;
  logic [4:0] rebuild_landed;
  logic [4:0] row_count;
  logic [4:0] column_count;
  logic [5:0] sums_count;
  logic [2:0] normalize_count;
  logic [2:0] newton_step;
  logic [4:0] term_count;
  logic [7:0] slot_count;
  logic [4:0] drain_count;
  logic [4:0] row_next;
  logic [4:0] column_next;

  // Term of the vectors read in SUMS, GAIN and WEIGHTS, registered with the
  // counters and copied once for each vector that it selects
  localparam int SELECT_TERM = 0;
  localparam int SELECT_PRODUCT = 1;
  localparam int SELECT_GAIN = 2;
  localparam int SELECT_WEIGHT = 3;
  localparam int SELECTS = 4;

  logic [SELECTS-1:0][4:0] term_select;

  function automatic logic [SELECTS-1:0][4:0] select_copies(input logic [4:0] index);
    return {SELECTS{term_entry(index)}};
  endfunction

  // Term of sums step s, where steps below TERMS form G and the rest the sum of w u
  function automatic logic [4:0] sum_term(input logic [5:0] step);
    return (step < 6'(TERMS)) ? step[4:0] : 5'(step - 6'(TERMS));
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
  logic taps_ready;
  logic rebuild_issue;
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
  logic [TERMS-1:0] weight_valid;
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
      rebuild_step <= '0;
      row_count <= '0;
      column_count <= '0;
      sums_count <= '0;
      normalize_count <= '0;
      newton_step <= '0;
      term_count <= '0;
      term_select <= select_copies('0);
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
      row_count <= row_next;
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
        if (taps_ready) begin
          rebuild_step <= '0;
          phase[PHASE_FETCH] <= 1'b0;
          phase[PHASE_REBUILD] <= 1'b1;
        end
      end

      if (phase[PHASE_REBUILD]) begin
        if (rebuild_issue) begin
          rebuild_step <= rebuild_step + 5'd1;
        end
        if (rebuild_landed == 5'(REBUILD_RESULTS)) begin
          phase[PHASE_REBUILD] <= 1'b0;
          phase[PHASE_PRODUCT] <= 1'b1;
        end
      end

      if (phase[PHASE_PRODUCT]) begin
        if (row_count == 5'(TERMS) && product_landed == 5'(TERMS)) begin
          sums_count <= '0;
          term_select <= select_copies('0);
          phase[PHASE_PRODUCT] <= 1'b0;
          phase[PHASE_SUMS] <= 1'b1;
        end
      end

      if (phase[PHASE_SUMS]) begin
        if (sums_count < 6'(TERMS) || (sums_count < 6'(2 * TERMS) && weights_complete)) begin
          sums_count <= sums_count + 6'd1;
          term_select <= select_copies(sum_term(sums_count + 6'd1));
        end
        if (sums_count == 6'(2 * TERMS) && value_valid) begin
          normalize_count <= '0;
          term_select <= select_copies('0);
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
              term_count <= '0;
              term_select <= select_copies('0);
              phase[PHASE_NEWTON] <= 1'b0;
              phase[PHASE_GAIN] <= 1'b1;
            end
          end
          default: newton_step <= newton_step + 3'd1;
        endcase
      end

      if (phase[PHASE_GAIN]) begin
        if (term_count != 5'(TERMS)) begin
          term_count <= term_count + 5'd1;
          term_select <= select_copies(term_count + 5'd1);
        end else if (gain_landed == 5'(TERMS) && error_valid) begin
          term_count <= '0;
          term_select <= select_copies('0);
          phase[PHASE_GAIN] <= 1'b0;
          phase[PHASE_WEIGHTS] <= 1'b1;
        end
      end

      if (phase[PHASE_WEIGHTS]) begin
        term_count <= term_count + 5'd1;
        term_select <= select_copies(term_count + 5'd1);
        if (term_count == 5'(TERMS - 1)) begin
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

  // Taps and d = c - r
  logic capture_arrival;
  logic [2:0] arrival_slot;
  logic signed [3:0][15:0] tap_x0_i;
  logic signed [3:0][15:0] tap_x0_q;
  logic signed [3:0][15:0] tap_x1_i;
  logic signed [3:0][15:0] tap_x1_q;
  logic signed [15:0] correction_re;
  logic signed [15:0] correction_im;
  logic signed [16:0] desired_re;
  logic signed [16:0] desired_im;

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

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      taps_ready <= 1'b0;
    end else if (start) begin
      taps_ready <= 1'b0;
    end else if (capture_arrival && arrival_slot == 3'd3) begin
      taps_ready <= 1'b1;
    end
  end

  // Basis rebuild operations.
  // Band 0 takes A = x1 and B = x0. Each step is decoded a cycle ahead from the
  // taps and envelopes, which are settled by then, while the first products and
  // kernel terms that a later step multiplies are read as it issues. A step
  // waits until the results that it needs have landed, counted in issue order.
  typedef struct packed {
    logic valid;
    operation_t operation;
    logic [4:0] index;
    logic [4:0] need;
    logic conj_a;
    logic conj_b;
    logic accumulate;
    logic last;
    logic [1:0] a_source;
    logic [4:0] a_select;
    term_t a;
    logic signed [18:0] b_re;
    logic signed [15:0] b_im;
  } rebuild_op_t;

  localparam logic [1:0] SOURCE_OPERAND = 2'd0;
  localparam logic [1:0] SOURCE_FIRST = 2'd1;
  localparam logic [1:0] SOURCE_TERM = 2'd2;

  term_t [3:0] a_tap;
  term_t [3:0] b_tap;
  logic [2:0][17:0] envelope;
  logic [17:0] threshold [4];

  assign threshold[0] = engine_tag.theta1;
  assign threshold[1] = engine_tag.theta2;
  assign threshold[2] = engine_tag.theta3;
  assign threshold[3] = engine_tag.theta4;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      a_tap[t] = band ? '{im: tap_x0_q[t], re: tap_x0_i[t]} : '{im: tap_x1_q[t], re: tap_x1_i[t]};
      b_tap[t] = band ? '{im: tap_x1_q[t], re: tap_x1_i[t]} : '{im: tap_x0_q[t], re: tap_x0_i[t]};
    end
  end

  // Kernel terms as (first product, tap of B)
  function automatic logic [2:0] kernel_first(input int kernel);
    case (kernel)
      0: return 3'd0;
      1: return 3'd1;
      2: return 3'd2;
      3: return 3'd3;
      4: return 3'd0;
      5: return 3'd1;
      default: return 3'd4;
    endcase
  endfunction

  function automatic logic [1:0] kernel_tap(input int kernel);
    case (kernel)
      0: return 2'd0;
      1: return 2'd1;
      2: return 2'd2;
      3: return 2'd3;
      4: return 2'd1;
      5: return 2'd0;
      6: return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  logic [4:0] rebuild_step_next;
  rebuild_op_t rebuild_decoded;
  rebuild_op_t rebuild_op;

  assign rebuild_step_next = phase[PHASE_FETCH] ? 5'd0 :
                             rebuild_issue ? rebuild_step + 5'd1 : rebuild_step;

  always_comb begin
    int step;
    int kernel;
    int segment;
    logic [17:0] level;
    logic [17:0] theta;

    step = int'(rebuild_step_next);
    rebuild_decoded = '0;
    rebuild_decoded.operation = OP_BASIS;
    rebuild_decoded.last = 1'b1;
    level = '0;
    theta = '0;
    if (step < ENVELOPE_STEPS) begin
      // |x0|^2 + |x1|^2 of tap step/2, as conj(x) x summed over both carriers
      rebuild_decoded.valid = 1'b1;
      rebuild_decoded.operation = OP_ENVELOPE;
      rebuild_decoded.index = 5'(step / 2);
      rebuild_decoded.conj_a = 1'b1;
      rebuild_decoded.accumulate = step[0];
      rebuild_decoded.last = step[0];
      if (step[0]) begin
        rebuild_decoded.a = '{im: tap_x1_q[step / 2], re: tap_x1_i[step / 2]};
      end else begin
        rebuild_decoded.a = '{im: tap_x0_q[step / 2], re: tap_x0_i[step / 2]};
      end
      rebuild_decoded.b_re = 19'(rebuild_decoded.a.re);
      rebuild_decoded.b_im = rebuild_decoded.a.im;
    end else if (step < ENVELOPE_STEPS + FIRST_PRODUCTS) begin
      // A[a] A[b] for (a, b) of (0, 0) to (3, 3), then (0, 1)
      rebuild_decoded.valid = 1'b1;
      rebuild_decoded.operation = OP_FIRST;
      rebuild_decoded.index = 5'(step - ENVELOPE_STEPS);
      if (step - ENVELOPE_STEPS < 4) begin
        rebuild_decoded.a = a_tap[step - ENVELOPE_STEPS];
        rebuild_decoded.b_re = 19'(a_tap[step - ENVELOPE_STEPS].re);
        rebuild_decoded.b_im = a_tap[step - ENVELOPE_STEPS].im;
      end else begin
        rebuild_decoded.a = a_tap[0];
        rebuild_decoded.b_re = 19'(a_tap[1].re);
        rebuild_decoded.b_im = a_tap[1].im;
      end
    end else if (step < ENVELOPE_STEPS + FIRST_PRODUCTS + KERNEL_TERMS) begin
      // p conj(B[c]) once p has landed
      kernel = step - ENVELOPE_STEPS - FIRST_PRODUCTS;
      rebuild_decoded.valid = 1'b1;
      rebuild_decoded.index = 5'(kernel);
      rebuild_decoded.need = 5'(ENVELOPE_STEPS / 2 + 1) + 5'(kernel_first(kernel));
      rebuild_decoded.conj_b = 1'b1;
      rebuild_decoded.a_source = SOURCE_FIRST;
      rebuild_decoded.a_select = 5'(kernel_first(kernel));
      rebuild_decoded.b_re = 19'(b_tap[kernel_tap(kernel)].re);
      rebuild_decoded.b_im = b_tap[kernel_tap(kernel)].im;
    end else if (step < REBUILD_STEPS) begin
      // Segment of threshold k on tap t scales kernel term t once it has landed
      segment = step - ENVELOPE_STEPS - FIRST_PRODUCTS - KERNEL_TERMS;
      level = envelope[segment / 4];
      theta = threshold[segment % 4];
      rebuild_decoded.valid = 1'b1;
      rebuild_decoded.index = 5'(KERNEL_TERMS + segment);
      rebuild_decoded.need = 5'(ENVELOPE_STEPS / 2 + FIRST_PRODUCTS + 1 + segment / 4);
      rebuild_decoded.a_source = SOURCE_TERM;
      rebuild_decoded.a_select = 5'(segment / 4);
      rebuild_decoded.b_re = (level > theta) ? $signed({1'b0, level - theta}) : 19'sd0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      rebuild_op <= '0;
    end else begin
      rebuild_op <= rebuild_decoded;
    end
  end

  assign rebuild_issue = phase[PHASE_REBUILD] && rebuild_op.valid
                         && rebuild_landed >= rebuild_op.need;

  // Basis vector u. The first kernel products are held in the first entries
  // of pm, which pi = P u writes only after every kernel term has landed.
  term_t [TERMS-1:0] basis_vector;

  // Active coefficients of the band, taken from the lanes' reads.
  // Samples accepted before the swap at the start edge still read the old set
  // for up to 53 cycles, so a word is taken only from the new active set. The
  // shadow writes must come after those reads, which an assertion checks.
  word_t [TERMS-1:0] weights;

  logic [LANES-1:0] weight_capture;
  logic [LANES-1:0][4:0] snoop_term;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      snoop_term[lane] = 5'(lane * LANE_TERMS) + 5'(snoop_addr[lane][3:0]);
      weight_capture[lane] = iteration_busy && snoop_valid[lane]
                             && snoop_addr[lane][5] == active_set[band]
                             && snoop_addr[lane][4] == band
                             && snoop_addr[lane][3:0] < 4'(LANE_TERMS)
                             && !weight_valid[term_entry(snoop_term[lane])];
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
          weight_valid[term_entry(snoop_term[lane])] <= 1'b1;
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
          weights[term_entry(snoop_term[lane])] <= snoop_data[lane];
        end
      end
    end
  end

  // Matrix reads of pi = P u, one entry of row i per cycle.
  // The MAC sums one row, so an off-diagonal entry is read twice. The read is
  // registered from the counters' next values with its bank and address
  // decoded, because the bank ports leave no time for decoding after the
  // counters.
  typedef struct packed {
    logic valid;
    logic [4:0] row;
    logic [4:0] column;
    logic [1:0] bank;
  } product_read_t;

  function automatic product_read_t product_position(input logic valid, input logic [4:0] row,
                                                     input logic [4:0] column);
    product_read_t position;
    position.valid = valid;
    position.row = row;
    position.column = column;
    position.bank = entry_bank(row, column);
    return position;
  endfunction

  logic product_next;
  product_read_t product_read;
  logic [6:0] product_offset;
  product_read_t product_age [READ_LATENCY];

  always_comb begin
    row_next = row_count;
    column_next = column_count;
    product_next = 1'b0;
    if (phase[PHASE_REBUILD] && rebuild_landed == 5'(REBUILD_RESULTS)) begin
      row_next = '0;
      column_next = '0;
      product_next = 1'b1;
    end else if (phase[PHASE_PRODUCT] && row_count != 5'(TERMS)) begin
      if (column_count == 5'(TERMS - 1)) begin
        row_next = row_count + 5'd1;
        column_next = '0;
      end else begin
        column_next = column_count + 5'd1;
      end
      product_next = row_next != 5'(TERMS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_read <= product_position(1'b0, '0, '0);
      product_offset <= '0;
    end else begin
      product_read <= product_position(product_next, row_next, column_next);
      product_offset <= entry_offset(row_next, column_next);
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
    logic [1:0] bank;
    logic [6:0] offset;
  } access_t;

  function automatic access_t slot_access(input slot_t slot);
    access_t access;
    access.bank = entry_bank(slot.row, slot.column);
    access.offset = entry_offset(slot.row, slot.column);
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
  logic [3:0] read_mask_product;
  logic [3:0] read_mask_pass;
  logic [3:0] read_mask_port;
  logic [3:0] write_mask;
  logic [17:0] update_re;
  logic [17:0] update_im;
  slot_t read_slot;
  slot_t write_slot;

  assign read_slot = slot_age[READ_AGE];
  assign write_slot = slot_age[WRITE_AGE];

  always_comb begin
    bank_enable = '0;
    bank_write = '0;
    bank_addr = '0;
    bank_wdata = '0;
    read_mask_product = '0;
    read_mask_pass = '0;
    read_mask_port = '0;
    write_mask = '0;

    // Reads of pi = P u
    if (product_read.valid) begin
      read_mask_product[product_read.bank] = 1'b1;
      bank_addr[product_read.bank] = {band, product_offset};
    end

    // Write pass reads
    if (read_slot.valid) begin
      read_mask_pass[read_access.bank] = 1'b1;
      bank_addr[read_access.bank] = {band, read_access.offset};
    end

    // Register port read
    if (phase[PHASE_MAT_READ] && mat_read_wait == 2'd0) begin
      read_mask_port[entry_bank(mat_pending_row, mat_pending_col)] = 1'b1;
      bank_addr[entry_bank(mat_pending_row, mat_pending_col)] =
        entry_address(mat_pending_band, mat_pending_row, mat_pending_col);
    end

    // Write pass writes
    if (write_slot.valid) begin
      write_mask[write_access.bank] = 1'b1;
      bank_addr[write_access.bank] = {band, write_access.offset};
      bank_wdata[write_access.bank] = {update_im, update_re};
    end

    bank_enable = read_mask_product | read_mask_pass | read_mask_port | write_mask;
    bank_write = write_mask;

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
    .rdata(bank_rdata),
    .test_command,
    .test_report
  );

  // One access per bank and cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_mask_product & read_mask_pass) == '0 && (read_mask_product & read_mask_port) == '0
              && (read_mask_pass & read_mask_port) == '0)
        else $error("two reads of one P bank in a cycle");
      assert (((read_mask_product | read_mask_pass | read_mask_port) & write_mask) == '0)
        else $error("read and write of one P bank in a cycle");
      assert (!init_active || (read_mask_product | read_mask_pass | read_mask_port | write_mask) == '0)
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
  word_t entry_read;

  assign product_data = product_age[READ_LATENCY - 1];
  assign entry_read = bank_rdata[product_data.bank];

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
      if (product_data.column == product_data.row && entry_read.re <= 0) begin
        diagonal_nonpositive <= 1'b1;
      end
      if (above(entry_read.re, 122879) || above(entry_read.im, 122879)) begin
        mantissa_large <= 1'b1;
      end
      if (above(entry_read.re, 32767) || above(entry_read.im, 32767)) begin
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
    end else if (phase[PHASE_SUMS] && sums_count == 6'd0) begin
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
  wide_t [TERMS-1:0] product_vector;
  wide_t [TERMS-1:0] gain_vector;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic [23:0] normalized;
  logic [17:0] seed;
  logic signed [20:0] half_step;
  logic [23:0] reciprocal;
  logic [5:0] shift_weight;
  logic double_error;
  logic [5:0] shift_matrix;

  // MAC request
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

  mac_request_t mac_request;
  term_t rebuild_a;
  term_t basis_read;
  wide_t product_read_data;
  wide_t gain_read;
  word_t weight_read;
  logic [4:0] basis_index;
  logic [4:0] product_index;
  logic [4:0] gain_index;
  logic [4:0] weight_index;

  // Each vector has one read, whose index the phase selects. Registered indexes
  // are clamped again where they are read, so that synthesis knows every read
  // to stay inside its vector.
  assign basis_index = phase[PHASE_REBUILD] ? rebuild_op.a_select :
                       phase[PHASE_PRODUCT] ? product_data.column : term_select[SELECT_TERM];
  assign product_index = phase[PHASE_REBUILD] ? rebuild_op.a_select :
                         slot_issue.valid ? slot_issue.column : term_select[SELECT_PRODUCT];
  assign gain_index = slot_issue.valid ? slot_issue.row : term_select[SELECT_GAIN];
  assign weight_index = phase[PHASE_SUMS] ? term_select[SELECT_WEIGHT] : round_index;

  assign basis_read = basis_vector[term_entry(basis_index)];
  assign product_read_data = product_vector[term_entry(product_index)];
  assign gain_read = gain_vector[term_entry(gain_index)];
  assign weight_read = weights[term_entry(weight_index)];

  always_comb begin
    case (rebuild_op.a_source)
      SOURCE_FIRST: rebuild_a = '{im: product_read_data.im[15:0], re: product_read_data.re[15:0]};
      SOURCE_TERM: rebuild_a = basis_read;
      default: rebuild_a = rebuild_op.a;
    endcase
  end

  always_comb begin
    mac_request = '0;
    mac_request.operation = OP_PRODUCT;

    // Envelopes and basis terms
    if (rebuild_issue) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(rebuild_a.re);
      mac_request.a_im = 25'(rebuild_a.im);
      mac_request.b_re = 24'(rebuild_op.b_re);
      mac_request.b_im = 24'(rebuild_op.b_im);
      mac_request.conj_a = rebuild_op.conj_a;
      mac_request.conj_b = rebuild_op.conj_b;
      mac_request.accumulate = rebuild_op.accumulate;
      mac_request.last = rebuild_op.last;
      mac_request.operation = rebuild_op.operation;
      mac_request.index = rebuild_op.index;
    end

    // pi = P u, lower triangle entries conjugated
    if (product_data.valid) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(entry_read.re);
      mac_request.a_im = 25'(entry_read.im);
      mac_request.b_re = 24'(basis_read.re);
      mac_request.b_im = 24'(basis_read.im);
      mac_request.conj_a = product_data.column < product_data.row;
      mac_request.accumulate = product_data.column != 5'd0;
      mac_request.last = product_data.column == 5'(TERMS - 1);
      mac_request.operation = OP_PRODUCT;
      mac_request.index = product_data.row;
    end

    // G = re(u^H pm), then the sum of w u
    if (phase[PHASE_SUMS] && sums_count < 6'(TERMS)) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(basis_read.re);
      mac_request.a_im = 25'(basis_read.im);
      mac_request.b_re = product_read_data.re;
      mac_request.b_im = product_read_data.im;
      mac_request.conj_a = 1'b1;
      mac_request.accumulate = sums_count != 6'd0;
      mac_request.last = sums_count == 6'(TERMS - 1);
      mac_request.operation = OP_GAMMA;
    end
    if (phase[PHASE_SUMS] && sums_count >= 6'(TERMS) && sums_count < 6'(2 * TERMS)
        && weights_complete) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(basis_read.re);
      mac_request.a_im = 25'(basis_read.im);
      mac_request.b_re = 24'(weight_read.re);
      mac_request.b_im = 24'(weight_read.im);
      mac_request.accumulate = sums_count != 6'(TERMS);
      mac_request.last = sums_count == 6'(2 * TERMS - 1);
      mac_request.operation = OP_ERROR;
    end

    // Newton step on the seed
    if (phase[PHASE_NEWTON] && newton_step == 3'd1) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = $signed({1'b0, normalized});
      mac_request.b_re = $signed({6'd0, seed});
      mac_request.last = 1'b1;
      mac_request.operation = OP_NEWTON1;
    end
    if (phase[PHASE_NEWTON] && newton_step == 3'd3) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(half_step);
      mac_request.b_re = $signed({6'd0, seed});
      mac_request.last = 1'b1;
      mac_request.operation = OP_NEWTON2;
    end

    // km = RND(pm R, 18, 24)
    if (phase[PHASE_GAIN] && term_count != 5'(TERMS)) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(product_read_data.re);
      mac_request.a_im = 25'(product_read_data.im);
      mac_request.b_re = $signed(reciprocal);
      mac_request.last = 1'b1;
      mac_request.operation = OP_GAIN;
      mac_request.index = term_count;
    end

    // conj(km) e for the coefficient update
    if (phase[PHASE_WEIGHTS]) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(gain_read.re);
      mac_request.a_im = 25'(gain_read.im);
      mac_request.b_re = double_error ? (24'(error_re) <<< 1) : 24'(error_re);
      mac_request.b_im = double_error ? (24'(error_im) <<< 1) : 24'(error_im);
      mac_request.conj_a = 1'b1;
      mac_request.last = 1'b1;
      mac_request.operation = OP_WEIGHT;
      mac_request.index = term_count;
    end

    // km_i conj(pm_j) of the write pass
    if (slot_issue.valid) begin
      mac_request.valid = 1'b1;
      mac_request.a_re = 25'(gain_read.re);
      mac_request.a_im = 25'(gain_read.im);
      mac_request.b_re = product_read_data.re;
      mac_request.b_im = product_read_data.im;
      mac_request.conj_b = 1'b1;
      mac_request.last = 1'b1;
      mac_request.operation = OP_MATRIX;
    end
  end

  // MAC unit and rounding
  localparam int TAG_WIDTH = 9;

  logic mac_valid;
  logic signed [49:0] mac_re;
  logic signed [49:0] mac_im;
  logic [TAG_WIDTH-1:0] mac_tag;
  logic round_in_valid;
  logic [5:0] round_shift;
  logic round_enable;
  logic [2:0] round_width;
  logic round_valid;
  logic signed [23:0] round_re;
  logic signed [23:0] round_im;
  logic [TAG_WIDTH-1:0] round_tag;
  operation_t mac_operation;
  operation_t round_operation;
  logic [4:0] round_index;

  rls_complex_mac #(.TAG_WIDTH(TAG_WIDTH)) u_mac (
    .clk(engine_clk),
    .rst,
    .in_valid(mac_request.valid),
    .a_re(mac_request.a_re),
    .a_im(mac_request.a_im),
    .b_re(mac_request.b_re),
    .b_im(mac_request.b_im),
    .conj_a(mac_request.conj_a),
    .conj_b(mac_request.conj_b),
    .accumulate(mac_request.accumulate),
    .last(mac_request.last),
    .in_tag({mac_request.operation, mac_request.index}),
    .out_valid(mac_valid),
    .out_re(mac_re),
    .out_im(mac_im),
    .out_tag(mac_tag)
  );

  assign mac_operation = operation_t'(mac_tag[8:5]);

  always_comb begin
    round_in_valid = mac_valid;
    round_shift = 6'd15;
    round_enable = 1'b1;
    round_width = ROUND_24;
    case (mac_operation)
      OP_GAMMA: round_in_valid = 1'b0;
      OP_ERROR: round_in_valid = 1'b0;
      OP_FIRST: round_width = ROUND_16;
      OP_BASIS: round_width = ROUND_16;
      OP_NEWTON1: begin
        round_shift = 6'd23;
        round_enable = 1'b0;
      end
      OP_NEWTON2: round_shift = 6'd18;
      OP_GAIN: round_shift = 6'd18;
      // dw saturates to 19 bits and t to 20 bits. Past those limits the saturated
      // coefficient and the saturated new entry come out the same as with the exact values.
      OP_WEIGHT: begin
        round_shift = shift_weight;
        round_width = ROUND_19;
      end
      OP_MATRIX: begin
        round_shift = shift_matrix;
        round_width = ROUND_20;
      end
      default: ;
    endcase
  end

  rls_round #(.TAG_WIDTH(TAG_WIDTH)) u_round (
    .clk(engine_clk),
    .rst,
    .in_valid(round_in_valid),
    .x_re(mac_re),
    .x_im(mac_im),
    .shift(round_shift),
    .round_enable,
    .width_select(round_width),
    .in_tag(mac_tag),
    .out_valid(round_valid),
    .y_re(round_re),
    .y_im(round_im),
    .out_tag(round_tag)
  );

  assign round_operation = operation_t'(round_tag[8:5]);
  assign round_index = round_tag[4:0];

  // G and V = ((2^n - 1) << (31 - E - n)) + G
  logic gamma_sum_valid;
  logic signed [49:0] gamma_sum;
  logic [47:0] lambda_term;
  logic [47:0] norm_value;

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
    end else begin
      gamma_sum_valid <= mac_valid && mac_operation == OP_GAMMA;
      if (mac_valid && mac_operation == OP_GAMMA) begin
        gamma_sum <= mac_re;
      end
      if (start) begin
        value_valid <= 1'b0;
        indefinite <= 1'b0;
      end else if (gamma_sum_valid) begin
        value_valid <= 1'b1;
        indefinite <= diagonal_nonpositive || gamma_sum < 0;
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
      error_sum_valid <= mac_valid && mac_operation == OP_ERROR;
      if (mac_valid && mac_operation == OP_ERROR) begin
        error_sum_re <= (51'(desired_re) <<< 16) + 51'sd32768 - 51'(mac_re);
        error_sum_im <= (51'(desired_im) <<< 16) + 51'sd32768 - 51'(mac_im);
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

  // Leading one of V, six steps of 32, 16, 8, 4, 2 and 1 bits. V is formed
  // in the shift register itself, before the first step.
  logic [5:0] leading_zeros;
  logic [5:0] leading_one;

  assign leading_one = 6'd47 - leading_zeros;
  assign normalized = norm_value[47:24];

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      norm_value <= '0;
      leading_zeros <= '0;
    end else if (gamma_sum_valid) begin
      norm_value <= (gamma_sum < 0) ? lambda_term : lambda_term + 48'(gamma_sum);
    end else if (phase[PHASE_NORMALIZE]) begin
      case (normalize_count)
        3'd0: begin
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
        if (round_valid && round_operation == OP_NEWTON1) begin
          half_valid <= 1'b1;
          half_step <= 21'sd524288 - 21'(round_re);
        end
        if (round_valid && round_operation == OP_NEWTON2) begin
          reciprocal_valid <= 1'b1;
          reciprocal <= round_re;
        end
      end
    end
  end

  // Rebuild results: envelopes, first products and basis terms
  logic rebuild_result;
  logic first_result;
  logic envelope_result;
  logic term_result;

  assign envelope_result = round_valid && round_operation == OP_ENVELOPE;
  assign first_result = round_valid && round_operation == OP_FIRST;
  assign term_result = round_valid && round_operation == OP_BASIS;
  assign rebuild_result = envelope_result || first_result || term_result;
  assign basis_load = rebuild_result;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      rebuild_landed <= '0;
    end else if (start) begin
      rebuild_landed <= '0;
    end else if (rebuild_result) begin
      rebuild_landed <= rebuild_landed + 5'd1;
    end
  end

  always_ff @(posedge basis_clk) begin
    if (rst) begin
      envelope <= '0;
      basis_vector <= '0;
    end else begin
      if (envelope_result) begin
        envelope[(round_index < 5'd3) ? round_index[1:0] : 2'd0] <= round_re[17:0];
      end
      if (term_result) begin
        basis_vector[term_entry(round_index)] <= '{im: round_im[15:0], re: round_re[15:0]};
      end
    end
  end

  // pm and km vectors
  logic product_result;
  logic gain_result;

  assign product_result = round_valid && round_operation == OP_PRODUCT;
  assign gain_result = round_valid && round_operation == OP_GAIN;
  assign vector_load = product_result || gain_result || first_result;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      product_landed <= '0;
      gain_landed <= '0;
    end else if (start) begin
      product_landed <= '0;
      gain_landed <= '0;
    end else begin
      if (product_result) begin
        product_landed <= product_landed + 5'd1;
      end
      if (gain_result) begin
        gain_landed <= gain_landed + 5'd1;
      end
    end
  end

  always_ff @(posedge vector_clk) begin
    if (rst) begin
      product_vector <= '0;
      gain_vector <= '0;
    end else begin
      if (product_result || first_result) begin
        product_vector[term_entry(round_index)] <= '{im: round_im, re: round_re};
      end
      if (gain_result) begin
        gain_vector[term_entry(round_index)] <= '{im: round_im, re: round_re};
      end
    end
  end

  // New coefficients into the shadow set. The update reads the old coefficient
  // by its result's tag, with a read of its own, so that its path does not pass
  // the select of the sums' reads. The two never fall in the same cycle.
  word_t prior_weight;

  assign prior_weight = weight_read;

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
        eng_coef_write[lane] <= round_valid && round_operation == OP_WEIGHT
                                && term_lane(round_index) == 1'(lane);
        if (round_valid && round_operation == OP_WEIGHT && term_lane(round_index) == 1'(lane)) begin
          eng_coef_addr[lane] <= {~active_set[band], band, lane_address(round_index)};
          eng_coef_wdata[lane] <= {add_saturate(prior_weight.im, round_im),
                                   add_saturate(prior_weight.re, round_re)};
        end
      end
    end
  end

  // New entries of the write pass, from t = SAT(RNDW(km_i conj(pm_j), L - 15), 20)
  slot_t update_slot;
  logic update_out_valid;
  logic [1:0] update_bank;
  word_t update_entry;

  assign update_slot = slot_age[UPDATE_AGE];

  // The bank of the entry is decoded one age ahead, with a copy for each part
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      update_bank <= '0;
    end else begin
      update_bank <= entry_bank(slot_age[UPDATE_AGE - 1].row, slot_age[UPDATE_AGE - 1].column);
    end
  end

  assign update_entry.re = bank_rdata[update_bank][17:0];
  assign update_entry.im = bank_rdata[update_bank][35:18];

  rls_matrix_update u_update (
    .clk(engine_clk),
    .rst,
    .in_valid(update_slot.valid),
    .m_re(update_entry.re),
    .m_im(update_entry.im),
    .t_re(round_re[19:0]),
    .t_im(round_im[19:0]),
    .diagonal(update_slot.row == update_slot.column),
    .inverse_lambda(scale),
    .shift_select(2'(exponent_shift + 2'sd1)),
    .out_valid(update_out_valid),
    .y_re(update_re),
    .y_im(update_im)
  );

  always_ff @(posedge clk) begin
    if (!rst && update_slot.valid) begin
      assert (round_valid && round_operation == OP_MATRIX)
        else $error("write pass product out of step with the matrix read");
    end
    if (!rst && write_slot.valid) begin
      assert (update_out_valid)
        else $error("write pass entry out of step with the schedule");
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
      // The count stops at 65,535, which a long stop of the carrier traffic in
      // mid-iteration can reach, and must not wrap to 0 at the last write
      if (iteration_busy && (write_slot.valid || phase[PHASE_RELOAD])) begin
        last_write_cycle <= (iteration_cycle == 16'hffff) ? iteration_cycle : iteration_cycle + 16'd1;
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
      assert (!(product_data.valid && rebuild_landed != 5'(REBUILD_RESULTS)))
        else $error("basis term used before it was formed");
      assert (!(rebuild_issue && rebuild_op.a_source == SOURCE_TERM
                && rebuild_landed <= 5'(ENVELOPE_STEPS / 2 + FIRST_PRODUCTS) + rebuild_op.a_select))
        else $error("segment term issued before its kernel term landed");
      assert (!(phase[PHASE_NEWTON] && newton_step == 3'd0 && leading_one < 6'd15))
        else $error("leading one of V below bit 15");
      assert (!(mac_request.valid && (rebuild_issue + product_data.valid + slot_issue.valid
                                      + phase[PHASE_SUMS] + phase[PHASE_NEWTON] + phase[PHASE_GAIN]
                                      + phase[PHASE_WEIGHTS]) > 2'd1))
        else $error("two MAC requests in one cycle");
    end
  end

  // Registered decodes against what they stand for, once the matrices are loaded
  // (before the first reset no register holds a legal value)
  always_ff @(posedge clk) begin
    if (!rst && eng_init_done) begin
      assert ($onehot(phase))
        else $error("sequencer phase not one-hot");
      assert (product_read == product_position(phase[PHASE_PRODUCT] && row_count != 5'(TERMS),
                                               row_count, column_count)
              && product_offset == entry_offset(product_read.row, product_read.column))
        else $error("product read out of step with its counters");
      assert (term_select == select_copies(phase[PHASE_SUMS] ? sum_term(sums_count) : term_count))
        else $error("term select out of step with its counters");
      assert (read_access == slot_access(read_slot) && write_access == slot_access(write_slot))
        else $error("write pass access out of step with its slot");
      assert (update_bank == entry_bank(update_slot.row, update_slot.column))
        else $error("write pass entry select out of step with its slot");
      assert (!(phase[PHASE_SUMS] && round_valid && round_operation == OP_WEIGHT))
        else $error("coefficient update during the sums");
    end
  end

endmodule
