// Transaction-level reference model of the conveyor, with the checks of every egress packet.
package amc_reference;

  import amc_pkg::*;

  // LIMITS FROM THE INTERFACE SPECIFICATION
  localparam int CHUNK_MESSAGES = 4;
  localparam int POOL_CHUNKS = 256;
  localparam int TICK_CYCLES = 16;
  localparam int SEAL_BOUND = 4160;          // tick rounding, sweep pass and pipelines of a timeout or pressure seal
  localparam int SEAL_TO_EGRESS_LIMIT = 18;
  localparam int SETTING_DELAY = 6;          // TIMEOUT, PRESSURE and INJECT in use after a write with port 0 clear
  localparam int TABLE_DELAY = 10;           // ADDRESS write in the table after a write with port 0 clear
  localparam int FLUSH_DEADLINE = 8192;
  localparam int ADDRESS_OLD_LIMIT = 2;      // a first flit this soon after an ADDRESS write carries the old value
  localparam int ADDRESS_NEW_LIMIT = 96;     // later first flits carry the new one while egress flows
  localparam int ADDRESS_READY_BEFORE = 64;
  localparam int RESET_ADDRESS_WINDOW = 10;  // ADDRESS writes this close before a reset may be lost
  localparam int NEVER = 32'h7fffffff;
  localparam int WORDS = PAYLOAD_BITS / 64;

  // The free count that pressure compares may trail the chunks in use by the prefetched
  // and reserved chunks, so the model allows pressure seals this many chunks early.
  localparam int PRESSURE_SLACK = 32;

  // RECORDS
  typedef struct {
    int serial;
    int port;
    int destination;
    logic [PAYLOAD_BITS-1:0] payload;
    int accept_cycle;
    bit delivered;
    bit lost;
  } message_t;

  // One configuration write or reset value. It is in force for sure from cycle settled;
  // a write that port 0 was not clear for settles when a later port 0 message leaves.
  class amc_setting;
    int cycle;
    logic [ADDRESS_BITS-1:0] value;
    bit clear;
    bit doubtful;
    int settled;

    function new(int at, logic [ADDRESS_BITS-1:0] setting_value, bit port_clear, int delay);
      cycle = at;
      value = setting_value;
      clear = port_clear;
      doubtful = 1'b0;
      settled = port_clear ? at + delay : NEVER;
    endfunction
  endclass

  typedef struct {
    int serial;
    int cycle;
    string reason;
  } deadline_t;

  // One packet as seen at an egress port
  class amc_packet;
    int port;
    logic [HEADER_BITS-1:0] header;
    logic [FLIT_BITS-1:0] flit [2];
    int flits;
    int first_valid_cycle;
    int first_cycle;
    int last_cycle;
    int destination;
    int count;
    int serial [CHUNK_MESSAGES];
    int seal_accept_cycle;                   // acceptance of the message that filled the chunk, or -1
    int latency;                             // first valid flit after that acceptance, or -1

    function new();
      flits = 0;
      first_valid_cycle = -1;
      first_cycle = -1;
      last_cycle = -1;
      destination = -1;
      count = 0;
      seal_accept_cycle = -1;
      latency = -1;
      foreach (serial[slot]) serial[slot] = 0;
    endfunction
  endclass

  // PAYLOADS
  // Every 64-bit word of a payload carries the message's serial in its upper half, so a
  // message is still known when one word of it arrives with an uncorrectable error.
  function automatic logic [31:0] payload_hash(int serial, int word);
    logic [31:0] value;
    value = 32'(serial) * 32'h9e3779b1 + 32'(word) * 32'h85ebca6b + 32'h27d4eb2f;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] make_payload(int serial);
    logic [PAYLOAD_BITS-1:0] payload;
    for (int word = 0; word < WORDS; word++) begin
      payload[64*word +: 64] = {32'(serial), payload_hash(serial, word)};
    end
    return payload;
  endfunction

  // CONVEYOR MODEL
  class amc_conveyor_model;

    int errors;
    int printed_errors;
    int cycle;
    int resets;
    int packets;
    int delivered;
    int worst_latency;
    int addresses_checked;

    message_t messages [int];
    int pending [int][$];                    // serials per destination and port, in acceptance order
    bit dropped [int];
    int outstanding [SLICES];
    int outstanding_history [SLICES][$];     // per cycle, messages accepted and not yet out
    amc_setting timeout_history [$];
    amc_setting pressure_history [$];
    amc_setting inject_history [$];
    amc_setting address_history [int][$];
    amc_setting unsettled [$];
    int flush_cycles [$];
    int last_port0_message;
    int last_flush;
    int stall_start [$];                     // cycles with an egress ready low, as intervals
    int stall_end [$];
    deadline_t deadlines [$];
    int destination_last_port [int];
    int destination_last_cycle [int];
    int slice_last_port [SLICES];
    int slice_last_cycle [SLICES];
    int watch_ticks;                         // TIMEOUT held while chunks opened from watch_from are judged, 0 for none
    int watch_from;
    int watched_packets;
    int watch_earliest;                      // least and most F - (O + 16 T) seen
    int watch_latest;

    function new();
      errors = 0;
      printed_errors = 0;
      cycle = 0;
      resets = 0;
      packets = 0;
      delivered = 0;
      worst_latency = -1;
      addresses_checked = 0;
      last_port0_message = -1;
      last_flush = -1;
      watch_ticks = 0;
      watch_from = NEVER;
      watched_packets = 0;
      foreach (outstanding[slice]) begin
        outstanding[slice] = 0;
        slice_last_port[slice] = -1;
        slice_last_cycle[slice] = -1;
      end
    endfunction

    // REPORTING
    function void error(string text);
      errors++;
      if (printed_errors < 40) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, text);
        printed_errors++;
      end
    endfunction

    // TIME
    function void tick(int now, bit egress_flowing);
      message_t message;
      cycle = now;
      foreach (outstanding[slice]) begin
        while (outstanding_history[slice].size() < now) outstanding_history[slice].push_back(outstanding[slice]);
        outstanding_history[slice].push_back(outstanding[slice]);
      end
      if (!egress_flowing) begin
        if (stall_end.size() > 0 && stall_end[$] == now - 1) begin
          stall_end[$] = now;
        end else begin
          stall_start.push_back(now);
          stall_end.push_back(now);
        end
      end
      for (int index = deadlines.size() - 1; index >= 0; index--) begin
        message = messages[deadlines[index].serial];
        if (message.delivered || message.lost) begin
          deadlines.delete(index);
        end else if (now > deadlines[index].cycle) begin
          error($sformatf("message %0d to 0x%03h (port %0d, accepted cycle %0d) not out by cycle %0d: %s",
                          message.serial, message.destination, message.port, message.accept_cycle,
                          deadlines[index].cycle, deadlines[index].reason));
          deadlines.delete(index);
        end
      end
    endfunction

    function bit egress_flowed(int from, int to);
      for (int index = stall_end.size() - 1; index >= 0 && stall_end[index] >= from; index--) begin
        if (stall_start[index] <= to) return 1'b0;
      end
      return 1'b1;
    endfunction

    // RESET
    // Registers return to their reset values and every message in the block is gone.
    // The address table is a memory and keeps its entries, except that writes shortly
    // before the reset may be lost.
    function void reset(int first_low, int now);
      amc_setting setting;
      int serials [$];
      amc_setting writes [$];
      resets++;
      foreach (pending[key]) begin
        serials = pending[key];
        foreach (serials[index]) messages[serials[index]].lost = 1'b1;
      end
      pending.delete();
      foreach (outstanding[slice]) begin
        outstanding[slice] = 0;
        slice_last_port[slice] = -1;
        slice_last_cycle[slice] = -1;
      end
      destination_last_port.delete();
      destination_last_cycle.delete();
      deadlines.delete();
      last_port0_message = -1;
      last_flush = -1;
      flush_cycles.delete();
      watch_ticks = 0;
      foreach (unsettled[index]) begin
        if (unsettled[index].cycle < first_low) unsettled[index].doubtful = 1'b1;
      end
      unsettled.delete();
      setting = new(now, ADDRESS_BITS'(TIMEOUT_RESET), 1'b1, 0);
      timeout_history.push_back(setting);
      setting = new(now, ADDRESS_BITS'(PRESSURE_RESET), 1'b1, 0);
      pressure_history.push_back(setting);
      setting = new(now, '0, 1'b1, 0);
      inject_history.push_back(setting);
      foreach (address_history[entry]) begin
        writes = address_history[entry];
        foreach (writes[index]) begin
          if (writes[index].cycle >= first_low - RESET_ADDRESS_WINDOW) writes[index].doubtful = 1'b1;
        end
      end
    endfunction

    // INGRESS
    function void accept_message(int port, int destination, logic [PAYLOAD_BITS-1:0] payload, int serial, int now);
      message_t message;
      message.serial = serial;
      message.port = port;
      message.destination = destination;
      message.payload = payload;
      message.accept_cycle = now;
      message.delivered = 1'b0;
      message.lost = 1'b0;
      messages[serial] = message;
      pending[destination * PORTS_IN + port].push_back(serial);
      outstanding[destination % SLICES]++;
      if (port == 0) last_port0_message = now;
    endfunction

    function void accept_dropped(int serial);
      dropped[serial] = 1'b1;
    endfunction

    // Port 0 is clear for a write when every message it took before has left and no
    // FLUSH came after the last of them.
    function bit port0_clear();
      foreach (pending[key]) begin
        if (key % PORTS_IN == 0) return 1'b0;
      end
      return !(last_flush >= 0 && last_flush > last_port0_message);
    endfunction

    function void accept_config(logic [3:0] register_number, int destination, logic [ADDRESS_BITS-1:0] value, int now);
      amc_setting setting;
      int serials [$];
      bit clear = port0_clear();
      case (register_number)
        REG_ADDRESS: begin
          setting = new(now, value, clear, TABLE_DELAY);
          address_history[destination].push_back(setting);
        end
        REG_TIMEOUT: begin
          setting = new(now, value, clear, SETTING_DELAY);
          timeout_history.push_back(setting);
        end
        REG_PRESSURE: begin
          setting = new(now, value, clear, SETTING_DELAY);
          pressure_history.push_back(setting);
        end
        REG_INJECT: begin
          setting = new(now, value, clear, SETTING_DELAY);
          inject_history.push_back(setting);
        end
        REG_FLUSH: begin
          flush_cycles.push_back(now);
          last_flush = now;
          foreach (pending[key]) begin
            if (key % PORTS_IN == 0) begin
              serials = pending[key];
              foreach (serials[index]) expect_by(serials[index], now + FLUSH_DEADLINE, "a flush seals every earlier port 0 message");
            end
          end
        end
        default: ;
      endcase
      if (setting != null && !clear) unsettled.push_back(setting);
    endfunction

    function void expect_by(int serial, int deadline, string reason);
      deadline_t entry;
      entry.serial = serial;
      entry.cycle = deadline;
      entry.reason = reason;
      deadlines.push_back(entry);
    endfunction

    // QUERIES
    function int pending_messages();
      int total = 0;
      foreach (pending[key]) total += pending[key].size();
      return total;
    endfunction

    function void report_pending(int limit);
      int shown = 0;
      int serials [$];
      foreach (pending[key]) begin
        serials = pending[key];
        foreach (serials[index]) begin
          if (shown < limit) begin
            error($sformatf("message %0d to 0x%03h from port %0d, accepted cycle %0d, never came out",
                            serials[index], key / PORTS_IN, key % PORTS_IN, messages[serials[index]].accept_cycle));
          end
          shown++;
        end
      end
      if (shown > limit) error($sformatf("%0d more messages never came out", shown - limit));
    endfunction

    // Settings that may be in force at some time between two cycles
    function automatic void settings_between(input amc_setting history [$], input int from, input int to,
                                             output amc_setting found [$]);
      int base = -1;
      found.delete();
      foreach (history[index]) begin
        if (history[index].settled <= from) base = index;
      end
      if (base >= 0) found.push_back(history[base]);
      foreach (history[index]) begin
        if (index > base && history[index].cycle <= to) found.push_back(history[index]);
      end
    endfunction

    // SEALING CAUSES
    function bit timeout_explains(int opened, int out);
      amc_setting values [$];
      int ticks;
      settings_between(timeout_history, opened, out, values);
      foreach (values[index]) begin
        ticks = int'(values[index].value[TIMEOUT_BITS-1:0]);
        if (ticks > int'(TIMEOUT_MAX)) ticks = int'(TIMEOUT_MAX);
        if (ticks != 0 && out >= opened + TICK_CYCLES * ticks) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A chunk in use holds a message that is not yet out, so the messages of a slice
    // that are not yet out bound its chunks in use from above.
    function bit pressure_explains(int slice, int opened, int out);
      amc_setting values [$];
      int level = 0;
      int value;
      settings_between(pressure_history, opened, out, values);
      foreach (values[index]) begin
        value = int'(values[index].value[PRESSURE_BITS-1:0]);
        if (value < int'(PRESSURE_MIN)) value = int'(PRESSURE_MIN);
        if (value > level) level = value;
      end
      for (int at = opened < 0 ? 0 : opened; at <= out && at < outstanding_history[slice].size(); at++) begin
        if (outstanding_history[slice][at] > POOL_CHUNKS - level - PRESSURE_SLACK) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit flush_explains(int opened, int out);
      foreach (flush_cycles[index]) begin
        if (flush_cycles[index] <= out && flush_cycles[index] + FLUSH_DEADLINE >= opened) return 1'b1;
      end
      return 1'b0;
    endfunction

    // INJECT values a message may have been written under. A write surely applies to
    // port 0 messages after it, to every later message when port 0 was clear for it,
    // and once it has settled; any later write before the packet left may apply too.
    function void injection_for(int slot, message_t message, int out, output bit possible, output bit certain);
      int base = -1;
      bit poisons;
      possible = 1'b0;
      certain = 1'b1;
      foreach (inject_history[index]) begin
        if ((message.port == 0 && message.accept_cycle > inject_history[index].cycle)
            || (inject_history[index].clear && message.accept_cycle >= inject_history[index].cycle)
            || inject_history[index].settled <= message.accept_cycle) base = index;
      end
      if (base < 0) begin
        certain = 1'b0;
        return;
      end
      for (int index = base; index < inject_history.size() && inject_history[index].cycle < out; index++) begin
        poisons = inject_history[index].value[0] && inject_history[index].value[1]
                  && int'(inject_history[index].value[3:2]) == slot;
        possible |= poisons;
        certain &= poisons;
      end
    endfunction

    // ADDRESS value a header may carry, following the rules for table writes. An
    // entry that may still hold its value from before any write is not checked.
    function bit address_allowed(amc_packet packet, output string allowed);
      amc_setting writes [$];
      int must = -1;
      bit applies;
      message_t message;
      allowed = "";
      if (!address_history.exists(packet.destination)) return 1'b1;
      writes = address_history[packet.destination];
      foreach (writes[index]) begin
        applies = 1'b0;
        for (int slot = 0; slot < packet.count; slot++) begin
          if (packet.serial[slot] > 0 && messages.exists(packet.serial[slot])) begin
            message = messages[packet.serial[slot]];
            if (message.port == 0 && message.accept_cycle > writes[index].cycle) applies = 1'b1;
            if (writes[index].clear && message.accept_cycle >= writes[index].cycle) applies = 1'b1;
          end
        end
        if (writes[index].clear && packet.first_cycle > writes[index].cycle + ADDRESS_NEW_LIMIT
            && egress_flowed(writes[index].cycle - ADDRESS_READY_BEFORE, packet.first_cycle)) applies = 1'b1;
        if (applies && !writes[index].doubtful) must = index;
      end
      if (must < 0) return 1'b1;
      addresses_checked++;
      foreach (writes[index]) begin
        if (index >= must && packet.first_valid_cycle > writes[index].cycle + ADDRESS_OLD_LIMIT) begin
          if (writes[index].value == packet.header[ADDRESS_BITS-1:0]) return 1'b1;
          allowed = {allowed, $sformatf(" 0x%010h", writes[index].value)};
        end
      end
      return 1'b0;
    endfunction

    // PACKET CHECK
    function int identify(logic [PAYLOAD_BITS-1:0] payload);
      int serial;
      for (int word = WORDS - 1; word >= 1; word--) begin
        serial = int'(payload[64*word+32 +: 32]);
        if (messages.exists(serial) || dropped.exists(serial)) return serial;
      end
      return -1;
    endfunction

    // A port 0 message that leaves settles every write port 0 took before it.
    function void settle_writes(message_t message, int now);
      for (int index = unsettled.size() - 1; index >= 0; index--) begin
        if (message.port == 0 && message.accept_cycle > unsettled[index].cycle) begin
          if (unsettled[index].settled > now) unsettled[index].settled = now;
          unsettled.delete(index);
        end
      end
    endfunction

    function void check_packet(amc_packet packet);
      logic [PAYLOAD_BITS-1:0] payload;
      message_t message;
      int destination;
      int count;
      int slice;
      int serial;
      int key;
      int opened;
      int out;
      int position;
      int waiting [$];
      bit possible;
      bit certain;
      bit poison_possible;
      bit poison_certain;
      string allowed;
      string where;

      packets++;
      out = packet.first_valid_cycle;
      destination = int'(packet.header[50:39]);
      count = int'(packet.header[53:51]);
      slice = destination % SLICES;
      packet.destination = destination;
      packet.count = count;
      where = $sformatf("packet on egress %0d at cycle %0d for 0x%03h", packet.port, packet.first_cycle, destination);

      // HEADER FIELDS
      if (packet.header[54] !== 1'b1) error($sformatf("%s: start-of-packet bit 54 is not set", where));
      if (packet.header[63:56] !== '0) error($sformatf("%s: header bits 63:56 are 0x%02h, not zero", where, packet.header[63:56]));
      if (count < 1 || count > CHUNK_MESSAGES) begin
        error($sformatf("%s: message count %0d is outside 1 to 4", where, count));
        return;
      end
      if (packet.flits != (count > 2 ? 2 : 1)) begin
        error($sformatf("%s: %0d flits for %0d messages", where, packet.flits, count));
      end

      // SLOTS
      opened = out;
      poison_possible = 1'b0;
      poison_certain = 1'b0;
      for (int slot = 0; slot < CHUNK_MESSAGES; slot++) begin
        payload = packet.flit[slot / 2][PAYLOAD_BITS * (slot % 2) +: PAYLOAD_BITS];
        if (slot >= count) begin
          if (slot / 2 < packet.flits && payload !== '0) error($sformatf("%s: slot %0d beyond the count is not zero", where, slot));
          continue;
        end
        serial = identify(payload);
        packet.serial[slot] = serial;
        if (serial < 0) begin
          error($sformatf("%s: slot %0d holds no message that was accepted (bits 255:192 are 0x%016h)", where, slot, payload[255:192]));
          continue;
        end
        if (dropped.exists(serial)) begin
          error($sformatf("%s: slot %0d holds item %0d, which was accepted to be dropped", where, slot, serial));
          continue;
        end
        message = messages[serial];
        if (message.lost) begin
          error($sformatf("%s: slot %0d holds message %0d, accepted cycle %0d before a reset", where, slot, serial, message.accept_cycle));
          continue;
        end
        if (message.delivered) begin
          error($sformatf("%s: slot %0d holds message %0d a second time", where, slot, serial));
          continue;
        end
        if (message.destination != destination) begin
          error($sformatf("%s: slot %0d holds message %0d for 0x%03h", where, slot, serial, message.destination));
        end

        // a double error leaves payload bits 63:0 of its slot undefined
        injection_for(slot, message, out, possible, certain);
        poison_possible |= possible;
        poison_certain |= certain;
        if (payload[PAYLOAD_BITS-1:64] !== message.payload[PAYLOAD_BITS-1:64]
            || (!possible && payload[63:0] !== message.payload[63:0])) begin
          error($sformatf("%s: slot %0d payload of message %0d differs from what was sent", where, slot, serial));
        end

        // per destination and port, messages leave in acceptance order
        key = message.destination * PORTS_IN + message.port;
        position = -1;
        waiting.delete();
        if (pending.exists(key)) waiting = pending[key];
        foreach (waiting[index]) begin
          if (waiting[index] == serial) position = index;
        end
        if (position != 0) begin
          error($sformatf("%s: slot %0d holds message %0d from port %0d ahead of message %0d, accepted before it on that port",
                          where, slot, serial, message.port, waiting.size() > 0 ? waiting[0] : -1));
        end
        if (position >= 0) begin
          waiting.delete(position);
          if (waiting.size() == 0) pending.delete(key);
          else pending[key] = waiting;
          outstanding[message.destination % SLICES]--;
        end
        messages[serial].delivered = 1'b1;
        delivered++;
        settle_writes(message, packet.first_cycle);
        if (message.accept_cycle < opened) opened = message.accept_cycle;
      end

      // SEALING CAUSE
      if (count < CHUNK_MESSAGES && !flush_explains(opened, out) && !timeout_explains(opened, out)
          && !pressure_explains(slice, opened, out)) begin
        error($sformatf("%s: chunk of %0d messages sealed with no timeout, pressure or flush to explain it (first message accepted cycle %0d)",
                        where, count, opened));
      end

      // TIMEOUT BOUNDS
      // While the bench holds TIMEOUT at T with no flush and no pressure, only age seals a short
      // chunk, so O + 16 T <= F, and F <= O + 16 T + 4,160 when egress flowed throughout.
      if (watch_ticks > 0 && count < CHUNK_MESSAGES && opened >= watch_from) begin
        watched_packets++;
        if (out - opened - TICK_CYCLES * watch_ticks < watch_earliest) watch_earliest = out - opened - TICK_CYCLES * watch_ticks;
        if (out - opened - TICK_CYCLES * watch_ticks > watch_latest) watch_latest = out - opened - TICK_CYCLES * watch_ticks;
        if (out < opened + TICK_CYCLES * watch_ticks) begin
          error($sformatf("%s: chunk of %0d messages opened in cycle %0d sealed by TIMEOUT = %0d with its first flit valid in cycle %0d, %0d cycles before O + 16 T",
                          where, count, opened, watch_ticks, out, opened + TICK_CYCLES * watch_ticks - out));
        end
        if (out > opened + TICK_CYCLES * watch_ticks + SEAL_BOUND && egress_flowed(opened, out)) begin
          error($sformatf("%s: chunk of %0d messages opened in cycle %0d sealed by TIMEOUT = %0d with its first flit valid in cycle %0d, %0d cycles after O + 16 T + %0d",
                          where, count, opened, watch_ticks, out, out - opened - TICK_CYCLES * watch_ticks - SEAL_BOUND, SEAL_BOUND));
        end
      end

      // SEAL TO EGRESS
      if (count == CHUNK_MESSAGES && packet.serial[CHUNK_MESSAGES-1] > 0 && messages.exists(packet.serial[CHUNK_MESSAGES-1])) begin
        packet.seal_accept_cycle = messages[packet.serial[CHUNK_MESSAGES-1]].accept_cycle;
        packet.latency = packet.first_valid_cycle - packet.seal_accept_cycle;
        if (packet.latency > worst_latency) worst_latency = packet.latency;
      end

      // UNCORRECTABLE ERROR BIT
      if (packet.header[55] === 1'b1 && !poison_possible) begin
        error($sformatf("%s: error bit 55 is set with no double-bit error injected into its messages", where));
      end
      if (packet.header[55] !== 1'b1 && poison_certain) begin
        error($sformatf("%s: error bit 55 is clear although a double-bit error was injected into its slot", where));
      end

      // NETWORK ADDRESS
      if (!address_allowed(packet, allowed)) begin
        error($sformatf("%s: network address 0x%010h, the table rules allow%s", where, packet.header[ADDRESS_BITS-1:0], allowed));
      end

      // PORTS
      // A destination's packet starts only after the last flit of its previous one, and a
      // slice's packet takes the port of the slice's previous packet while that has a flit
      // in the block.
      if (destination_last_cycle.exists(destination) && packet.first_cycle <= destination_last_cycle[destination]) begin
        error($sformatf("%s: first flit taken before the last flit of the previous packet of 0x%03h (cycle %0d on egress %0d)",
                        where, destination, destination_last_cycle[destination], destination_last_port[destination]));
      end
      destination_last_port[destination] = packet.port;
      destination_last_cycle[destination] = packet.last_cycle;
      if (slice_last_port[slice] >= 0 && slice_last_port[slice] != packet.port && packet.first_valid_cycle <= slice_last_cycle[slice]) begin
        error($sformatf("%s: slice %0d changed from egress %0d while its packet there had flits until cycle %0d",
                        where, slice, slice_last_port[slice], slice_last_cycle[slice]));
      end
      slice_last_port[slice] = packet.port;
      slice_last_cycle[slice] = packet.last_cycle;
    endfunction

  endclass

endpackage
