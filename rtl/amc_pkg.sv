// Shared sizes and field layouts of the conveyor.
package amc_pkg;

  // SIZING
  localparam int LANES = 2;                // append lanes per slice, 1 to 3
  localparam int SLICES = 4;
  localparam int PORTS_IN = 4;
  localparam int PORTS_OUT = 2;

  // MESSAGES
  localparam int DEST_BITS = 12;
  localparam int LOCAL_BITS = 10;          // destination index inside a slice
  localparam int PAYLOAD_BITS = 256;
  localparam int KIND_BITS = 4;
  localparam int INGRESS_BITS = KIND_BITS + DEST_BITS + PAYLOAD_BITS;

  localparam logic [KIND_BITS-1:0] KIND_MESSAGE = 4'd0;
  localparam logic [KIND_BITS-1:0] KIND_CONFIG = 4'd1;

  // EGRESS
  localparam int FLIT_BITS = 512;
  localparam int HEADER_BITS = 64;
  localparam int ADDRESS_BITS = 39;        // network address in the destination table

  // CONFIGURATION REGISTERS
  localparam logic [3:0] REG_ADDRESS = 4'd0;
  localparam logic [3:0] REG_TIMEOUT = 4'd1;
  localparam logic [3:0] REG_PRESSURE = 4'd2;
  localparam logic [3:0] REG_FLUSH = 4'd3;
  localparam logic [3:0] REG_INJECT = 4'd4;

  localparam int TIMEOUT_BITS = 12;
  localparam int PRESSURE_BITS = 9;
  localparam int INJECT_BITS = 4;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_RESET = 12'd64;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_MAX = 12'd2048;
  localparam logic [PRESSURE_BITS-1:0] PRESSURE_RESET = 9'd16;
  localparam logic [PRESSURE_BITS-1:0] PRESSURE_MIN = 9'd16;

  // FLOW CONTROL
  localparam int FLIT_CREDITS = 10;        // per slice, equal to the top's flit buffer depth
  localparam int INPUT_ROWS = 12;          // slice input buffer depth in rows
  localparam int HOLD_ROWS = 2;            // hold is raised above this occupancy

  // SCAN
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_CHAINS + SLICES * SLICE_CHAINS;

endpackage
