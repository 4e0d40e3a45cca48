// Two-entry skid register and kind decode of one ingress port.
module amc_ingress_port
  import amc_pkg::*;
#(
  parameter bit ACCEPT_CONFIG = 1'b0       // configuration writes are taken on this port
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic initialised,
  input  logic ingress_valid,
  input  logic [INGRESS_BITS-1:0] ingress_data,
  output logic ingress_ready,
  output logic head_valid,
  output logic head_config,
  output logic [DEST_BITS-1:0] head_destination,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  input  logic pop
);

  localparam int ENTRY_BITS = 1 + DEST_BITS + PAYLOAD_BITS;

  logic [KIND_BITS-1:0] kind;
  logic is_message;
  logic is_config;
  logic push;
  logic [ENTRY_BITS-1:0] incoming;

  logic head_valid_q;
  logic skid_valid_q;
  logic ready_q;
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] skid_q;

  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_enable;
  logic skid_enable;
  logic head_clock;
  logic skid_clock;

  // KIND DECODE
  // Other kinds, and configuration writes where they are not taken, complete the
  // handshake and are not stored.
  assign kind = ingress_data[INGRESS_BITS-1 -: KIND_BITS];
  assign is_message = kind == KIND_MESSAGE;
  assign is_config = ACCEPT_CONFIG && kind == KIND_CONFIG;
  assign push = ingress_valid && ready_q && (is_message || is_config);
  assign incoming = {is_config, ingress_data[DEST_BITS+PAYLOAD_BITS-1:0]};

  // ENTRY CONTROL
  assign head_free = !head_valid_q || pop;
  assign head_load = head_free && (skid_valid_q || push);
  assign skid_load = push && (!head_free || skid_valid_q);
  assign head_valid_next = head_load || !head_free;
  assign skid_valid_next = skid_load || (skid_valid_q && !head_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q <= initialised && !(head_valid_next && skid_valid_next);
    end
  end

  // ENTRY DATA
  // The clock gates open on registered state and the crossbar's pop only, not on the arriving
  // transfer: a gate's clock comes early, ahead of its branch of the tree, and the valid and kind
  // bits arrive late from the pin. A register whose gate opens without a transfer takes the idle
  // input, and its valid flag, which does follow the transfer, stays low.
  assign head_enable = head_free;
  assign skid_enable = !skid_valid_q || head_free;

  amc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= skid_valid_q ? skid_q : incoming;
  end

  amc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_q <= incoming;
  end

  // OUTPUTS
  assign ingress_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_config = head_q[ENTRY_BITS-1];
  assign head_destination = head_q[PAYLOAD_BITS +: DEST_BITS];
  assign head_payload = head_q[PAYLOAD_BITS-1:0];

endmodule
