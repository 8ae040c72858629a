// Capture banks in ping-pong, their tags and the window schedule.
// Every sample leaves one 128-bit entry in the bank of the current window at
// its output edge. The window boundary, the bank choice and the tag are all
// decided one cycle ahead, when the sample is in the last transport stage, so
// the bank ports see only registered controls. Reads (engine or register
// port) go to the other bank, and the two never meet on one bank.
module capture_buffer
  import dpd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // East pins
  input  logic                    obs_valid,
  input  logic [15:0]             obs_i,
  input  logic [15:0]             obs_q,

  input  logic                    core_ready,

  // Carrier taps and their loading pulse
  input  logic                    taps_loading,
  input  logic [3:0][15:0]        x0_i,
  input  logic [3:0][15:0]        x0_q,
  input  logic [3:0][15:0]        x1_i,
  input  logic [3:0][15:0]        x1_q,

  // The sample that leaves, one and two cycles before its output edge
  input  logic                    out_edge_early,
  input  logic                    out_edge,
  input  logic [15:0]             leaving_up_i,
  input  logic [15:0]             leaving_up_q,
  input  logic [15:0]             leaving_lo_i,
  input  logic [15:0]             leaving_lo_q,

  // Windows
  input  settings_t               settings_next,
  output logic [7:0]              out_index,
  output logic                    window_boundary,
  output logic                    window_open,
  output logic [15:0]             window_count,
  output logic                    engine_job,
  output settings_t               engine_tag,

  // Reads, data two cycles later
  input  logic                    eng_cap_read,
  input  logic [7:0]              eng_cap_entry,
  input  logic                    reg_cap_read,
  input  logic [7:0]              reg_cap_entry,
  output logic                    reg_cap_done,
  output logic [127:0]            cap_rdata,

  output logic                    init_done,

  // Self-test collars of the two banks
  input  mbist_command_t [1:0]    test_command,
  output mbist_report_t  [1:0]    test_report
);

  // Observation input registers
  logic        obs_strobe;
  logic [15:0] obs_pin_i;
  logic [15:0] obs_pin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_strobe <= 1'b0;
      obs_pin_i <= '0;
      obs_pin_q <= '0;
    end else begin
      obs_strobe <= obs_valid;
      obs_pin_i <= obs_i;
      obs_pin_q <= obs_q;
    end
  end

  // Latest residual. An entry written at edge t takes this register as it
  // stood after edge t-2, which holds pairs sampled at t-3 and before.
  logic        residual_clk;
  logic        residual_load;
  logic [15:0] residual_i;
  logic [15:0] residual_q;

  assign residual_load = obs_strobe && core_ready;

  clock_gate u_residual_gate (
    .clk        (clk),
    .enable     (residual_load || rst),
    .test_enable(test_enable),
    .gated_clk  (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (rst) begin
      residual_i <= '0;
      residual_q <= '0;
    end else begin
      residual_i <= obs_pin_i;
      residual_q <= obs_pin_q;
    end
  end

  // Samples whose taps are loaded and whose output is still to come. The
  // leaving sample is the oldest of them, at tap (count - 1).
  logic [2:0] in_taps;
  logic [1:0] leaving_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_taps <= '0;
    end else if (taps_loading && !out_edge) begin
      in_taps <= in_taps + 3'd1;
    end else if (out_edge && !taps_loading) begin
      in_taps <= in_taps - 3'd1;
    end
  end

  assign leaving_tap = 2'(in_taps - 3'd1);

  // Window decisions, one cycle before the output edge
  logic      boundary_ahead;
  logic      write_bank;
  logic      new_bank;
  logic      capture_band;
  logic      entry_band;
  settings_t tag0;
  settings_t tag1;

  assign boundary_ahead = out_edge_early && out_index == 8'd0;
  assign new_bank = !window_open ? 1'b0 : settings_next.freeze ? write_bank : !write_bank;
  assign entry_band = boundary_ahead ? settings_next.band : capture_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_index <= '0;
      window_open <= 1'b0;
      window_boundary <= 1'b0;
      window_count <= '0;
      write_bank <= 1'b0;
      capture_band <= 1'b0;
      engine_job <= 1'b0;
    end else begin
      window_boundary <= boundary_ahead;
      if (out_edge) begin
        out_index <= out_index + 8'd1;
      end
      if (boundary_ahead) begin
        window_open <= 1'b1;
        window_count <= window_count + 16'd1;
        write_bank <= new_bank;
        capture_band <= settings_next.band;
        engine_job <= window_open && !settings_next.freeze && (write_bank ? tag1.adapt : tag0.adapt);
      end
    end
  end

  // Tags and the tag of the bank that the engine reads
  logic tag0_clk;
  logic tag1_clk;

  clock_gate u_tag0_gate (
    .clk        (clk),
    .enable     ((boundary_ahead && !new_bank) || rst),
    .test_enable(test_enable),
    .gated_clk  (tag0_clk)
  );

  clock_gate u_tag1_gate (
    .clk        (clk),
    .enable     ((boundary_ahead && new_bank) || rst),
    .test_enable(test_enable),
    .gated_clk  (tag1_clk)
  );

  always_ff @(posedge tag0_clk) begin
    if (rst) begin
      tag0 <= SETTINGS_RESET;
    end else begin
      tag0 <= settings_next;
    end
  end

  always_ff @(posedge tag1_clk) begin
    if (rst) begin
      tag1 <= SETTINGS_RESET;
    end else begin
      tag1 <= settings_next;
    end
  end

  // The bank choice changes one cycle ahead of the boundary edge, while the
  // tag of the bank being read stays as it is
  assign engine_tag = write_bank ? tag0 : tag1;

  // Entry of the leaving sample
  logic         entry_clk;
  logic [127:0] entry;
  logic         write_now;
  logic [7:0]   write_entry;

  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (out_edge_early || rst),
    .test_enable(test_enable),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      entry <= '0;
      write_entry <= '0;
    end else begin
      entry[15:0] <= x0_i[leaving_tap];
      entry[31:16] <= x0_q[leaving_tap];
      entry[47:32] <= x1_i[leaving_tap];
      entry[63:48] <= x1_q[leaving_tap];
      entry[79:64] <= residual_i;
      entry[95:80] <= residual_q;
      entry[111:96] <= entry_band ? leaving_lo_i : leaving_up_i;
      entry[127:112] <= entry_band ? leaving_lo_q : leaving_up_q;
      write_entry <= out_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_now <= 1'b0;
    end else begin
      write_now <= out_edge_early;
    end
  end

  // Clear both banks after reset
  logic [8:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[8];
  assign init_done = clear_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // Bank ports
  logic         read_now;
  logic [7:0]   read_entry;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_addr [2];
  wire  [127:0] bank_rdata [2];

  assign read_now = eng_cap_read || reg_cap_read;
  assign read_entry = eng_cap_read ? eng_cap_entry : reg_cap_entry;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (clearing) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_addr[bank] = clear_count[7:0];
      end else if (write_bank == 1'(bank)) begin
        bank_enable[bank] = write_now;
        bank_write[bank] = 1'b1;
        bank_addr[bank] = write_entry;
      end else begin
        bank_enable[bank] = read_now;
        bank_write[bank] = 1'b0;
        bank_addr[bank] = read_entry;
      end
    end
  end

  sram_256x128 u_capture_bank0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .enable      (bank_enable[0]),
    .write       (bank_write[0]),
    .addr        (bank_addr[0]),
    .wdata       (entry),
    .rdata       (bank_rdata[0]),
    .test_command(test_command[0]),
    .test_report (test_report[0])
  );

  sram_256x128 u_capture_bank1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .enable      (bank_enable[1]),
    .write       (bank_write[1]),
    .addr        (bank_addr[1]),
    .wdata       (entry),
    .rdata       (bank_rdata[1]),
    .test_command(test_command[1]),
    .test_report (test_report[1])
  );

  // Each bank output has its own register, and the bank select follows it
  logic read_issued;
  logic read_bank;
  logic register_issued;
  logic [127:0] bank_held [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_bank <= 1'b0;
      register_issued <= 1'b0;
      reg_cap_done <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_bank <= !write_bank;
      register_issued <= reg_cap_read;
      reg_cap_done <= register_issued;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_output
    logic held_clk;
    logic [127:0] held;

    clock_gate u_output_gate (
      .clk        (clk),
      .enable     ((read_issued && read_bank == 1'(bank)) || rst),
      .test_enable(test_enable),
      .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= bank_rdata[bank];
      end
    end

    assign bank_held[bank] = held;
  end

  logic output_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_bank <= 1'b0;
    end else if (read_issued) begin
      output_bank <= read_bank;
    end
  end

  assign cap_rdata = bank_held[output_bank];

  // Checks
  one_reader: assert property (@(posedge clk) disable iff (rst) !(eng_cap_read && reg_cap_read))
    else $error("engine and register port read capture in one cycle");
  no_read_during_clear: assert property (@(posedge clk) disable iff (rst) clearing |-> !read_now)
    else $error("capture read while the banks clear");
  leaving_sample_in_taps: assert property (@(posedge clk) disable iff (rst) out_edge_early |-> in_taps >= 3'd1 && in_taps <= 3'd3)
    else $error("leaving sample not in the taps");

endmodule
