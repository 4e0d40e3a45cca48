// Seal notices, destination address table and packet headers of the four slices.
module amc_sealing_scheduler
  import amc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // SEAL NOTICES AND FLIT MARKERS
  input  logic [SLICES-1:0] notice_valid,
  input  logic [SLICES-1:0][LOCAL_BITS-1:0] notice_destination,
  input  logic [SLICES-1:0][2:0] notice_length,
  input  logic [SLICES-1:0] flit_valid,
  input  logic [SLICES-1:0] flit_first,
  input  logic [SLICES-1:0] flit_last,
  input  logic [SLICES-1:0] flit_poison,

  // TABLE WRITE
  input  logic table_write,
  input  logic [DEST_BITS-1:0] table_destination,
  input  logic [ADDRESS_BITS-1:0] table_address,

  // HEAD PACKETS
  output logic [SLICES-1:0] head_ready,
  output logic [SLICES-1:0] head_two_flits,
  output logic [SLICES-1:0][HEADER_BITS-1:0] head_header,
  input  logic [SLICES-1:0] start
);

  localparam int TABLES = 2;
  localparam int TABLE_ADDRESS_BITS = DEST_BITS - 1;

  logic [SLICES-1:0] lookup_request;
  logic [SLICES-1:0][LOCAL_BITS-1:0] lookup_destination;
  logic [SLICES-1:0] lookup_issue;
  logic [SLICES-1:0] lookup_return;
  logic [TABLES-1:0][ADDRESS_BITS-1:0] read_data;

  // HEADER QUEUES
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    amc_header_queue #(
      .SLICE(2'(slice))
    ) u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .notice_valid(notice_valid[slice]),
      .notice_destination(notice_destination[slice]),
      .notice_length(notice_length[slice]),
      .flit_valid(flit_valid[slice]),
      .flit_first(flit_first[slice]),
      .flit_last(flit_last[slice]),
      .flit_poison(flit_poison[slice]),
      .lookup_request(lookup_request[slice]),
      .lookup_destination(lookup_destination[slice]),
      .lookup_issue(lookup_issue[slice]),
      .lookup_return(lookup_return[slice]),
      .lookup_address(read_data[slice % TABLES]),
      .head_ready(head_ready[slice]),
      .head_two_flits(head_two_flits[slice]),
      .head_header(head_header[slice]),
      .start(start[slice])
    );
  end

  // ADDRESS TABLES
  // Table t holds the destinations with d[0] = t and serves slices t and t + 2,
  // which it addresses with d[11:1]. A configuration write takes the table for its
  // cycle and the lookups wait.
  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    localparam int LOWER = table_index;
    localparam int UPPER = table_index + TABLES;

    logic write_here;
    logic pick_upper;
    logic issue_lower;
    logic issue_upper;
    logic [TABLE_ADDRESS_BITS-1:0] address;
    logic prefer_upper_q;
    logic returning_q;
    logic returning_upper_q;

    assign write_here = table_write && table_destination[0] == 1'(table_index);
    assign pick_upper = lookup_request[UPPER] && (!lookup_request[LOWER] || prefer_upper_q);
    assign issue_lower = !write_here && lookup_request[LOWER] && !pick_upper;
    assign issue_upper = !write_here && pick_upper;
    assign address = write_here ? table_destination[DEST_BITS-1:1]
                   : pick_upper ? {lookup_destination[UPPER], 1'b1}
                   : {lookup_destination[LOWER], 1'b0};

    amc_ram_2048x39 u_table (
      .clk(clk),
      .chip_enable(write_here || issue_lower || issue_upper),
      .write_enable(write_here),
      .address(address),
      .write_data(table_address),
      .read_data(read_data[table_index])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        prefer_upper_q <= 1'b0;
        returning_q <= 1'b0;
        returning_upper_q <= 1'b0;
      end else begin
        if (issue_lower || issue_upper) begin
          prefer_upper_q <= issue_lower;
        end
        returning_q <= issue_lower || issue_upper;
        returning_upper_q <= issue_upper;
      end
    end

    assign lookup_issue[LOWER] = issue_lower;
    assign lookup_issue[UPPER] = issue_upper;
    assign lookup_return[LOWER] = returning_q && !returning_upper_q;
    assign lookup_return[UPPER] = returning_q && returning_upper_q;
  end

endmodule
