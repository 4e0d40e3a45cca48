// Stimulus and monitor classes of the conveyor testbench.
package amc_bench_pkg;

  import amc_pkg::*;
  import amc_reference::*;

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats from its seed alone.
  class amc_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9e3779b97f4a7c15 ^ (64'(unsigned'(seed)) * 64'hbf58476d1ce4e5b9);
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // INGRESS ITEMS
  typedef struct {
    logic [KIND_BITS-1:0] kind;
    int destination;
    logic [PAYLOAD_BITS-1:0] payload;
    int serial;
    int earliest;                            // first cycle the item may be offered
  } item_t;

  class amc_port_driver;
    int port;
    item_t items [$];
    int accepted;
    int last_accept_cycle;

    function new(int port_number);
      port = port_number;
      accepted = 0;
      last_accept_cycle = -1;
    endfunction

    function bit offering(int now);
      return items.size() > 0 && items[0].earliest <= now;
    endfunction

    function logic [INGRESS_BITS-1:0] data();
      if (items.size() == 0) return '0;
      return {items[0].kind, DEST_BITS'(items[0].destination), items[0].payload};
    endfunction

    function item_t take(int now);
      item_t item = items.pop_front();
      accepted++;
      last_accept_cycle = now;
      return item;
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // EGRESS MONITOR
  // Sampled once a cycle; gives back a packet when its last flit has been taken.
  class amc_egress_monitor;
    int port;
    bit previous_valid;
    bit previous_ready;
    logic [FLIT_BITS-1:0] previous_data;
    logic [HEADER_BITS-1:0] previous_header;
    int waiting_since;
    bit second_due;
    bit second_expected_now;
    amc_packet current;
    int flits;
    int errors_seen;
    string fault;

    function new(int port_number);
      port = port_number;
      flits = 0;
      restart();
    endfunction

    function void restart();
      previous_valid = 1'b0;
      previous_ready = 1'b0;
      previous_data = '0;
      previous_header = '0;
      waiting_since = -1;
      second_due = 1'b0;
      second_expected_now = 1'b0;
      current = null;
    endfunction

    // Returns a finished packet or null. fault holds the first broken rule of this cycle.
    function amc_packet sample(int now, logic valid, logic ready, logic [FLIT_BITS-1:0] data, logic [HEADER_BITS-1:0] header);
      amc_packet finished = null;
      int count;
      fault = "";

      if (valid === 1'bx || valid === 1'bz) begin
        fault = "valid is unknown";
        return null;
      end

      // held flit must stay while not taken
      if (previous_valid && !previous_ready) begin
        if (valid !== 1'b1) fault = "valid fell before the flit was taken";
        else if (data !== previous_data) fault = "data changed while valid and not ready";
        else if (header !== previous_header) fault = "header changed while valid and not ready";
      end
      if (second_expected_now && valid !== 1'b1) fault = "bubble between the two flits of a packet";
      second_expected_now = 1'b0;

      if (valid === 1'b1 && !second_due && waiting_since < 0) waiting_since = now;

      if (valid === 1'b1 && ready === 1'b1) begin
        flits++;
        if (!second_due) begin
          current = new();
          current.port = port;
          current.header = header;
          current.flit[0] = data;
          current.flit[1] = '0;
          current.flits = 1;
          current.first_valid_cycle = waiting_since;
          current.first_cycle = now;
          current.last_cycle = now;
          waiting_since = -1;
          count = int'(header[53:51]);
          if (header[54] !== 1'b1) begin
            fault = "first flit without start-of-packet bit 54";
          end
          if (count > 2 && count <= CHUNK_MESSAGES) begin
            second_due = 1'b1;
            second_expected_now = 1'b1;
          end else begin
            finished = current;
            current = null;
          end
        end else begin
          if (header !== '0) fault = $sformatf("second flit header 0x%016h is not zero", header);
          current.flit[1] = data;
          current.flits = 2;
          current.last_cycle = now;
          second_due = 1'b0;
          finished = current;
          current = null;
        end
      end

      previous_valid = valid === 1'b1;
      previous_ready = ready === 1'b1;
      previous_data = data;
      previous_header = header;
      return finished;
    endfunction

    function bit busy();
      return second_due || previous_valid;
    endfunction
  endclass

endpackage
