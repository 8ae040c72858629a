// Register port and the configuration side of the crossing to the core. Plain
// registers are answered one cycle after the registered request. A commit or a
// CORE_CMD write raises req_level with the live registers as payload, which no
// access can change while it is in flight, and reg_ack follows the core's
// ack_level only after three more samples show that no core reset disturbed the
// copied response. Our reset flag stays up until the core has echoed it, and
// the core's reset flag ends an access in flight with reg_err. A self-test
// start travels like a command, and the test's result is served here from
// copies taken at the edge where the synchronized done or failed is first seen.
module reg_interface
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic reg_err,
  output logic [31:0] reg_rdata,
  output logic reg_irq,

  // Crossing to core_bridge
  output logic req_level,
  output core_request_t request,
  input  logic ack_level,
  input  core_response_t response,
  output logic cfg_rst_flag,
  input  logic cfg_rst_echo,
  input  logic core_rst_flag,
  output logic core_rst_echo,

  // Core status, core domain
  input  logic core_ready,
  input  logic adapting,
  input  logic frozen,
  input  logic [3:0] sticky,

  // Memory self-test status, core domain
  input  logic test_started,
  input  logic test_done,
  input  logic test_failed,
  input  logic [7:0] test_pass,
  input  logic [14:0] test_record
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h003;
  localparam logic [11:0] ADDR_THETA1 = 12'h010;
  localparam logic [11:0] ADDR_THETA2 = 12'h011;
  localparam logic [11:0] ADDR_THETA3 = 12'h012;
  localparam logic [11:0] ADDR_THETA4 = 12'h013;
  localparam logic [11:0] ADDR_ADAPT_CFG = 12'h014;
  localparam logic [11:0] ADDR_LOOP_DELAY = 12'h015;
  localparam logic [11:0] ADDR_ITER_CFG = 12'h016;
  localparam logic [11:0] ADDR_CORE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_CORE_WDATA0 = 12'h021;
  localparam logic [11:0] ADDR_CORE_WDATA1 = 12'h022;
  localparam logic [11:0] ADDR_CORE_RDATA0 = 12'h024;
  localparam logic [11:0] ADDR_CORE_RDATA1 = 12'h025;
  localparam logic [11:0] ADDR_CORE_RDATA2 = 12'h026;
  localparam logic [11:0] ADDR_CORE_RDATA3 = 12'h027;
  localparam logic [11:0] ADDR_CORE_CMD = 12'h028;
  localparam logic [11:0] ADDR_MBIST_START = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h031;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h032;
  localparam logic [31:0] ID_VALUE = 32'h48474450;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT_ACK,
    CHECK
  } state_t;

  // Port input registers
  logic host_req;
  logic host_we;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else begin
      host_req <= reg_req;
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // Synchronizers
  logic ack_seen;
  logic echo_seen;
  logic core_rst_seen;
  logic ready_seen;
  logic adapting_seen;
  logic frozen_seen;
  logic [3:0] sticky_seen;

  sync_2ff u_sync_ack (
    .clk(clk),
    .rst(rst),
    .d(ack_level),
    .q(ack_seen)
  );

  sync_2ff u_sync_echo (
    .clk(clk),
    .rst(rst),
    .d(cfg_rst_echo),
    .q(echo_seen)
  );

  sync_2ff u_sync_core_rst (
    .clk(clk),
    .rst(rst),
    .d(core_rst_flag),
    .q(core_rst_seen)
  );

  sync_2ff u_sync_ready (
    .clk(clk),
    .rst(rst),
    .d(core_ready),
    .q(ready_seen)
  );

  sync_2ff u_sync_adapting (
    .clk(clk),
    .rst(rst),
    .d(adapting),
    .q(adapting_seen)
  );

  sync_2ff u_sync_frozen (
    .clk(clk),
    .rst(rst),
    .d(frozen),
    .q(frozen_seen)
  );

  for (genvar flag = 0; flag < 4; flag++) begin : g_sync_sticky
    sync_2ff u_sync (
      .clk(clk),
      .rst(rst),
      .d(sticky[flag]),
      .q(sticky_seen[flag])
    );
  end

  logic started_seen;
  logic done_seen;
  logic failed_seen;

  sync_2ff u_sync_started (
    .clk(clk),
    .rst(rst),
    .d(test_started),
    .q(started_seen)
  );

  sync_2ff u_sync_done (
    .clk(clk),
    .rst(rst),
    .d(test_done),
    .q(done_seen)
  );

  sync_2ff u_sync_failed (
    .clk(clk),
    .rst(rst),
    .d(test_failed),
    .q(failed_seen)
  );

  // Access decode
  state_t state;
  logic [1:0] guard_count;
  logic ack_blank;
  logic commit_busy;
  logic start;
  logic is_settings;
  logic is_core_regs;
  logic readable;
  logic writable;
  logic access_error;
  logic is_commit;
  logic is_command;
  logic is_test_start;
  logic core_refused;
  logic [31:0] read_data;

  // The port input still shows the finished access for two cycles after reg_ack
  assign start = host_req && state == IDLE && !reg_ack && !ack_blank;

  assign is_settings = host_addr inside {ADDR_THETA1, ADDR_THETA2, ADDR_THETA3, ADDR_THETA4,
                                         ADDR_ADAPT_CFG, ADDR_LOOP_DELAY, ADDR_ITER_CFG};
  assign is_core_regs = host_addr inside {ADDR_CORE_ADDR, ADDR_CORE_WDATA0, ADDR_CORE_WDATA1};
  assign readable = is_settings || is_core_regs
                    || host_addr inside {ADDR_ID, ADDR_STATUS, ADDR_IRQ_MASK, ADDR_CORE_RDATA0,
                                         ADDR_CORE_RDATA1, ADDR_CORE_RDATA2, ADDR_CORE_RDATA3,
                                         ADDR_MBIST_STATUS, ADDR_MBIST_FAIL};
  assign writable = is_settings || is_core_regs
                    || host_addr inside {ADDR_CONTROL, ADDR_IRQ_MASK, ADDR_CORE_CMD, ADDR_MBIST_START};
  assign access_error = host_we ? !writable : !readable;

  assign is_commit = host_we && host_addr == ADDR_CONTROL && host_wdata[0];
  assign is_command = host_we && host_addr == ADDR_CORE_CMD;
  assign is_test_start = host_we && host_addr == ADDR_MBIST_START;
  assign core_refused = (!ready_seen && (core_rst_seen || is_command || is_test_start))
                        || (is_command && host_wdata[2:0] > OP_CLEAR);

  // Settings, the payload of a commit
  logic settings_write;
  logic settings_clk;
  settings_t settings;

  assign settings_write = start && host_we && is_settings;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_write || rst),
    .test_enable(test_enable),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      settings <= SETTINGS_RESET;
    end else if (settings_write) begin
      case (host_addr)
        ADDR_THETA1: settings.theta1 <= host_wdata[17:0];
        ADDR_THETA2: settings.theta2 <= host_wdata[17:0];
        ADDR_THETA3: settings.theta3 <= host_wdata[17:0];
        ADDR_THETA4: settings.theta4 <= host_wdata[17:0];
        ADDR_ADAPT_CFG: begin
          settings.adapt <= host_wdata[0];
          settings.band <= host_wdata[1];
          settings.lambda_n <= host_wdata[5:2];
          settings.freeze <= host_wdata[6];
        end
        ADDR_LOOP_DELAY: settings.loop_delay <= host_wdata[7:0];
        ADDR_ITER_CFG: begin
          settings.first <= host_wdata[7:0];
          settings.stride <= host_wdata[15:8];
          settings.count <= host_wdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Core access registers, the payload of a command
  logic core_write;
  logic core_clk;
  logic [3:0] core_target;
  logic [11:0] core_index;
  logic [17:0] core_wdata0;
  logic [17:0] core_wdata1;

  assign core_write = start && host_we && is_core_regs;

  clock_gate u_core_gate (
    .clk(clk),
    .enable(core_write || rst),
    .test_enable(test_enable),
    .gated_clk(core_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      core_target <= '0;
      core_index <= '0;
      core_wdata0 <= '0;
      core_wdata1 <= '0;
    end else if (core_write) begin
      case (host_addr)
        ADDR_CORE_ADDR: begin
          core_target <= host_wdata[15:12];
          core_index <= host_wdata[11:0];
        end
        ADDR_CORE_WDATA0: core_wdata0 <= host_wdata[17:0];
        ADDR_CORE_WDATA1: core_wdata1 <= host_wdata[17:0];
        default: begin
        end
      endcase
    end
  end

  // Interrupt mask
  logic [3:0] irq_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_mask <= '0;
    end else if (start && host_we && host_addr == ADDR_IRQ_MASK) begin
      irq_mask <= host_wdata[3:0];
    end
  end

  // Request to the core
  logic request_commit;
  logic request_start;
  logic [7:0] request_mask;
  logic [2:0] request_op;

  always_comb begin
    request = '0;
    request.commit = request_commit;
    request.test_start = request_start;
    request.test_mask = request_mask;
    request.settings = settings;
    request.op = request_op;
    request.target = core_target;
    request.index = core_index;
    request.wdata0 = core_wdata0;
    request.wdata1 = core_wdata1;
  end

  // Response copy, checked before it is used
  logic hold_load;
  logic hold_clk;
  core_response_t response_hold;

  assign hold_load = state == WAIT_ACK && ack_seen && !core_rst_seen;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load || rst),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      response_hold <= '0;
    end else if (hold_load) begin
      response_hold <= response;
    end
  end

  // Read data of the last core read
  logic guard_done;
  logic rdata_load;
  logic rdata_clk;
  logic [127:0] core_rdata;

  assign guard_done = state == CHECK && guard_count == 2'd2 && ack_seen && !core_rst_seen;
  assign rdata_load = guard_done && !request_commit && !request_start && request_op == OP_READ && !response_hold.err;

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load || rst),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      core_rdata <= '0;
    end else if (rdata_load) begin
      core_rdata <= response_hold.rdata;
    end
  end

  // Self-test result. DONE and FAILED rise at the edge that takes their copy,
  // so neither can be read before the data behind it. The core holds the pass
  // bits and the record until the next accepted start.
  logic mbist_done;
  logic mbist_failed;
  logic mbist_busy;
  logic pass_load;
  logic pass_clk;
  logic [7:0] pass_copy;
  logic record_load;
  logic record_clk;
  logic [14:0] record_copy;

  assign pass_load = done_seen && !mbist_done;
  assign record_load = failed_seen && !mbist_failed;
  assign mbist_busy = started_seen && !mbist_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
      mbist_failed <= 1'b0;
    end else begin
      mbist_done <= done_seen;
      mbist_failed <= failed_seen;
    end
  end

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_load || rst),
    .test_enable(test_enable),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      pass_copy <= '0;
    end else begin
      pass_copy <= test_pass;
    end
  end

  clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load || rst),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (rst) begin
      record_copy <= '0;
    end else begin
      record_copy <= test_record;
    end
  end

  logic [7:0] pass_shown;
  logic [14:0] record_shown;

  assign pass_shown = mbist_done ? pass_copy : 8'd0;
  assign record_shown = mbist_failed ? record_copy : 15'd0;

  // Read multiplexer
  always_comb begin
    read_data = '0;
    case (host_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data[7:0] = {sticky_seen, frozen_seen, adapting_seen, commit_busy, ready_seen};
      ADDR_IRQ_MASK: read_data[3:0] = irq_mask;
      ADDR_THETA1: read_data[17:0] = settings.theta1;
      ADDR_THETA2: read_data[17:0] = settings.theta2;
      ADDR_THETA3: read_data[17:0] = settings.theta3;
      ADDR_THETA4: read_data[17:0] = settings.theta4;
      ADDR_ADAPT_CFG: read_data[6:0] = {settings.freeze, settings.lambda_n, settings.band, settings.adapt};
      ADDR_LOOP_DELAY: read_data[7:0] = settings.loop_delay;
      ADDR_ITER_CFG: read_data[18:0] = {settings.count, settings.stride, settings.first};
      ADDR_CORE_ADDR: read_data[15:0] = {core_target, core_index};
      ADDR_CORE_WDATA0: read_data[17:0] = core_wdata0;
      ADDR_CORE_WDATA1: read_data[17:0] = core_wdata1;
      ADDR_CORE_RDATA0: read_data = core_rdata[31:0];
      ADDR_CORE_RDATA1: read_data = core_rdata[63:32];
      ADDR_CORE_RDATA2: read_data = core_rdata[95:64];
      ADDR_CORE_RDATA3: read_data = core_rdata[127:96];
      ADDR_MBIST_STATUS: read_data[15:0] = {pass_shown, 5'd0, mbist_failed, mbist_done, mbist_busy};
      ADDR_MBIST_FAIL: read_data[14:0] = record_shown;
      default: read_data = '0;
    endcase
  end

  // Access and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      guard_count <= '0;
      req_level <= 1'b0;
      request_commit <= 1'b0;
      request_start <= 1'b0;
      request_mask <= '0;
      request_op <= '0;
      commit_busy <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      ack_blank <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
      ack_blank <= reg_ack;
      case (state)
        IDLE: begin
          if (start && access_error) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (start && (is_commit || is_command || is_test_start) && core_refused) begin
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (start && (is_commit || is_command || is_test_start)) begin
            state <= SEND;
            request_commit <= is_commit;
            request_start <= is_test_start;
            request_mask <= host_wdata[7:0];
            request_op <= host_wdata[2:0];
            commit_busy <= is_commit;
          end else if (start) begin
            reg_ack <= 1'b1;
            reg_rdata <= host_we ? 32'd0 : read_data;
          end
        end
        SEND: begin
          if (core_rst_seen && !ready_seen) begin
            state <= IDLE;
            commit_busy <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (!ack_seen && !cfg_rst_flag && !core_rst_seen) begin
            state <= WAIT_ACK;
            req_level <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (core_rst_seen) begin
            state <= IDLE;
            req_level <= 1'b0;
            commit_busy <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (ack_seen) begin
            state <= CHECK;
            guard_count <= '0;
          end
        end
        CHECK: begin
          if (core_rst_seen || !ack_seen) begin
            state <= IDLE;
            req_level <= 1'b0;
            commit_busy <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
          end else if (guard_count == 2'd2) begin
            state <= IDLE;
            req_level <= 1'b0;
            commit_busy <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= response_hold.err;
          end else begin
            guard_count <= guard_count + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reset flags
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rst_flag <= 1'b1;
      core_rst_echo <= 1'b0;
    end else begin
      core_rst_echo <= core_rst_seen;
      if (echo_seen && !ack_seen) begin
        cfg_rst_flag <= 1'b0;
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= |(sticky_seen & irq_mask);
    end
  end

  // Checks
  settings_held: assert property (@(posedge clk) disable iff (rst) !(settings_write && commit_busy))
    else $error("settings written during a commit");

endmodule
