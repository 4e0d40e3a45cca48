// Header information of the packets of one slice, in seal order.
module amc_header_queue
  import amc_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic clk,
  input  logic reset_n,

  // SEAL NOTICES
  input  logic notice_valid,
  input  logic [LOCAL_BITS-1:0] notice_destination,
  input  logic [2:0] notice_length,

  // FLIT MARKERS
  input  logic flit_valid,
  input  logic flit_first,
  input  logic flit_last,
  input  logic flit_poison,

  // ADDRESS LOOKUP
  output logic lookup_request,
  output logic [LOCAL_BITS-1:0] lookup_destination,
  input  logic lookup_issue,
  input  logic lookup_return,
  input  logic [ADDRESS_BITS-1:0] lookup_address,

  // HEAD PACKET
  output logic head_ready,
  output logic head_two_flits,
  output logic [HEADER_BITS-1:0] head_header,
  input  logic start
);

  // One entry per flit credit covers every notice: an entry is taken with the
  // chunk's credits and freed when its packet starts, before any credit returns.
  localparam int ENTRIES = FLIT_CREDITS;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] found_q;        // address read back
  logic [ENTRIES-1:0] complete_q;     // last flit in the flit buffer
  logic [ENTRIES-1:0] error_q;
  logic [LOCAL_BITS-1:0] destination_q [ENTRIES];
  logic [2:0] length_q [ENTRIES];
  logic [ADDRESS_BITS-1:0] address_q [ENTRIES];

  logic [POINTER_BITS-1:0] notice_pointer_q;
  logic [POINTER_BITS-1:0] lookup_pointer_q;
  logic [POINTER_BITS-1:0] return_pointer_q;
  logic [POINTER_BITS-1:0] receive_pointer_q;
  logic [ENTRIES-1:0] start_select_q;                          // one-hot
  logic [COUNT_BITS-1:0] lookups_waiting_q;
  logic error_accumulator_q;
  logic packet_error;
  logic [ENTRIES-1:0] valid_next;
  logic [LOCAL_BITS-1:0] head_destination;
  logic [2:0] head_length;
  logic [ADDRESS_BITS-1:0] head_address;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // POISON OF THE ARRIVING PACKET
  assign packet_error = flit_poison || (!flit_first && error_accumulator_q);

  // FLAGS AND POINTERS
  always_comb begin
    valid_next = valid_q;
    if (notice_valid) begin
      valid_next[notice_pointer_q] = 1'b1;
    end
    if (start) begin
      valid_next = valid_next & ~start_select_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      found_q <= '0;
      complete_q <= '0;
      error_q <= '0;
      notice_pointer_q <= '0;
      lookup_pointer_q <= '0;
      return_pointer_q <= '0;
      receive_pointer_q <= '0;
      start_select_q <= ENTRIES'(1);
      lookups_waiting_q <= '0;
      error_accumulator_q <= 1'b0;
    end else begin
      valid_q <= valid_next;

      if (notice_valid) begin
        found_q[notice_pointer_q] <= 1'b0;
        complete_q[notice_pointer_q] <= 1'b0;
        notice_pointer_q <= advance(notice_pointer_q);
      end

      lookups_waiting_q <= lookups_waiting_q + COUNT_BITS'(notice_valid) - COUNT_BITS'(lookup_issue);

      if (lookup_issue) begin
        lookup_pointer_q <= advance(lookup_pointer_q);
      end

      if (lookup_return) begin
        found_q[return_pointer_q] <= 1'b1;
        return_pointer_q <= advance(return_pointer_q);
      end

      if (flit_valid) begin
        error_accumulator_q <= packet_error;
      end

      if (flit_valid && flit_last) begin
        complete_q[receive_pointer_q] <= 1'b1;
        error_q[receive_pointer_q] <= packet_error;
        receive_pointer_q <= advance(receive_pointer_q);
      end

      if (start) begin
        start_select_q <= {start_select_q[ENTRIES-2:0], start_select_q[ENTRIES-1]};
      end
    end
  end

  // ENTRY DATA
  always_ff @(posedge clk) begin
    if (notice_valid) begin
      destination_q[notice_pointer_q] <= notice_destination;
      length_q[notice_pointer_q] <= notice_length;
    end
    if (lookup_return) begin
      address_q[return_pointer_q] <= lookup_address;
    end
  end

  // LOOKUP REQUEST
  assign lookup_request = lookups_waiting_q != '0;
  assign lookup_destination = destination_q[lookup_pointer_q];

  // HEAD PACKET
  // The head entry is chosen by a one-hot pointer, which keeps the ready flag and
  // the header short ahead of the egress arbitration.
  assign head_ready = |(start_select_q & valid_q & found_q & complete_q);

  always_comb begin
    head_destination = '0;
    head_length = '0;
    head_address = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (start_select_q[entry]) begin
        head_destination = head_destination | destination_q[entry];
        head_length = head_length | length_q[entry];
        head_address = head_address | address_q[entry];
      end
    end
  end

  assign head_two_flits = head_length > 3'd2;

  always_comb begin
    head_header = '0;
    head_header[ADDRESS_BITS-1:0] = head_address;
    head_header[ADDRESS_BITS +: DEST_BITS] = {head_destination, SLICE};
    head_header[ADDRESS_BITS + DEST_BITS +: 3] = head_length;
    head_header[ADDRESS_BITS + DEST_BITS + 3] = 1'b1;
    head_header[ADDRESS_BITS + DEST_BITS + 4] = |(start_select_q & error_q);
  end

endmodule
