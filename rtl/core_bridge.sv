// Core side of the configuration crossing, a four-phase level handshake with
// every control bit through sync_2ff. The payload is copied when the request is
// seen, but the command starts only after three more samples show the request
// still high, so a copy that a configuration reset disturbed is dropped. A
// command that the configuration side abandons runs to its end without an
// answer. Our reset flag stays up until the other side has echoed it and
// dropped its request, so a request that was high at our reset is never taken.
module core_bridge
  import dpd_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,

  // Crossing from the configuration side
  input  logic req_level,
  input  core_request_t request,
  output logic ack_level,
  output core_response_t response,
  input  logic cfg_rst_flag,
  output logic cfg_rst_echo,
  output logic core_rst_flag,
  input  logic core_rst_echo,

  // Commands to core_control
  output logic cmd_valid,
  output core_request_t cmd,
  input  logic cmd_done,
  input  core_response_t cmd_response
);

  typedef enum logic [1:0] {
    IDLE,
    GUARD,
    BUSY,
    ACKED
  } state_t;

  state_t state;
  logic [1:0] guard_count;
  logic discard;
  logic req_seen;
  logic cfg_rst_seen;
  logic echo_seen;
  logic take;
  logic cfg_gone;
  logic response_load;
  logic cmd_clk;
  logic response_clk;

  // Synchronizers
  sync_2ff u_sync_req (
    .clk(clk),
    .rst(rst),
    .d(req_level),
    .q(req_seen)
  );

  sync_2ff u_sync_cfg_rst (
    .clk(clk),
    .rst(rst),
    .d(cfg_rst_flag),
    .q(cfg_rst_seen)
  );

  sync_2ff u_sync_echo (
    .clk(clk),
    .rst(rst),
    .d(core_rst_echo),
    .q(echo_seen)
  );

  // The configuration side drops a request before our answer only when it is reset
  assign cfg_gone = !req_seen || cfg_rst_seen;
  assign take = state == IDLE && req_seen && !cfg_rst_seen && !core_rst_flag;
  assign response_load = state == BUSY && cmd_done && !discard && !cfg_gone;

  // Request copy
  clock_gate u_cmd_gate (
    .clk(clk),
    .enable(take || rst),
    .test_enable(test_enable),
    .gated_clk(cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (rst) begin
      cmd <= '0;
    end else if (take) begin
      cmd <= request;
    end
  end

  // Response, held while ack_level is high
  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load || rst),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst) begin
      response <= '0;
    end else if (response_load) begin
      response <= cmd_response;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      guard_count <= '0;
      discard <= 1'b0;
      cmd_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= GUARD;
            guard_count <= '0;
          end
        end
        GUARD: begin
          if (cfg_gone) begin
            state <= IDLE;
          end else if (guard_count == 2'd2) begin
            state <= BUSY;
            discard <= 1'b0;
            cmd_valid <= 1'b1;
          end else begin
            guard_count <= guard_count + 2'd1;
          end
        end
        BUSY: begin
          if (cmd_done && (discard || cfg_gone)) begin
            state <= IDLE;
          end else if (cmd_done) begin
            state <= ACKED;
            ack_level <= 1'b1;
          end else if (cfg_gone) begin
            discard <= 1'b1;
          end
        end
        ACKED: begin
          if (cfg_gone) begin
            state <= IDLE;
            ack_level <= 1'b0;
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
      core_rst_flag <= 1'b1;
      cfg_rst_echo <= 1'b0;
    end else begin
      cfg_rst_echo <= cfg_rst_seen;
      if (echo_seen && !req_seen) begin
        core_rst_flag <= 1'b0;
      end
    end
  end

  // Checks
  done_only_when_busy: assert property (@(posedge clk) disable iff (rst) !cmd_done || state == BUSY)
    else $error("cmd_done without a command");
  ack_only_when_acked: assert property (@(posedge clk) disable iff (rst) ack_level == (state == ACKED))
    else $error("ack_level out of step with the handshake");

endmodule
