// Wragby-AMC top level: ingress, four slices, sealing, eviction and egress.
module wragby_amc
  import amc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // INGRESS
  input  logic ingress0_valid,
  input  logic [INGRESS_BITS-1:0] ingress0_data,
  output logic ingress0_ready,
  input  logic ingress1_valid,
  input  logic [INGRESS_BITS-1:0] ingress1_data,
  output logic ingress1_ready,
  input  logic ingress2_valid,
  input  logic [INGRESS_BITS-1:0] ingress2_data,
  output logic ingress2_ready,
  input  logic ingress3_valid,
  input  logic [INGRESS_BITS-1:0] ingress3_data,
  output logic ingress3_ready,

  // EGRESS
  output logic egress0_valid,
  output logic [FLIT_BITS-1:0] egress0_data,
  output logic [HEADER_BITS-1:0] egress0_header,
  input  logic egress0_ready,
  output logic egress1_valid,
  output logic [FLIT_BITS-1:0] egress1_data,
  output logic [HEADER_BITS-1:0] egress1_header,
  input  logic egress1_ready,

  // SCAN
  input  logic scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int SEQUENCE_BITS = 7;        // counts more flits than a port can hold

  logic reset_n;

  // INGRESS PORTS
  logic [PORTS_IN-1:0] ingress_valid;
  logic [PORTS_IN-1:0][INGRESS_BITS-1:0] ingress_data;
  logic [PORTS_IN-1:0] ingress_ready;
  logic [PORTS_IN-1:0] head_valid;
  logic [PORTS_IN-1:0] head_config;
  logic [PORTS_IN-1:0][DEST_BITS-1:0] head_destination;
  logic [PORTS_IN-1:0][PAYLOAD_BITS-1:0] head_payload;
  logic [PORTS_IN-1:0] pop;
  logic initialised;
  logic config_take;

  // CROSSBAR TO STRIP
  logic [SLICES-1:0][LANES-1:0] lane_valid;
  logic [SLICES-1:0][LANES-1:0][LOCAL_BITS-1:0] lane_destination;
  logic [SLICES-1:0][LANES-1:0][PAYLOAD_BITS-1:0] lane_payload;
  logic [SLICES-1:0] lane_flush;
  logic [SLICES-1:0] append_hold;

  // CONFIGURATION
  logic [TIMEOUT_BITS-1:0] timeout;
  logic [PRESSURE_BITS-1:0] pressure;
  logic [INJECT_BITS-1:0] inject;
  logic table_write;
  logic [DEST_BITS-1:0] table_destination;
  logic [ADDRESS_BITS-1:0] table_address;

  // STRIP TO SLICE PINS
  logic [SLICES-1:0][LANES-1:0] slice_append_valid;
  logic [SLICES-1:0][LANES-1:0][LOCAL_BITS-1:0] slice_append_destination;
  logic [SLICES-1:0][LANES-1:0][PAYLOAD_BITS-1:0] slice_append_payload;
  logic [SLICES-1:0] slice_append_flush;
  logic [SLICES-1:0] slice_append_hold;
  logic [SLICES-1:0][TIMEOUT_BITS-1:0] slice_config_timeout;
  logic [SLICES-1:0][PRESSURE_BITS-1:0] slice_config_pressure;
  logic [SLICES-1:0][INJECT_BITS-1:0] slice_config_inject;
  logic [SLICES-1:0] slice_seal_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0] slice_seal_destination;
  logic [SLICES-1:0][2:0] slice_seal_length;
  logic [SLICES-1:0] slice_flit_valid;
  logic [SLICES-1:0] slice_flit_first;
  logic [SLICES-1:0] slice_flit_last;
  logic [SLICES-1:0][FLIT_BITS-1:0] slice_flit_data;
  logic [SLICES-1:0] slice_flit_poison;
  logic [SLICES-1:0] slice_credit_return;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // STRIP TO SCHEDULER AND ENGINE
  logic [SLICES-1:0] seal_valid;
  logic [SLICES-1:0][LOCAL_BITS-1:0] seal_destination;
  logic [SLICES-1:0][2:0] seal_length;
  logic [SLICES-1:0] flit_valid;
  logic [SLICES-1:0] flit_first;
  logic [SLICES-1:0] flit_last;
  logic [SLICES-1:0][FLIT_BITS-1:0] flit_data;
  logic [SLICES-1:0] flit_poison;
  logic [SLICES-1:0] credit;

  // HEADERS
  logic [SLICES-1:0] head_ready;
  logic [SLICES-1:0] head_two_flits;
  logic [SLICES-1:0][HEADER_BITS-1:0] head_header;
  logic [SLICES-1:0] start;

  // EGRESS PORTS
  logic [PORTS_OUT-1:0] port_open;
  logic [PORTS_OUT-1:0] port_fill;
  logic [PORTS_OUT-1:0][SEQUENCE_BITS-1:0] port_entered;
  logic [PORTS_OUT-1:0][SEQUENCE_BITS-1:0] port_exited;
  logic [PORTS_OUT-1:0] port_exit;
  logic [PORTS_OUT-1:0] port_flit_pending;
  logic [PORTS_OUT-1:0] port_flit_valid;
  logic [PORTS_OUT-1:0] port_flit_first;
  logic [PORTS_OUT-1:0][FLIT_BITS-1:0] port_flit_data;
  logic [PORTS_OUT-1:0][HEADER_BITS-1:0] port_flit_header;
  logic [PORTS_OUT-1:0] egress_valid;
  logic [PORTS_OUT-1:0][FLIT_BITS-1:0] egress_data;
  logic [PORTS_OUT-1:0][HEADER_BITS-1:0] egress_header;
  logic [PORTS_OUT-1:0] egress_ready;

  // RESET
  // The registered reset also drives the slices, which register it once more.
  amc_reset_pipeline #(
    .STAGES(2)
  ) u_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_n_out(reset_n)
  );

  // PORT BUNDLES
  assign ingress_valid = {ingress3_valid, ingress2_valid, ingress1_valid, ingress0_valid};
  assign ingress_data = {ingress3_data, ingress2_data, ingress1_data, ingress0_data};
  assign ingress0_ready = ingress_ready[0];
  assign ingress1_ready = ingress_ready[1];
  assign ingress2_ready = ingress_ready[2];
  assign ingress3_ready = ingress_ready[3];

  assign egress0_valid = egress_valid[0];
  assign egress0_data = egress_data[0];
  assign egress0_header = egress_header[0];
  assign egress1_valid = egress_valid[1];
  assign egress1_data = egress_data[1];
  assign egress1_header = egress_header[1];
  assign egress_ready = {egress1_ready, egress0_ready};

  // INGRESS
  for (genvar port = 0; port < PORTS_IN; port++) begin : g_ingress
    amc_ingress_port #(
      .ACCEPT_CONFIG(port == 0)
    ) u_port (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .initialised(initialised),
      .ingress_valid(ingress_valid[port]),
      .ingress_data(ingress_data[port]),
      .ingress_ready(ingress_ready[port]),
      .head_valid(head_valid[port]),
      .head_config(head_config[port]),
      .head_destination(head_destination[port]),
      .head_payload(head_payload[port]),
      .pop(pop[port])
    );
  end

  amc_ingress_crossbar u_crossbar (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_config(head_config),
    .head_destination(head_destination),
    .head_payload(head_payload),
    .pop(pop),
    .config_take(config_take),
    .append_hold(append_hold),
    .initialised(initialised),
    .lane_valid(lane_valid),
    .lane_destination(lane_destination),
    .lane_payload(lane_payload),
    .lane_flush(lane_flush)
  );

  // CONFIGURATION
  amc_configuration u_configuration (
    .clk(clk),
    .reset_n(reset_n),
    .config_take(config_take),
    .head_destination(head_destination[0]),
    .head_register(head_payload[0][PAYLOAD_BITS-1 -: 4]),
    .head_value(head_payload[0][ADDRESS_BITS-1:0]),
    .timeout(timeout),
    .pressure(pressure),
    .inject(inject),
    .table_write(table_write),
    .table_destination(table_destination),
    .table_address(table_address)
  );

  // STRIP REGISTERS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_strip
    amc_slice_strip u_strip (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .lane_valid(lane_valid[slice]),
      .lane_destination(lane_destination[slice]),
      .lane_payload(lane_payload[slice]),
      .lane_flush(lane_flush[slice]),
      .slice_append_valid(slice_append_valid[slice]),
      .slice_append_destination(slice_append_destination[slice]),
      .slice_append_payload(slice_append_payload[slice]),
      .slice_append_flush(slice_append_flush[slice]),
      .slice_append_hold(slice_append_hold[slice]),
      .append_hold(append_hold[slice]),
      .timeout(timeout),
      .pressure(pressure),
      .inject(inject),
      .slice_config_timeout(slice_config_timeout[slice]),
      .slice_config_pressure(slice_config_pressure[slice]),
      .slice_config_inject(slice_config_inject[slice]),
      .slice_seal_valid(slice_seal_valid[slice]),
      .slice_seal_destination(slice_seal_destination[slice]),
      .slice_seal_length(slice_seal_length[slice]),
      .seal_valid(seal_valid[slice]),
      .seal_destination(seal_destination[slice]),
      .seal_length(seal_length[slice]),
      .slice_flit_valid(slice_flit_valid[slice]),
      .slice_flit_first(slice_flit_first[slice]),
      .slice_flit_last(slice_flit_last[slice]),
      .slice_flit_data(slice_flit_data[slice]),
      .slice_flit_poison(slice_flit_poison[slice]),
      .flit_valid(flit_valid[slice]),
      .flit_first(flit_first[slice]),
      .flit_last(flit_last[slice]),
      .flit_data(flit_data[slice]),
      .flit_poison(flit_poison[slice]),
      .credit(credit[slice]),
      .slice_credit_return(slice_credit_return[slice])
    );
  end

  // SLICES
  amc_slice u_slice0 (
    .clk(clk),
    .rst_n(reset_n),
    .append_valid(slice_append_valid[0]),
    .append_destination(slice_append_destination[0]),
    .append_payload(slice_append_payload[0]),
    .append_flush(slice_append_flush[0]),
    .append_hold(slice_append_hold[0]),
    .seal_valid(slice_seal_valid[0]),
    .seal_destination(slice_seal_destination[0]),
    .seal_length(slice_seal_length[0]),
    .flit_valid(slice_flit_valid[0]),
    .flit_first(slice_flit_first[0]),
    .flit_last(slice_flit_last[0]),
    .flit_data(slice_flit_data[0]),
    .flit_poison(slice_flit_poison[0]),
    .credit_return(slice_credit_return[0]),
    .config_timeout(slice_config_timeout[0]),
    .config_pressure(slice_config_pressure[0]),
    .config_inject(slice_config_inject[0]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0]),
    .scan_out(slice_scan_out[0])
  );

  amc_slice u_slice1 (
    .clk(clk),
    .rst_n(reset_n),
    .append_valid(slice_append_valid[1]),
    .append_destination(slice_append_destination[1]),
    .append_payload(slice_append_payload[1]),
    .append_flush(slice_append_flush[1]),
    .append_hold(slice_append_hold[1]),
    .seal_valid(slice_seal_valid[1]),
    .seal_destination(slice_seal_destination[1]),
    .seal_length(slice_seal_length[1]),
    .flit_valid(slice_flit_valid[1]),
    .flit_first(slice_flit_first[1]),
    .flit_last(slice_flit_last[1]),
    .flit_data(slice_flit_data[1]),
    .flit_poison(slice_flit_poison[1]),
    .credit_return(slice_credit_return[1]),
    .config_timeout(slice_config_timeout[1]),
    .config_pressure(slice_config_pressure[1]),
    .config_inject(slice_config_inject[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1]),
    .scan_out(slice_scan_out[1])
  );

  amc_slice u_slice2 (
    .clk(clk),
    .rst_n(reset_n),
    .append_valid(slice_append_valid[2]),
    .append_destination(slice_append_destination[2]),
    .append_payload(slice_append_payload[2]),
    .append_flush(slice_append_flush[2]),
    .append_hold(slice_append_hold[2]),
    .seal_valid(slice_seal_valid[2]),
    .seal_destination(slice_seal_destination[2]),
    .seal_length(slice_seal_length[2]),
    .flit_valid(slice_flit_valid[2]),
    .flit_first(slice_flit_first[2]),
    .flit_last(slice_flit_last[2]),
    .flit_data(slice_flit_data[2]),
    .flit_poison(slice_flit_poison[2]),
    .credit_return(slice_credit_return[2]),
    .config_timeout(slice_config_timeout[2]),
    .config_pressure(slice_config_pressure[2]),
    .config_inject(slice_config_inject[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2]),
    .scan_out(slice_scan_out[2])
  );

  amc_slice u_slice3 (
    .clk(clk),
    .rst_n(reset_n),
    .append_valid(slice_append_valid[3]),
    .append_destination(slice_append_destination[3]),
    .append_payload(slice_append_payload[3]),
    .append_flush(slice_append_flush[3]),
    .append_hold(slice_append_hold[3]),
    .seal_valid(slice_seal_valid[3]),
    .seal_destination(slice_seal_destination[3]),
    .seal_length(slice_seal_length[3]),
    .flit_valid(slice_flit_valid[3]),
    .flit_first(slice_flit_first[3]),
    .flit_last(slice_flit_last[3]),
    .flit_data(slice_flit_data[3]),
    .flit_poison(slice_flit_poison[3]),
    .credit_return(slice_credit_return[3]),
    .config_timeout(slice_config_timeout[3]),
    .config_pressure(slice_config_pressure[3]),
    .config_inject(slice_config_inject[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3]),
    .scan_out(slice_scan_out[3])
  );

  // SCAN
  // The top's own chains are stitched in the flow, so their ports are tied off here.
  assign slice_scan_in = scan_in[SCAN_PORTS-1:TOP_CHAINS];
  assign scan_out = {slice_scan_out, {TOP_CHAINS{1'b0}}};

  // SEALING SCHEDULER
  amc_sealing_scheduler u_scheduler (
    .clk(clk),
    .reset_n(reset_n),
    .notice_valid(seal_valid),
    .notice_destination(seal_destination),
    .notice_length(seal_length),
    .flit_valid(flit_valid),
    .flit_first(flit_first),
    .flit_last(flit_last),
    .flit_poison(flit_poison),
    .table_write(table_write),
    .table_destination(table_destination),
    .table_address(table_address),
    .head_ready(head_ready),
    .head_two_flits(head_two_flits),
    .head_header(head_header),
    .start(start)
  );

  // EVICTION ENGINE
  amc_eviction_engine #(
    .SEQUENCE_BITS(SEQUENCE_BITS)
  ) u_engine (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .flit_valid(flit_valid),
    .flit_data(flit_data),
    .credit(credit),
    .head_ready(head_ready),
    .head_two_flits(head_two_flits),
    .head_header(head_header),
    .start(start),
    .port_open(port_open),
    .port_fill(port_fill),
    .port_entered(port_entered),
    .port_exited(port_exited),
    .port_exit(port_exit),
    .port_flit_pending(port_flit_pending),
    .port_flit_valid(port_flit_valid),
    .port_flit_first(port_flit_first),
    .port_flit_data(port_flit_data),
    .port_flit_header(port_flit_header)
  );

  // EGRESS PORTS
  for (genvar port = 0; port < PORTS_OUT; port++) begin : g_egress
    amc_egress_port #(
      .SEQUENCE_BITS(SEQUENCE_BITS)
    ) u_port (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .flit_pending(port_flit_pending[port]),
      .flit_valid(port_flit_valid[port]),
      .flit_first(port_flit_first[port]),
      .flit_data(port_flit_data[port]),
      .flit_header(port_flit_header[port]),
      .port_open(port_open[port]),
      .port_fill(port_fill[port]),
      .port_entered(port_entered[port]),
      .port_exited(port_exited[port]),
      .port_exit(port_exit[port]),
      .egress_valid(egress_valid[port]),
      .egress_data(egress_data[port]),
      .egress_header(egress_header[port]),
      .egress_ready(egress_ready[port])
    );
  end

endmodule
