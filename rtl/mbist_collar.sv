// Self-test collar of one memory macro.
// While the controller holds the macro, a 2:1 multiplexer on every macro input
// passes the collar's own March C- sequence in place of the functional
// controls, one operation per cycle from a run pulse on. Each read is checked
// against its expected word in two registered stages, and a mismatch goes back
// to the controller as a pulse with the address and element of the read.
module mbist_collar
  import dpd_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_enable,

  // Controller
  input  mbist_command_t                  command,
  output mbist_report_t                   report,

  // Functional side. A two-port macro reads at address 0 with func_enable and
  // writes at address 1 with func_write.
  input  logic                            func_enable,
  input  logic                            func_write,
  input  logic [TWO_PORT:0][ADDR_BITS-1:0] func_addr,
  input  logic [DATA_BITS-1:0]            func_wdata,

  // Macro pins
  output logic                            macro_enable,
  output logic                            macro_write,
  output logic [TWO_PORT:0][ADDR_BITS-1:0] macro_addr,
  output logic [DATA_BITS-1:0]            macro_wdata,
  input  logic [DATA_BITS-1:0]            macro_rdata
);

  localparam int SLICES = DATA_BITS / 16;
  localparam int PORTS = TWO_PORT ? 2 : 1;

  // Macro select
  logic holding;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
    end else begin
      holding <= command.hold;
    end
  end

  // March sequence, one operation ahead of the macro
  logic                 running;
  logic                 background;
  logic [2:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] address;
  logic                 down;
  logic                 paired;
  logic                 top;

  assign down = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign top = down ? address == '0 : address == '1;

  logic                 next_running;
  logic                 next_background;
  logic [2:0]           next_element;
  logic                 next_second;
  logic [ADDR_BITS-1:0] next_address;

  always_comb begin
    next_running = running;
    next_background = background;
    next_element = element;
    next_second = second;
    next_address = address;
    if (command.run) begin
      next_running = 1'b1;
      next_background = command.background;
      next_element = 3'd0;
      next_second = 1'b0;
      next_address = '0;
    end else if (running) begin
      if (paired && !second) begin
        next_second = 1'b1;
      end else begin
        next_second = 1'b0;
        if (!top) begin
          next_address = down ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          next_running = 1'b0;
        end else begin
          next_element = element + 3'd1;
          next_address = (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  // Operation and data of the next cycle. Writes are element 0 and the second
  // operation at an address. Elements 1 and 3 read 0 and write 1, elements 2
  // and 4 the other way round.
  logic next_is_write;
  logic next_value;
  logic next_even;
  logic next_odd;

  assign next_is_write = next_element == 3'd0 || next_second;
  assign next_value = (next_element == 3'd1 || next_element == 3'd3) ? next_second
                    : (next_element == 3'd2 || next_element == 3'd4) ? !next_second
                    : 1'b0;
  assign next_even = next_value ^ (next_background && !next_address[0]);
  assign next_odd = next_value ^ (next_background && next_address[0]);

  // Each 16-bit slice of the word has its own pair of pattern flops
  logic              op_enable;
  logic              op_write;
  logic [SLICES-1:0] data_even;
  logic [SLICES-1:0] data_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      op_enable <= 1'b0;
      op_write <= 1'b0;
      data_even <= '0;
      data_odd <= '0;
    end else begin
      running <= next_running;
      background <= next_background;
      element <= next_element;
      second <= next_second;
      address <= next_address;
      op_enable <= next_running && !(TWO_PORT && next_is_write);
      op_write <= next_running && next_is_write;
      data_even <= {SLICES{next_even}};
      data_odd <= {SLICES{next_odd}};
    end
  end

  // Multiplexer. Scan shift turns every macro enable off, on both paths.
  logic functional_allowed;
  logic collar_allowed;

  assign functional_allowed = !holding && !test_enable;
  assign collar_allowed = holding && !test_enable;
  assign macro_enable = (func_enable && functional_allowed) || (op_enable && collar_allowed);

  if (TWO_PORT) begin : g_write_enable
    assign macro_write = (func_write && functional_allowed) || (op_write && collar_allowed);
  end else begin : g_write_select
    assign macro_write = holding ? op_write : func_write;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_addr
    assign macro_addr[port] = holding ? address : func_addr[port];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_wdata
    assign macro_wdata[slice*16 +: 16] = holding ? {8{data_odd[slice], data_even[slice]}}
                                                 : func_wdata[slice*16 +: 16];
  end

  // Read check, first the expectation in step with the macro output
  logic              check;
  logic [SLICES-1:0] expect_even;
  logic [SLICES-1:0] expect_odd;
  logic [7:0]        check_address;
  logic [2:0]        check_element;
  logic [SLICES-1:0] slice_bad;
  logic [7:0]        compared_address;
  logic [2:0]        compared_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      expect_even <= '0;
      expect_odd <= '0;
      check_address <= '0;
      check_element <= '0;
      slice_bad <= '0;
      compared_address <= '0;
      compared_element <= '0;
      report <= '0;
    end else begin
      check <= TWO_PORT ? op_enable : op_enable && !op_write;
      expect_even <= data_even;
      expect_odd <= data_odd;
      check_address <= 8'(address);
      check_element <= element;

      for (int slice = 0; slice < SLICES; slice++) begin
        slice_bad[slice] <= check && |(macro_rdata[slice*16 +: 16] ^ {8{expect_odd[slice], expect_even[slice]}});
      end
      compared_address <= check_address;
      compared_element <= check_element;

      report.mismatch <= |slice_bad;
      report.address <= compared_address;
      report.element <= compared_element;
    end
  end

  // Checks
  functional_held: assert property (@(posedge clk) disable iff (rst) holding |-> !func_enable && !(TWO_PORT && func_write))
    else $error("functional access to a macro that its collar holds");

endmodule
