// Coefficient memories of the lanes, the active-set bits and register access.
// Each lane reads its memory in every kernel frame cycle. A register read is
// answered from that traffic when the lane passes the word, or from the read
// port in a cycle the lane leaves free, and gives up after 64 cycles. Writes
// from the engine and from the register port never meet, because the port
// writes only while adaptation is stopped.
module coef_store
  import dpd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // Lane reads, data registered two cycles later
  input  logic [LANES-1:0]        lane_read,
  input  logic [LANES-1:0][5:0]   lane_addr,
  output logic [LANES-1:0][35:0]  lane_coef,

  // Words that pass the lanes, for the engine
  output logic [LANES-1:0]        snoop_valid,
  output logic [LANES-1:0][5:0]   snoop_addr,
  output logic [LANES-1:0][35:0]  snoop_data,

  // Engine
  input  logic [LANES-1:0]        eng_coef_write,
  input  logic [LANES-1:0][5:0]   eng_coef_addr,
  input  logic [LANES-1:0][35:0]  eng_coef_wdata,
  input  logic                    eng_swap,
  input  logic                    eng_swap_band,
  output logic [1:0]              active_set,

  // Register access
  input  logic                    reg_request,
  input  logic                    reg_write,
  input  logic                    reg_lane,
  input  logic [5:0]              reg_addr,
  input  logic [35:0]             reg_wdata,
  output logic                    reg_done,
  output logic                    reg_error,
  output logic [35:0]             reg_rdata,
  input  logic                    reg_swap,
  input  logic                    reg_swap_band,

  output logic                    init_done,

  // Self-test collars of the lane memories
  input  mbist_command_t [LANES-1:0] test_command,
  output mbist_report_t  [LANES-1:0] test_report
);

  localparam int READ_TIMEOUT = 64;
  localparam int WRITE_GUARD = 64;

  // Active sets
  always_ff @(posedge clk) begin
    if (rst) begin
      active_set <= 2'b00;
    end else begin
      active_set[0] <= active_set[0] ^ (eng_swap && !eng_swap_band) ^ (reg_swap && !reg_swap_band);
      active_set[1] <= active_set[1] ^ (eng_swap && eng_swap_band) ^ (reg_swap && reg_swap_band);
    end
  end

  // Clear after reset
  logic [6:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[6];
  assign init_done = clear_count[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  // Register request
  typedef enum logic [1:0] {
    IDLE,
    READING,
    WRITING
  } state_t;

  state_t     state;
  logic       held_lane;
  logic [5:0] held_addr;
  logic [35:0] held_wdata;
  logic [6:0] wait_count;

  // Samples accepted up to a swap edge read the old set for 55 more cycles, so
  // a register write into a band's new shadow set is refused until 64 cycles
  // after the swap edge, judged at the edge that would write the memory.
  logic [5:0] guard_count [2];
  logic [1:0] swap_guard;

  for (genvar band = 0; band < 2; band++) begin : g_guard
    logic band_swap;

    assign band_swap = (eng_swap && eng_swap_band == 1'(band)) || (reg_swap && reg_swap_band == 1'(band));

    always_ff @(posedge clk) begin
      if (rst) begin
        guard_count[band] <= '0;
      end else if (band_swap) begin
        guard_count[band] <= 6'(WRITE_GUARD - 1);
      end else if (guard_count[band] != '0) begin
        guard_count[band] <= guard_count[band] - 6'd1;
      end
    end

    assign swap_guard[band] = guard_count[band] != '0;
  end

  // Lane ports
  logic [LANES-1:0] port_read;
  logic [LANES-1:0] own_read;
  logic [LANES-1:0][5:0] port_addr;
  logic [LANES-1:0] port_write;
  logic [LANES-1:0][5:0] port_waddr;
  logic [LANES-1:0][63:0] port_wdata;
  logic [LANES-1:0][63:0] port_rdata;
  logic [LANES-1:0] read_issued;
  logic [LANES-1:0] own_issued;
  logic [LANES-1:0][5:0] addr_issued;
  logic [LANES-1:0] own_pending;
  logic [LANES-1:0] match;
  logic [LANES-1:0] read_tracked;
  logic register_write;

  assign register_write = state == WRITING && !swap_guard[held_addr[4]];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic engine_hits;

    // A word that the engine writes in this cycle must not be read in it
    assign engine_hits = eng_coef_write[lane] && eng_coef_addr[lane] == held_addr;
    assign own_read[lane] = state == READING && held_lane == 1'(lane) && !lane_read[lane] && !own_pending[lane] && !engine_hits;
    assign port_read[lane] = lane_read[lane] || own_read[lane];
    assign port_addr[lane] = lane_read[lane] ? lane_addr[lane] : held_addr;

    always_comb begin
      port_write[lane] = 1'b0;
      port_waddr[lane] = '0;
      port_wdata[lane] = '0;
      if (clearing) begin
        port_write[lane] = 1'b1;
        port_waddr[lane] = clear_count[5:0];
      end else if (eng_coef_write[lane]) begin
        port_write[lane] = 1'b1;
        port_waddr[lane] = eng_coef_addr[lane];
        port_wdata[lane] = {28'd0, eng_coef_wdata[lane]};
      end else if (register_write && held_lane == 1'(lane)) begin
        port_write[lane] = 1'b1;
        port_waddr[lane] = held_addr;
        port_wdata[lane] = {28'd0, held_wdata};
      end
    end

    // Memory output register
    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued[lane] <= 1'b0;
        read_tracked[lane] <= 1'b0;
        own_issued[lane] <= 1'b0;
        addr_issued[lane] <= '0;
        snoop_valid[lane] <= 1'b0;
        snoop_addr[lane] <= '0;
        own_pending[lane] <= 1'b0;
      end else begin
        read_issued[lane] <= port_read[lane];
        read_tracked[lane] <= port_read[lane] && state == READING;
        own_issued[lane] <= own_read[lane];
        addr_issued[lane] <= port_addr[lane];
        snoop_valid[lane] <= read_issued[lane] && !own_issued[lane];
        snoop_addr[lane] <= addr_issued[lane];
        if (own_read[lane]) begin
          own_pending[lane] <= 1'b1;
        end else if (own_issued[lane]) begin
          own_pending[lane] <= 1'b0;
        end
      end
    end

    logic coef_clk;
    logic [35:0] coef_held;

    clock_gate u_output_gate (
      .clk        (clk),
      .enable     (read_issued[lane] || rst),
      .test_enable(test_enable),
      .gated_clk  (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst) begin
        coef_held <= '0;
      end else begin
        coef_held <= port_rdata[lane][35:0];
      end
    end

    assign lane_coef[lane] = coef_held;

    // Only a read issued after the request counts
    logic output_tracked;

    always_ff @(posedge clk) begin
      if (rst) begin
        output_tracked <= 1'b0;
      end else begin
        output_tracked <= read_tracked[lane];
      end
    end

    assign match[lane] = output_tracked && held_lane == 1'(lane) && snoop_addr[lane] == held_addr;
  end

  // Memories
  coef_ram_64x64 u_coef_lane0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .read        (port_read[0]),
    .raddr       (port_addr[0]),
    .rdata       (port_rdata[0]),
    .write       (port_write[0]),
    .waddr       (port_waddr[0]),
    .wdata       (port_wdata[0]),
    .test_command(test_command[0]),
    .test_report (test_report[0])
  );

  if (LANES > 1) begin : g_lane1
    coef_ram_64x64 u_coef_lane1 (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .read        (port_read[1]),
      .raddr       (port_addr[1]),
      .rdata       (port_rdata[1]),
      .write       (port_write[1]),
      .waddr       (port_waddr[1]),
      .wdata       (port_wdata[1]),
      .test_command(test_command[1]),
      .test_report (test_report[1])
    );
  end

  assign snoop_data = lane_coef;

  // Register request sequencing
  logic matched;

  assign matched = |match;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      held_lane <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      wait_count <= '0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_request) begin
            state <= reg_write ? WRITING : READING;
            held_lane <= reg_lane;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
            wait_count <= '0;
          end
        end
        READING: begin
          wait_count <= wait_count + 7'd1;
          if (matched) begin
            state <= IDLE;
            reg_done <= 1'b1;
            reg_rdata <= lane_coef[held_lane];
          end else if (wait_count == 7'(READ_TIMEOUT - 1)) begin
            state <= IDLE;
            reg_done <= 1'b1;
            reg_error <= 1'b1;
          end
        end
        WRITING: begin
          state <= IDLE;
          reg_done <= 1'b1;
          reg_error <= !register_write;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Checks
  port_and_engine_apart: assert property (@(posedge clk) disable iff (rst) register_write |-> !(|eng_coef_write))
    else $error("register and engine write a coefficient memory in one cycle");
  no_read_during_clear: assert property (@(posedge clk) disable iff (rst) clearing |-> !(|lane_read))
    else $error("lane read while the memories clear");

endmodule
