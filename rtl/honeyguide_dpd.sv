// Honeyguide-DPD, spur-band predistorter for two component carriers.
// Carriers enter at the west pins, and 64 core cycles later each band's
// correction leaves there too. Capture and the RLS update engine work on the
// same samples in the background, and the register port reaches the core
// through a handshake between the two clock domains.
module honeyguide_dpd
  import dpd_pkg::*;
#(
  parameter int LANES = 1
) (
  // Transmit interface
  input  logic        tx_in_valid,
  input  logic [15:0] tx_in_c0_i,
  input  logic [15:0] tx_in_c0_q,
  input  logic [15:0] tx_in_c1_i,
  input  logic [15:0] tx_in_c1_q,
  output logic        tx_corr_valid,
  output logic [15:0] tx_corr_up_i,
  output logic [15:0] tx_corr_up_q,
  output logic [15:0] tx_corr_lo_i,
  output logic [15:0] tx_corr_lo_q,

  // Observation input
  input  logic        obs_valid,
  input  logic [15:0] obs_i,
  input  logic [15:0] obs_q,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic rst_cfg;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n_async(rst_core_n),
    .test_mode  (test_mode),
    .rst        (rst_core)
  );

  reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n_async(rst_cfg_n),
    .test_mode  (test_mode),
    .rst        (rst_cfg)
  );

  // The end of a self-test resets the core logic for one cycle. Only the
  // controller's status keeps to the reset pin.
  logic test_restart;
  logic rst_logic;

  assign rst_logic = rst_core | test_restart;

  // Configuration crossing
  logic           req_level;
  core_request_t  request;
  logic           ack_level;
  core_response_t response;
  logic           cfg_rst_flag;
  logic           cfg_rst_echo;
  logic           core_rst_flag;
  logic           core_rst_echo;
  logic           core_ready;
  logic           adapting;
  logic           frozen;
  logic [3:0]     sticky;
  logic           test_started;
  logic           test_done;
  logic           test_failed;
  logic [7:0]     test_pass;
  logic [14:0]    test_record;

  reg_interface u_reg_interface (
    .clk          (clk_cfg),
    .rst          (rst_cfg),
    .test_enable  (scan_en),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .req_level    (req_level),
    .request      (request),
    .ack_level    (ack_level),
    .response     (response),
    .cfg_rst_flag (cfg_rst_flag),
    .cfg_rst_echo (cfg_rst_echo),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .core_ready   (core_ready),
    .adapting     (adapting),
    .frozen       (frozen),
    .sticky       (sticky),
    .test_started (test_started),
    .test_done    (test_done),
    .test_failed  (test_failed),
    .test_pass    (test_pass),
    .test_record  (test_record)
  );

  logic           cmd_valid;
  core_request_t  cmd;
  logic           cmd_done;
  core_response_t cmd_response;

  core_bridge u_core_bridge (
    .clk          (clk_core),
    .rst          (rst_logic),
    .test_enable  (scan_en),
    .req_level    (req_level),
    .request      (request),
    .ack_level    (ack_level),
    .response     (response),
    .cfg_rst_flag (cfg_rst_flag),
    .cfg_rst_echo (cfg_rst_echo),
    .core_rst_flag(core_rst_flag),
    .core_rst_echo(core_rst_echo),
    .cmd_valid    (cmd_valid),
    .cmd          (cmd),
    .cmd_done     (cmd_done),
    .cmd_response (cmd_response)
  );

  // Core control
  settings_t   active;
  settings_t   settings_next;
  logic        settings_loaded;
  logic        window_boundary;
  logic        window_open;
  logic [15:0] window_count;
  logic        out_edge_early;
  logic        out_edge;
  logic        eng_init_done;
  logic        coef_init_done;
  logic        capture_init_done;
  logic        strobe_error;
  logic [1:0]  preload_pulse;
  logic [15:0] update_max;
  logic        eng_adapting;
  logic        engine_job;
  logic [1:0]  active_set;
  logic        coef_request;
  logic        coef_write;
  logic        coef_lane;
  logic [5:0]  coef_addr;
  logic [35:0] coef_wdata;
  logic        coef_done;
  logic        coef_error;
  logic [35:0] coef_rdata;
  logic        reg_swap;
  logic        reg_swap_band;
  logic        reg_cap_read;
  logic [7:0]  reg_cap_entry;
  logic        reg_cap_done;
  logic [127:0] cap_rdata;
  logic        mat_req;
  logic        mat_op;
  logic        mat_band;
  logic [4:0]  mat_row;
  logic [4:0]  mat_col;
  logic        mat_done;
  logic        mat_err;
  logic [35:0] mat_rdata;
  logic signed [5:0] mat_exp;
  logic        test_start;
  logic [7:0]  test_mask;

  core_control #(.LANES(LANES)) u_core_control (
    .clk              (clk_core),
    .rst              (rst_logic),
    .test_enable      (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd              (cmd),
    .cmd_done         (cmd_done),
    .cmd_response     (cmd_response),
    .active           (active),
    .settings_next    (settings_next),
    .settings_loaded  (settings_loaded),
    .window_boundary  (window_boundary),
    .window_open      (window_open),
    .window_count     (window_count),
    .out_edge_early   (out_edge_early),
    .out_edge         (out_edge),
    .eng_init_done    (eng_init_done),
    .coef_init_done   (coef_init_done),
    .capture_init_done(capture_init_done),
    .core_ready       (core_ready),
    .strobe_error     (strobe_error),
    .preload_pulse    (preload_pulse),
    .update_max       (update_max),
    .eng_adapting     (eng_adapting),
    .engine_job       (engine_job),
    .adapting         (adapting),
    .frozen           (frozen),
    .sticky           (sticky),
    .active_set       (active_set),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_lane        (coef_lane),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_rdata       (coef_rdata),
    .swap             (reg_swap),
    .swap_band        (reg_swap_band),
    .cap_read         (reg_cap_read),
    .cap_entry        (reg_cap_entry),
    .cap_done         (reg_cap_done),
    .cap_rdata        (cap_rdata),
    .mat_req          (mat_req),
    .mat_op           (mat_op),
    .mat_band         (mat_band),
    .mat_row          (mat_row),
    .mat_col          (mat_col),
    .mat_done         (mat_done),
    .mat_err          (mat_err),
    .mat_rdata        (mat_rdata),
    .mat_exp          (mat_exp),
    .test_start       (test_start),
    .test_mask        (test_mask)
  );

  // Memory self-test. Macros 0 and 1 are the capture banks, 2 to 5 the matrix
  // banks and 6 and 7 the coefficient memories of the lanes.
  mbist_command_t [MBIST_MACROS-1:0] collar_command;
  mbist_report_t  [MBIST_MACROS-1:0] collar_report;

  mbist_controller u_mbist_controller (
    .clk           (clk_core),
    .rst           (rst_core),
    .start         (test_start),
    .start_mask    (test_mask),
    .collar_command(collar_command),
    .collar_report (collar_report),
    .restart       (test_restart),
    .started       (test_started),
    .done          (test_done),
    .failed        (test_failed),
    .pass          (test_pass),
    .record        (test_record)
  );

  if (LANES < 2) begin : g_no_lane1_collar
    assign collar_report[7] = '0;
  end

  // Front end and sample timing
  logic                    in_strobe;
  logic                    accept;
  logic                    taps_loading;
  logic signed [3:0][15:0] x0_i;
  logic signed [3:0][15:0] x0_q;
  logic signed [3:0][15:0] x1_i;
  logic signed [3:0][15:0] x1_q;
  logic [3:0][17:0]        env;

  carrier_frontend u_carrier_frontend (
    .clk         (clk_core),
    .rst         (rst_logic),
    .test_enable (scan_en),
    .tx_in_valid (tx_in_valid),
    .tx_in_c0_i  (tx_in_c0_i),
    .tx_in_c0_q  (tx_in_c0_q),
    .tx_in_c1_i  (tx_in_c1_i),
    .tx_in_c1_q  (tx_in_c1_q),
    .in_strobe   (in_strobe),
    .accept      (accept),
    .taps_loading(taps_loading),
    .x0_i        (x0_i),
    .x0_q        (x0_q),
    .x1_i        (x1_i),
    .x1_q        (x1_q),
    .env         (env)
  );

  logic        basis_valid;
  logic [4:0]  basis_term;
  logic [17:0] basis_theta1;
  logic [17:0] basis_theta2;
  logic [17:0] basis_theta3;
  logic [17:0] basis_theta4;
  logic        kernel_valid;
  logic        kernel_band;
  logic [3:0]  kernel_term;
  logic [1:0]  kernel_set;
  logic        kernel_slot;

  sample_control u_sample_control (
    .clk            (clk_core),
    .rst            (rst_logic),
    .test_enable    (scan_en),
    .core_ready     (core_ready),
    .in_strobe      (in_strobe),
    .accept         (accept),
    .strobe_error   (strobe_error),
    .theta1         (active.theta1),
    .theta2         (active.theta2),
    .theta3         (active.theta3),
    .theta4         (active.theta4),
    .settings_loaded(settings_loaded),
    .active_set     (active_set),
    .taps_loading   (taps_loading),
    .basis_valid    (basis_valid),
    .basis_term     (basis_term),
    .basis_theta1   (basis_theta1),
    .basis_theta2   (basis_theta2),
    .basis_theta3   (basis_theta3),
    .basis_theta4   (basis_theta4),
    .kernel_valid   (kernel_valid),
    .kernel_band    (kernel_band),
    .kernel_term    (kernel_term),
    .kernel_set     (kernel_set),
    .kernel_slot    (kernel_slot)
  );

  // Basis terms and their register file
  logic        write_valid;
  logic        write_slot;
  logic [4:0]  write_term;
  logic [63:0] write_data;

  basis_generator #(.LANES(LANES)) u_basis_generator (
    .clk        (clk_core),
    .rst        (rst_logic),
    .basis_valid(basis_valid),
    .basis_term (basis_term),
    .x0_i       (x0_i),
    .x0_q       (x0_q),
    .x1_i       (x1_i),
    .x1_q       (x1_q),
    .env        (env),
    .theta1     (basis_theta1),
    .theta2     (basis_theta2),
    .theta3     (basis_theta3),
    .theta4     (basis_theta4),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_term (write_term),
    .write_data (write_data)
  );

  logic [LANES-1:0][31:0] lane_term;

  term_regfile #(.LANES(LANES)) u_term_regfile (
    .clk        (clk_core),
    .rst        (rst_logic),
    .test_enable(scan_en),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_term (write_term),
    .write_data (write_data),
    .read_slot  ({LANES{kernel_slot}}),
    .read_band  ({LANES{kernel_band}}),
    .read_index ({LANES{kernel_term}}),
    .read_data  (lane_term)
  );

  // Kernel lanes
  logic [LANES-1:0]              lane_read;
  logic [LANES-1:0][5:0]         lane_addr;
  logic [LANES-1:0][35:0]        lane_coef;
  logic [LANES-1:0]              acc_valid;
  logic [LANES-1:0]              acc_band;
  logic signed [LANES-1:0][39:0] acc_i;
  logic signed [LANES-1:0][39:0] acc_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kernel_lane u_kernel_lane (
      .clk         (clk_core),
      .rst         (rst_logic),
      .kernel_valid(kernel_valid),
      .kernel_band (kernel_band),
      .kernel_term (kernel_term),
      .kernel_set  (kernel_set),
      .term        (lane_term[lane]),
      .coef_read   (lane_read[lane]),
      .coef_addr   (lane_addr[lane]),
      .coef        (lane_coef[lane]),
      .acc_valid   (acc_valid[lane]),
      .acc_band    (acc_band[lane]),
      .acc_i       (acc_i[lane]),
      .acc_q       (acc_q[lane])
    );
  end

  // Coefficient memories
  logic [LANES-1:0]        snoop_valid;
  logic [LANES-1:0][5:0]   snoop_addr;
  logic [LANES-1:0][35:0]  snoop_data;
  logic [LANES-1:0]        eng_coef_write;
  logic [LANES-1:0][5:0]   eng_coef_addr;
  logic [LANES-1:0][35:0]  eng_coef_wdata;
  logic                    eng_swap;
  logic                    eng_swap_band;

  coef_store #(.LANES(LANES)) u_coef_store (
    .clk           (clk_core),
    .rst           (rst_logic),
    .test_enable   (scan_en),
    .lane_read     (lane_read),
    .lane_addr     (lane_addr),
    .lane_coef     (lane_coef),
    .snoop_valid   (snoop_valid),
    .snoop_addr    (snoop_addr),
    .snoop_data    (snoop_data),
    .eng_coef_write(eng_coef_write),
    .eng_coef_addr (eng_coef_addr),
    .eng_coef_wdata(eng_coef_wdata),
    .eng_swap      (eng_swap),
    .eng_swap_band (eng_swap_band),
    .active_set    (active_set),
    .reg_request   (coef_request),
    .reg_write     (coef_write),
    .reg_lane      (coef_lane),
    .reg_addr      (coef_addr),
    .reg_wdata     (coef_wdata),
    .reg_done      (coef_done),
    .reg_error     (coef_error),
    .reg_rdata     (coef_rdata),
    .reg_swap      (reg_swap),
    .reg_swap_band (reg_swap_band),
    .init_done     (coef_init_done),
    .test_command  (collar_command[6 +: LANES]),
    .test_report   (collar_report[6 +: LANES])
  );

  // Corrections
  logic [15:0] leaving_up_i;
  logic [15:0] leaving_up_q;
  logic [15:0] leaving_lo_i;
  logic [15:0] leaving_lo_q;

  correction_output #(.LANES(LANES)) u_correction_output (
    .clk           (clk_core),
    .rst           (rst_logic),
    .test_enable   (scan_en),
    .acc_valid     (acc_valid[0]),
    .acc_band      (acc_band[0]),
    .acc_i         (acc_i),
    .acc_q         (acc_q),
    .out_edge_early(out_edge_early),
    .out_edge      (out_edge),
    .leaving_up_i  (leaving_up_i),
    .leaving_up_q  (leaving_up_q),
    .leaving_lo_i  (leaving_lo_i),
    .leaving_lo_q  (leaving_lo_q),
    .tx_corr_valid (tx_corr_valid),
    .tx_corr_up_i  (tx_corr_up_i),
    .tx_corr_up_q  (tx_corr_up_q),
    .tx_corr_lo_i  (tx_corr_lo_i),
    .tx_corr_lo_q  (tx_corr_lo_q)
  );

  // Capture
  logic [7:0]  out_index;
  settings_t   engine_tag;
  logic        eng_cap_read;
  logic [7:0]  eng_cap_entry;

  capture_buffer u_capture_buffer (
    .clk            (clk_core),
    .rst            (rst_logic),
    .test_enable    (scan_en),
    .obs_valid      (obs_valid),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .core_ready     (core_ready),
    .taps_loading   (taps_loading),
    .x0_i           (x0_i),
    .x0_q           (x0_q),
    .x1_i           (x1_i),
    .x1_q           (x1_q),
    .out_edge_early (out_edge_early),
    .out_edge       (out_edge),
    .leaving_up_i   (leaving_up_i),
    .leaving_up_q   (leaving_up_q),
    .leaving_lo_i   (leaving_lo_i),
    .leaving_lo_q   (leaving_lo_q),
    .settings_next  (settings_next),
    .out_index      (out_index),
    .window_boundary(window_boundary),
    .window_open    (window_open),
    .window_count   (window_count),
    .engine_job     (engine_job),
    .engine_tag     (engine_tag),
    .eng_cap_read   (eng_cap_read),
    .eng_cap_entry  (eng_cap_entry),
    .reg_cap_read   (reg_cap_read),
    .reg_cap_entry  (reg_cap_entry),
    .reg_cap_done   (reg_cap_done),
    .cap_rdata      (cap_rdata),
    .init_done      (capture_init_done),
    .test_command   (collar_command[1:0]),
    .test_report    (collar_report[1:0])
  );

  // Update engine
  rls_update_engine #(.LANES(LANES)) u_rls_update_engine (
    .clk           (clk_core),
    .rst           (rst_logic),
    .test_enable   (scan_en),
    .out_edge      (out_edge),
    .out_index     (out_index),
    .engine_job    (engine_job),
    .engine_tag    (engine_tag),
    .eng_cap_read  (eng_cap_read),
    .eng_cap_entry (eng_cap_entry),
    .cap_rdata     (cap_rdata),
    .snoop_valid   (snoop_valid),
    .snoop_addr    (snoop_addr),
    .snoop_data    (snoop_data),
    .active_set    (active_set),
    .eng_coef_write(eng_coef_write),
    .eng_coef_addr (eng_coef_addr),
    .eng_coef_wdata(eng_coef_wdata),
    .eng_swap      (eng_swap),
    .eng_swap_band (eng_swap_band),
    .eng_init_done (eng_init_done),
    .eng_adapting  (eng_adapting),
    .preload_pulse (preload_pulse),
    .update_max    (update_max),
    .mat_req       (mat_req),
    .mat_op        (mat_op),
    .mat_band      (mat_band),
    .mat_row       (mat_row),
    .mat_col       (mat_col),
    .mat_done      (mat_done),
    .mat_err       (mat_err),
    .mat_rdata     (mat_rdata),
    .mat_exp       (mat_exp),
    .test_command  (collar_command[5:2]),
    .test_report   (collar_report[5:2])
  );

  // Input register to output register in exactly LATENCY cycles. Being ready
  // now and LATENCY cycles ago rules out a core reset in between.
  latency_out: assert property (@(posedge clk_core) disable iff (rst_logic) core_ready && $past(core_ready && accept, LATENCY) |-> tx_corr_valid)
    else $error("correction missing %0d cycles after its sample", LATENCY);
  latency_in: assert property (@(posedge clk_core) disable iff (rst_logic) tx_corr_valid |-> $past(accept, LATENCY))
    else $error("correction without a sample %0d cycles before", LATENCY);

endmodule
