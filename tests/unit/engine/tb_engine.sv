// Unit testbench of the update engine against the model's expected results
module tb_engine;
  import dpd_pkg::*;

  parameter int LANES = 2;

  localparam int TERMS = 10 * LANES;
  localparam int ROW_WORDS = (TERMS + 3) / 4;
  localparam int TRIANGLE = TERMS * (TERMS + 1) / 2;
  localparam int ACCEPT_TO_OUTPUT = 64;
  localparam int STOP_CYCLES = 66000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Engine ports
  logic out_edge;
  logic [7:0] out_index;
  logic engine_job = 1'b0;
  settings_t engine_tag = SETTINGS_RESET;
  logic eng_cap_read;
  logic [7:0] eng_cap_entry;
  logic [127:0] cap_rdata;
  logic [LANES-1:0] snoop_valid;
  logic [LANES-1:0][5:0] snoop_addr;
  logic [LANES-1:0][35:0] snoop_data;
  logic [1:0] active_set = 2'b00;
  logic [LANES-1:0] eng_coef_write;
  logic [LANES-1:0][5:0] eng_coef_addr;
  logic [LANES-1:0][35:0] eng_coef_wdata;
  logic eng_swap;
  logic eng_swap_band;
  logic eng_init_done;
  logic eng_adapting;
  logic [1:0] preload_pulse;
  logic [15:0] update_max;
  logic mat_req = 1'b0;
  logic mat_op = 1'b0;
  logic mat_band = 1'b0;
  logic [4:0] mat_row = '0;
  logic [4:0] mat_col = '0;
  logic mat_done;
  logic mat_err;
  logic [35:0] mat_rdata;
  logic signed [5:0] mat_exp;

  rls_update_engine #(.LANES(LANES)) dut (
    .clk,
    .rst,
    .test_enable(1'b0),
    .out_edge,
    .out_index,
    .engine_job,
    .engine_tag,
    .eng_cap_read,
    .eng_cap_entry,
    .cap_rdata,
    .snoop_valid,
    .snoop_addr,
    .snoop_data,
    .active_set,
    .eng_coef_write,
    .eng_coef_addr,
    .eng_coef_wdata,
    .eng_swap,
    .eng_swap_band,
    .eng_init_done,
    .eng_adapting,
    .preload_pulse,
    .update_max,
    .mat_req,
    .mat_op,
    .mat_band,
    .mat_row,
    .mat_col,
    .mat_done,
    .mat_err,
    .mat_rdata,
    .mat_exp,
    .test_command('0),
    .test_report()
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("MISMATCH %s", what);
      end
    end
  endtask

  // Sample stream: acceptance every 20 cycles from traffic_start, with at most one stop
  longint cycle = 0;
  longint traffic_start = -1;
  longint stop_at = -1;
  logic [1:0] accepted_set [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stream time as it was a given number of cycles ago, negative before the
  // stream starts and while it is stopped. Samples are accepted at the
  // multiples of 20.
  function automatic longint stream_time(input longint back);
    longint since;
    since = cycle - traffic_start - back;
    if (traffic_start < 0) begin
      return -1;
    end
    if (stop_at >= 0 && since >= stop_at) begin
      if (since < stop_at + STOP_CYCLES) begin
        return -1;
      end
      since -= STOP_CYCLES;
    end
    return since;
  endfunction

  always_comb begin
    longint since;
    out_edge = 1'b0;
    out_index = '0;
    since = stream_time(ACCEPT_TO_OUTPUT);
    if (since >= 0 && since % 20 == 0) begin
      out_edge = 1'b1;
      out_index = 8'((since / 20) % 256);
    end
  end

  always @(posedge clk) begin
    longint since;
    since = stream_time(0);
    if (since >= 0 && since % 20 == 0) begin
      accepted_set[(since / 20) % 8] <= active_set;
    end
  end

  // Lane coefficient reads, upper band terms then lower band terms of each sample
  logic [35:0] coef [LANES][64];

  always_comb begin
    longint upper;
    longint lower;
    logic [1:0] sample_set;
    for (int lane = 0; lane < LANES; lane++) begin
      snoop_valid[lane] = 1'b0;
      snoop_addr[lane] = '0;
      snoop_data[lane] = '0;
    end
    if (traffic_start >= 0) begin
      upper = stream_time(36);
      lower = stream_time(46);
      for (int lane = 0; lane < LANES; lane++) begin
        if (upper >= 0 && upper % 20 < 10) begin
          sample_set = accepted_set[(upper / 20) % 8];
          snoop_valid[lane] = 1'b1;
          snoop_addr[lane] = {sample_set[0], 1'b0, 4'(upper % 20)};
        end else if (lower >= 0 && lower % 20 < 10) begin
          sample_set = accepted_set[(lower / 20) % 8];
          snoop_valid[lane] = 1'b1;
          snoop_addr[lane] = {sample_set[1], 1'b1, 4'(lower % 20)};
        end
        snoop_data[lane] = coef[lane][snoop_addr[lane]];
      end
    end
  end

  // Longest run without a lane read
  longint snoop_idle = 0;
  longint snoop_idle_max = 0;

  always @(posedge clk) begin
    if (snoop_valid != '0) begin
      snoop_idle <= 0;
    end else begin
      snoop_idle <= snoop_idle + 1;
      if (snoop_idle + 1 > snoop_idle_max) begin
        snoop_idle_max <= snoop_idle + 1;
      end
    end
  end

  // No output may be unknown once reset has been applied
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (cycle >= 3 && $isunknown({eng_cap_read, eng_cap_entry, eng_coef_write, eng_coef_addr,
                                  eng_coef_wdata, eng_swap, eng_swap_band, eng_init_done,
                                  eng_adapting, preload_pulse, update_max, mat_done, mat_err,
                                  mat_rdata, mat_exp})) begin
      unknown_cycles++;
    end
  end

  // Capture bank read port, data two cycles after the read
  logic [127:0] bank [256];
  logic [127:0] bank_next [256];
  logic [127:0] cap_stage;

  always @(posedge clk) begin
    if (eng_cap_read) begin
      cap_stage <= bank[eng_cap_entry];
    end
    cap_rdata <= cap_stage;
  end

  // Expected state of the current window
  int window_band;
  int window_count;
  int window_stop = -1;
  int iterations_done;
  int expected_exponent [5];
  int expected_reload [5];
  int expected_weight_re [5][20];
  int expected_weight_im [5][20];
  int expected_m_re [5][210];
  int expected_m_im [5][210];
  int current_m_re [2][210];
  int current_m_im [2][210];
  int current_exponent [2];
  bit weight_written [LANES][10];
  bit preload_seen [2];
  int iteration_cycles_max [2] = '{0, 0};

  function automatic int triangle_index(input int row, input int column);
    return row * TERMS - (row * (row - 1)) / 2 + (column - row);
  endfunction

  function automatic int entry_bank(input int row, input int column);
    return (row + column) % 4;
  endfunction

  function automatic int entry_address(input int band, input int row, input int column);
    return 128 * band + ((row * 4 * ROW_WORDS + column) >> 2);
  endfunction

  function automatic logic [63:0] p_word(input int bank_number, input int address);
    case (bank_number)
      0: return dut.u_p_store.u_p_bank0.u_macro.mem[address];
      1: return dut.u_p_store.u_p_bank1.u_macro.mem[address];
      2: return dut.u_p_store.u_p_bank2.u_macro.mem[address];
      default: return dut.u_p_store.u_p_bank3.u_macro.mem[address];
    endcase
  endfunction

  task automatic p_store_word(input int bank_number, input int address, input logic [63:0] word);
    case (bank_number)
      0: dut.u_p_store.u_p_bank0.u_macro.mem[address] = word;
      1: dut.u_p_store.u_p_bank1.u_macro.mem[address] = word;
      2: dut.u_p_store.u_p_bank2.u_macro.mem[address] = word;
      default: dut.u_p_store.u_p_bank3.u_macro.mem[address] = word;
    endcase
  endtask

  function automatic int part(input logic [17:0] value);
    return int'($signed(value));
  endfunction

  // Matrix of a band against the expected mantissas
  task automatic check_matrix(input int band, input string where);
    logic [63:0] word;
    int index;
    for (int row = 0; row < TERMS; row++) begin
      for (int column = row; column < TERMS; column++) begin
        index = triangle_index(row, column);
        word = p_word(entry_bank(row, column), entry_address(band, row, column));
        check(part(word[17:0]) == current_m_re[band][index]
              && part(word[35:18]) == current_m_im[band][index],
              $sformatf("%s band %0d P[%0d][%0d] = (%0d, %0d), expected (%0d, %0d)", where, band,
                        row, column, part(word[17:0]), part(word[35:18]),
                        current_m_re[band][index], current_m_im[band][index]));
      end
    end
    check(int'(dut.exponent[band]) == current_exponent[band],
          $sformatf("%s band %0d E = %0d, expected %0d", where, band, dut.exponent[band],
                    current_exponent[band]));
  endtask

  // Coefficient writes, swaps and reloads
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (eng_coef_write[lane]) begin
        check(eng_coef_addr[lane][4] == 1'(window_band)
              && eng_coef_addr[lane][5] != active_set[eng_coef_addr[lane][4]]
              && eng_coef_addr[lane][3:0] < 4'd10,
              $sformatf("coefficient write to address %0d of lane %0d outside the shadow set",
                        eng_coef_addr[lane], lane));
        coef[lane][eng_coef_addr[lane]] <= eng_coef_wdata[lane];
        weight_written[lane][eng_coef_addr[lane][3:0]] = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (preload_pulse[b]) begin
        preload_seen[b] = 1'b1;
        check(eng_swap && eng_swap_band == 1'(b), "reload flag away from the swap edge");
      end
    end
    if (eng_swap) begin
      check_iteration();
      active_set[eng_swap_band] <= ~active_set[eng_swap_band];
    end
  end

  task automatic check_iteration();
    int k;
    logic [35:0] word;
    string where;
    k = iterations_done;
    where = $sformatf("window band %0d iteration %0d:", window_band, k);
    check(k < window_count, $sformatf("%s swap without an iteration", where));
    check(out_edge && out_index == 8'(50 * (k + 1)),
          $sformatf("%s swap at output index %0d", where, out_index));
    check(eng_swap_band == 1'(window_band), $sformatf("%s swap of the wrong band", where));
    if (k >= window_count) begin
      return;
    end
    for (int term = 0; term < TERMS; term++) begin
      word = coef[term / 10][{~active_set[window_band], 1'(window_band), 4'(term % 10)}];
      check(weight_written[term / 10][term % 10]
            && part(word[17:0]) == expected_weight_re[k][term]
            && part(word[35:18]) == expected_weight_im[k][term],
            $sformatf("%s w[%0d] = (%0d, %0d), expected (%0d, %0d)", where, term,
                      part(word[17:0]), part(word[35:18]), expected_weight_re[k][term],
                      expected_weight_im[k][term]));
    end
    check(preload_seen[window_band] == 1'(expected_reload[k]),
          $sformatf("%s reload %0d, expected %0d", where, preload_seen[window_band],
                    expected_reload[k]));
    for (int index = 0; index < TRIANGLE; index++) begin
      current_m_re[window_band][index] = expected_m_re[k][index];
      current_m_im[window_band][index] = expected_m_im[k][index];
    end
    current_exponent[window_band] = expected_exponent[k];
    check_matrix(window_band, where);
    if (k != window_stop && int'(dut.last_write_cycle) > iteration_cycles_max[expected_reload[k]]) begin
      iteration_cycles_max[expected_reload[k]] = int'(dut.last_write_cycle);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int term = 0; term < 10; term++) begin
        weight_written[lane][term] = 1'b0;
      end
    end
    preload_seen[0] = 1'b0;
    preload_seen[1] = 1'b0;
    iterations_done++;
  endtask

  // Matrix access through the register port
  task automatic matrix_access(input bit op, input int band, input int row, input int column,
                               output bit err, output logic [35:0] data,
                               output logic signed [5:0] exponent);
    @(negedge clk);
    mat_req = 1'b1;
    mat_op = op;
    mat_band = 1'(band);
    mat_row = 5'(row);
    mat_col = 5'(column);
    @(negedge clk);
    mat_req = 1'b0;
    while (!mat_done) begin
      @(negedge clk);
    end
    err = mat_err;
    data = mat_rdata;
    exponent = mat_exp;
  endtask

  // Stimulus
  int file;
  int code;
  string keyword;
  int lanes_in_file;
  int window_total;
  int job;
  int band;
  int lambda_n;
  int delay;
  int first;
  int stride;
  int count;
  int theta [4];
  int has_preset;
  int stop;
  int preset_exponent;
  int value_re;
  int value_im;
  int reload_flag;
  int indefinite_flag;
  int leading;
  int init_cycles;
  bit err;
  logic [35:0] data;
  logic signed [5:0] exponent;
  int update_max_before_stop = -1;

  // Returns in the middle of the cycle after the output edge of this sample
  task automatic wait_output(input int index);
    do begin
      @(negedge clk);
    end while (!(out_edge && out_index == 8'(index)));
    @(negedge clk);
  endtask

  string cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "engine_cases.txt";
    end
    file = $fopen(cases, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", cases);
    end

    // Initial coefficient memories
    code = $fscanf(file, "%s %d", keyword, lanes_in_file);
    if (lanes_in_file != LANES) begin
      $fatal(1, "case file is for %0d lanes", lanes_in_file);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < 64; address++) begin
        code = $fscanf(file, "%d %d", value_re, value_im);
        coef[lane][address] = {18'(value_im), 18'(value_re)};
      end
    end
    for (int b = 0; b < 2; b++) begin
      current_exponent[b] = E_INIT;
      for (int row = 0; row < TERMS; row++) begin
        for (int column = row; column < TERMS; column++) begin
          current_m_re[b][triangle_index(row, column)] = (row == column) ? 65536 : 0;
          current_m_im[b][triangle_index(row, column)] = 0;
        end
      end
    end

    // Reset and initialization
    repeat (10) @(negedge clk);
    rst = 1'b0;
    init_cycles = 0;
    @(posedge clk);
    while (!eng_init_done) begin
      @(posedge clk);
      init_cycles++;
    end
    check(init_cycles <= INIT_CYCLES - 10,
          $sformatf("initialization took %0d cycles", init_cycles));
    repeat (3) @(posedge clk);
    check_matrix(0, "after reset");
    check_matrix(1, "after reset");

    traffic_start = cycle + 4;

    code = $fscanf(file, "%s %d", keyword, window_total);
    for (int window = 0; window < window_total; window++) begin
      code = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d", keyword, job, band,
                     lambda_n, delay, first, stride, count, theta[0], theta[1], theta[2],
                     theta[3], has_preset, stop);

      // Preset between windows, while the engine is idle
      if (window > 0) begin
        wait_output(252);
      end
      check(!dut.iteration_busy, "engine busy at the end of a window");
      if (has_preset != 0) begin
        code = $fscanf(file, "%s %d", keyword, preset_exponent);
        for (int row = 0; row < TERMS; row++) begin
          for (int column = row; column < TERMS; column++) begin
            code = $fscanf(file, "%d %d", value_re, value_im);
            p_store_word(entry_bank(row, column), entry_address(band, row, column),
                         {28'd0, 18'(value_im), 18'(value_re)});
            current_m_re[band][triangle_index(row, column)] = value_re;
            current_m_im[band][triangle_index(row, column)] = value_im;
          end
        end
        current_exponent[band] = preset_exponent;
        if (band == 0) begin
          force dut.exponent[0] = 6'(preset_exponent);
          @(negedge clk);
          release dut.exponent[0];
        end else begin
          force dut.exponent[1] = 6'(preset_exponent);
          @(negedge clk);
          release dut.exponent[1];
        end
      end
      for (int entry = 0; entry < 256; entry++) begin
        code = $fscanf(file, "%h", bank_next[entry]);
      end
      for (int k = 0; k < ((job != 0) ? count : 0); k++) begin
        code = $fscanf(file, "%s %d %d %d %d", keyword, expected_exponent[k], expected_reload[k],
                       indefinite_flag, leading);
        for (int term = 0; term < TERMS; term++) begin
          code = $fscanf(file, "%d %d", expected_weight_re[k][term], expected_weight_im[k][term]);
        end
        for (int index = 0; index < TRIANGLE; index++) begin
          code = $fscanf(file, "%d %d", expected_m_re[k][index], expected_m_im[k][index]);
        end
      end

      // Window boundary: the tag and bank change at the output edge of index 0
      wait_output(0);
      if (window > 0) begin
        check(iterations_done == window_count,
              $sformatf("window %0d ran %0d of %0d iterations", window - 1, iterations_done,
                        window_count));
      end
      engine_job = (job != 0);
      engine_tag = '{theta1: 18'(theta[0]), theta2: 18'(theta[1]), theta3: 18'(theta[2]),
                      theta4: 18'(theta[3]), adapt: 1'(job), band: 1'(band),
                      lambda_n: 4'(lambda_n), freeze: 1'b0, loop_delay: 8'(delay),
                      first: 8'(first), stride: 8'(stride), count: 3'(count)};
      bank = bank_next;
      window_band = band;
      window_count = (job != 0) ? count : 0;
      window_stop = stop;
      iterations_done = 0;

      // Carrier traffic stopped from the first acceptance after a start edge. The
      // iteration then waits in its sums for the coefficient words, and its
      // count must stop at 65,535 rather than wrap.
      if (stop >= 0) begin
        if (stop > 0) begin
          wait_output(50 * stop);
        end
        check(int'(update_max) <= 1000, $sformatf("UPDATE_MAX %0d", update_max));
        update_max_before_stop = int'(update_max);
        stop_at = ((stream_time(0) + 19) / 20) * 20;
        wait_output(50 * (stop + 1));
        check(iterations_done == stop + 1,
              $sformatf("window %0d ran %0d iterations by the swap after the stop", window,
                        iterations_done));
        check(snoop_idle_max >= STOP_CYCLES,
              $sformatf("lane reads stopped for only %0d cycles", snoop_idle_max));
        check(update_max == 16'hffff,
              $sformatf("UPDATE_MAX %0d after lane reads stopped for %0d cycles, expected 65535",
                        update_max, snoop_idle_max));
      end
    end

    wait_output(252);
    check(iterations_done == window_count,
          $sformatf("last window ran %0d of %0d iterations", iterations_done, window_count));
    @(negedge clk);
    engine_job = 1'b0;
    repeat (5) @(posedge clk);
    check(!eng_adapting, "engine still adapting after the last window");

    // Register port: reads of both bands, a refused read and PINIT
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < TERMS; row += 3) begin
        for (int column = row; column < TERMS; column += 4) begin
          matrix_access(1'b0, b, row, column, err, data, exponent);
          check(!err && part(data[17:0]) == current_m_re[b][triangle_index(row, column)]
                && part(data[35:18]) == current_m_im[b][triangle_index(row, column)]
                && int'(exponent) == current_exponent[b],
                $sformatf("matrix read band %0d (%0d, %0d)", b, row, column));
        end
      end
    end
    matrix_access(1'b0, 0, 5, 4, err, data, exponent);
    check(err, "matrix read below the diagonal accepted");
    matrix_access(1'b0, 1, 2, TERMS, err, data, exponent);
    check(err, "matrix read outside TERMS accepted");
    matrix_access(1'b1, 1, 0, 0, err, data, exponent);
    check(!err, "PINIT refused");
    current_exponent[1] = E_INIT;
    for (int row = 0; row < TERMS; row++) begin
      for (int column = row; column < TERMS; column++) begin
        current_m_re[1][triangle_index(row, column)] = (row == column) ? 65536 : 0;
        current_m_im[1][triangle_index(row, column)] = 0;
      end
    end
    repeat (3) @(posedge clk);
    check_matrix(1, "after PINIT");
    check_matrix(0, "after PINIT");

    if (stop_at >= 0) begin
      check(update_max == 16'hffff, $sformatf("UPDATE_MAX %0d at the end, expected 65535",
                                              update_max));
    end else begin
      check(int'(update_max) <= 1000, $sformatf("UPDATE_MAX %0d", update_max));
      update_max_before_stop = int'(update_max);
    end
    check(unknown_cycles == 0, $sformatf("unknown outputs in %0d cycles", unknown_cycles));
    $display("terms %0d: initialization %0d cycles, longest iteration %0d cycles (%0d with a reload), UPDATE_MAX %0d before the traffic stop, %0d at the end",
             TERMS, init_cycles, iteration_cycles_max[0], iteration_cycles_max[1],
             update_max_before_stop, update_max);
    $display("engine unit: %0d passed, %0d failed", passed, failed);
    $fclose(file);
    if (failed != 0) begin
      $fatal(1, "engine unit bench failed");
    end
    $finish;
  end

  // Bound on the run
  initial begin
    #4000000;
    $fatal(1, "engine unit bench timed out");
  end

endmodule
