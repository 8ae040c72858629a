// Shared constants and types
package dpd_pkg;

  // Sample timing
  localparam int SAMPLE_PERIOD = 20;
  localparam int LATENCY = 64;
  localparam int INIT_CYCLES = 300;

  // Term arithmetic
  localparam int BASIS_LATENCY = 9;
  localparam int ENV_LATENCY = 3;
  localparam int MAX_TERMS = 20;

  // Capture
  localparam int WINDOW_SAMPLES = 256;
  localparam int ITERATION_SAMPLES = 50;

  // Matrix block exponent
  localparam int E_INIT = 13;
  localparam int E_MAX = 15;
  localparam int E_MIN = -15;

  // Core access operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_SWAP = 3'd2;
  localparam logic [2:0] OP_PINIT = 3'd3;
  localparam logic [2:0] OP_CLEAR = 3'd4;

  // Core access targets
  localparam logic [3:0] TARGET_COEF = 4'd0;
  localparam logic [3:0] TARGET_CAPTURE = 4'd1;
  localparam logic [3:0] TARGET_MATRIX = 4'd2;
  localparam logic [3:0] TARGET_STATUS = 4'd3;

  // Sticky flag positions
  localparam int FLAG_PRELOAD_U = 0;
  localparam int FLAG_PRELOAD_L = 1;
  localparam int FLAG_STROBE_ERR = 2;
  localparam int FLAG_WINDOW = 3;

  typedef struct packed {
    logic [17:0] theta1;
    logic [17:0] theta2;
    logic [17:0] theta3;
    logic [17:0] theta4;
    logic adapt;
    logic band;
    logic [3:0] lambda_n;
    logic freeze;
    logic [7:0] loop_delay;
    logic [7:0] first;
    logic [7:0] stride;
    logic [2:0] count;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    theta1: 18'h01000,
    theta2: 18'h02000,
    theta3: 18'h03000,
    theta4: 18'h04000,
    adapt: 1'b0,
    band: 1'b0,
    lambda_n: 4'd8,
    freeze: 1'b0,
    loop_delay: 8'd6,
    first: 8'd3,
    stride: 8'd50,
    count: 3'd5
  };

  // One transfer from the configuration side to the core
  typedef struct packed {
    logic commit;
    logic test_start;
    logic [7:0] test_mask;
    settings_t settings;
    logic [2:0] op;
    logic [3:0] target;
    logic [11:0] index;
    logic [17:0] wdata0;
    logic [17:0] wdata1;
  } core_request_t;

  // The core's answer
  typedef struct packed {
    logic err;
    logic [127:0] rdata;
  } core_response_t;

  // Memory self-test
  localparam int MBIST_MACROS = 8;
  localparam int MBIST_DRAIN = 80;

  // Controller to one collar
  typedef struct packed {
    logic hold;
    logic run;
    logic background;
  } mbist_command_t;

  // Collar to controller, one read that mismatched
  typedef struct packed {
    logic mismatch;
    logic [7:0] address;
    logic [2:0] element;
  } mbist_report_t;

endpackage
