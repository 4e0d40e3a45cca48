// Self-checking top-level testbench of the conveyor.
module wragby_amc_tb;

  import amc_pkg::*;
  import amc_reference::*;
  import amc_bench_pkg::*;

  // TIMING RULES
  localparam int RESET_CYCLES = 10;
  localparam int RESET_MINIMUM = 8;
  localparam int RESET_ACT = 3;              // reset cycles in which ready and valid may still be high
  localparam int INIT_LOW = 128;             // ready low in cycles 0 to 127 after rst_n rises
  localparam int INIT_LIMIT = 160;           // and high by this cycle
  localparam int WINDOW_CYCLES = 4000;
  localparam int FILL_CYCLES = 300;
  localparam int INGRESS_GOAL = 3960;
  localparam int EGRESS_GOAL = 1980;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int POOL_FILL_CHUNKS = 20;
  localparam int POOL_OPEN_LIMIT = 2 * POOL_CHUNKS + POOL_CHUNKS / 16;
  localparam int POOL_WAIT = 500;
  localparam int YOUNG_STREAM = 800;
  localparam int YOUNG_SLACK = 20;
  localparam int SHARED_RUN = 12;
  localparam int FULL_RATE_TARGETS = 32;
  localparam int FULL_RATE_MESSAGES = 500;   // per port and slice
  localparam int TURN_PACKETS = 200;
  localparam int PORT_TURN_CYCLES = 300;
  localparam int PORT_TURNS_PASSED = PORTS_IN - 1;   // round robin passes a waiting port over in at most this many cycles
  localparam int PORT_TURN_SETTLE = 50;
  localparam int STREAM_PAST_SWEEP = 500;    // an idle sweep pass of one macro is 128 reads, three cycles apart
  localparam int PAIR_SEAL_RUNS = 10;
  localparam int PAIR_LONE_CHUNKS = 20;
  localparam int LONG_STREAM = 3000;
  localparam int LONG_LONE_CHUNKS = 32;
  localparam int DEFERRED_LONE_CHUNKS = 48;
  localparam int DEFERRED_ROUNDS = 40;
  localparam int STRESS_ROUNDS = 20;
  localparam int STRESS_TIMEOUT_ROUNDS = 8;
  localparam int STRESS_BURSTS = 16;
  localparam int STRESS_TARGETS = 6;
  localparam int STRESS_LONE_WORDS = 12;

  // DESIGN
  logic clk;
  logic rst_n;
  logic [PORTS_IN-1:0] ingress_valid;
  logic [INGRESS_BITS-1:0] ingress_data [PORTS_IN];
  logic [PORTS_IN-1:0] ingress_ready;
  logic [PORTS_OUT-1:0] egress_valid;
  logic [FLIT_BITS-1:0] egress_data [PORTS_OUT];
  logic [HEADER_BITS-1:0] egress_header [PORTS_OUT];
  logic [PORTS_OUT-1:0] egress_ready;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  wragby_amc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ingress0_valid  (ingress_valid[0]),
    .ingress0_data   (ingress_data[0]),
    .ingress0_ready  (ingress_ready[0]),
    .ingress1_valid  (ingress_valid[1]),
    .ingress1_data   (ingress_data[1]),
    .ingress1_ready  (ingress_ready[1]),
    .ingress2_valid  (ingress_valid[2]),
    .ingress2_data   (ingress_data[2]),
    .ingress2_ready  (ingress_ready[2]),
    .ingress3_valid  (ingress_valid[3]),
    .ingress3_data   (ingress_data[3]),
    .ingress3_ready  (ingress_ready[3]),
    .egress0_valid   (egress_valid[0]),
    .egress0_data    (egress_data[0]),
    .egress0_header  (egress_header[0]),
    .egress0_ready   (egress_ready[0]),
    .egress1_valid   (egress_valid[1]),
    .egress1_data    (egress_data[1]),
    .egress1_header  (egress_header[1]),
    .egress1_ready   (egress_ready[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH STATE
  amc_conveyor_model model;
  amc_port_driver driver [PORTS_IN];
  amc_egress_monitor monitor [PORTS_OUT];
  amc_random random;

  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  int cycle;
  int next_serial;
  event sampled;

  logic [PORTS_IN-1:0] ready_before;
  logic [PORTS_OUT-1:0] valid_before;

  // reset tracking
  bit reset_request;
  bit reset_acted;
  int reset_low_cycles;
  int reset_first_low;
  int cycles_since_release;
  int ready_rise_cycle;
  int port_rise_cycle [PORTS_IN];

  // controls set by the tests
  bit egress_stall [PORTS_OUT];
  int egress_ready_percent [PORTS_OUT];
  int burst_period;                          // egress ready only in the first burst_open cycles of each period
  int burst_open;
  bit every_cycle_check [PORTS_IN];
  bit latency_check;
  bit window_open;
  int offer_percent;
  bit scramble_idle;

  // counters
  int window_messages;
  int window_flits;
  int latency_packets;
  int poisoned_packets;
  int slice_packets [SLICES];
  int total_flits;
  int accepted_messages;
  int held_cycles;
  int short_packets;
  int port_held [PORTS_IN];
  bit packet_times_kept;
  int slice_packet_cycles [SLICES][$];     // first flit of each packet, while packet_times_kept

  bit destination_used [int];

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    ingress_valid = '0;
    foreach (ingress_data[port]) ingress_data[port] = '0;
    egress_ready = '1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    next_serial = 1;
    reset_request = 1'b1;
    reset_acted = 1'b0;
    reset_low_cycles = 0;
    reset_first_low = 0;
    cycles_since_release = -1;
    ready_rise_cycle = -1;
    latency_check = 1'b0;
    burst_period = 0;
    burst_open = 0;
    window_open = 1'b0;
    offer_percent = 100;
    scramble_idle = 1'b0;
    window_messages = 0;
    window_flits = 0;
    latency_packets = 0;
    poisoned_packets = 0;
    total_flits = 0;
    accepted_messages = 0;
    held_cycles = 0;
    short_packets = 0;
    packet_times_kept = 1'b0;
    foreach (port_held[port]) port_held[port] = 0;
    foreach (egress_stall[port]) begin
      egress_stall[port] = 1'b0;
      egress_ready_percent[port] = 100;
    end
    foreach (every_cycle_check[port]) every_cycle_check[port] = 1'b0;
    foreach (port_rise_cycle[port]) port_rise_cycle[port] = -1;
    foreach (slice_packets[slice]) slice_packets[slice] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    model = new();
    random = new(seed);
    foreach (driver[port]) driver[port] = new(port);
    foreach (monitor[port]) monitor[port] = new(port);
    run_test();
  end

  // CLOCK
  initial begin
    #1ps;
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // CYCLE LOOP
  // Inputs change at the falling edge; outputs are sampled a quarter period later,
  // which is what the next rising edge sees, also in a netlist without delays. Ready and
  // egress valid are also read before the inputs change, to show that they do not follow
  // this cycle's valid, data or egress ready.
  initial begin
    forever begin
      @(negedge clk);
      ready_before = ingress_ready;
      valid_before = egress_valid;
      drive();
      #((period_ps / 4) * 1ps);
      sample();
      model.tick(cycle, egress_ready === '1);
      cycle++;
      -> sampled;
    end
  end

  task automatic drive();
    rst_n = !reset_request;
    foreach (driver[port]) begin
      ingress_valid[port] = driver[port].offering(cycle) && (offer_percent >= 100 || random.chance(offer_percent));
      ingress_data[port] = driver[port].data();
      if (!ingress_valid[port] && scramble_idle) begin
        for (int word = 0; word < INGRESS_BITS / 32 + 1; word++) ingress_data[port][32*word +: 32] = random.next();
      end
    end
    foreach (egress_ready[port]) begin
      egress_ready[port] = !egress_stall[port] && (egress_ready_percent[port] >= 100 || random.chance(egress_ready_percent[port]))
                           && (burst_period == 0 || (cycle + port * burst_period / 2) % burst_period < burst_open);
    end
  endtask

  function automatic bit in_reset_window();
    return rst_n === 1'b0 && reset_low_cycles > RESET_ACT;
  endfunction

  // cycles_since_release is 1 in the first cycle with rst_n high
  function automatic bit in_init_window();
    return rst_n === 1'b1 && cycles_since_release >= 1 && cycles_since_release <= INIT_LOW;
  endfunction

  task automatic sample();
    amc_packet packet;
    item_t item;

    // RESET TRACKING
    if (rst_n === 1'b0) begin
      reset_low_cycles++;
      if (reset_low_cycles == 1) reset_first_low = cycle;
      cycles_since_release = -1;
      if (reset_low_cycles == RESET_ACT + 1) begin
        model.reset(reset_first_low, cycle);
        foreach (monitor[port]) monitor[port].restart();
        reset_acted = 1'b1;
        ready_rise_cycle = -1;
        foreach (port_rise_cycle[port]) port_rise_cycle[port] = -1;
      end
    end else begin
      if (reset_low_cycles > 0) cycles_since_release = 0;
      reset_low_cycles = 0;
      if (cycles_since_release >= 0) cycles_since_release++;
    end

    // NO READY OR VALID IN RESET AND INITIALISATION
    if (reset_acted && (in_reset_window() || in_init_window())) begin
      foreach (ingress_ready[port]) begin
        assert (ingress_ready[port] === 1'b0)
        else model.error($sformatf("ingress %0d ready is %b during %s", port, ingress_ready[port],
                                   in_reset_window() ? "reset" : "initialisation"));
      end
      foreach (egress_valid[port]) begin
        assert (egress_valid[port] === 1'b0)
        else model.error($sformatf("egress %0d valid is %b during %s", port, egress_valid[port],
                                   in_reset_window() ? "reset" : "initialisation"));
      end
    end
    if (reset_acted && rst_n === 1'b1) begin
      foreach (port_rise_cycle[port]) begin
        if (port_rise_cycle[port] < 0 && ingress_ready[port] === 1'b1) port_rise_cycle[port] = cycle;
      end
      if (ready_rise_cycle < 0 && ingress_ready === '1) ready_rise_cycle = cycle;
      if (cycles_since_release == INIT_LIMIT + 1) begin
        foreach (port_rise_cycle[port]) begin
          assert (port_rise_cycle[port] >= 0)
          else model.error($sformatf("ingress %0d ready still low in cycle %0d after reset", port, INIT_LIMIT));
        end
      end
    end
    if (reset_acted && rst_n === 1'b1 && !in_init_window()) begin
      foreach (ingress_ready[port]) begin
        if (ingress_ready[port] !== 1'b0 && ingress_ready[port] !== 1'b1) model.error($sformatf("ingress %0d ready is unknown", port));
      end
    end

    // NO PATH FROM THIS CYCLE'S INPUTS
    if (reset_acted) begin
      assert (ingress_ready === ready_before)
      else model.error($sformatf("ingress ready changed from %b to %b with this cycle's valid and data", ready_before, ingress_ready));
      assert (egress_valid === valid_before)
      else model.error($sformatf("egress valid changed from %b to %b with this cycle's ready", valid_before, egress_valid));
    end

    // INGRESS
    foreach (driver[port]) begin
      if (ingress_valid[port] && every_cycle_check[port]) begin
        assert (ingress_ready[port] === 1'b1)
        else model.error($sformatf("ingress %0d not ready during back-to-back appends", port));
      end
      if (ingress_valid[port] && ingress_ready[port] !== 1'b1 && rst_n === 1'b1 && !in_init_window()) begin
        held_cycles++;
        port_held[port]++;
      end
      if (ingress_valid[port] && ingress_ready[port] === 1'b1) begin
        item = driver[port].take(cycle);
        if (item.kind == KIND_MESSAGE) begin
          model.accept_message(port, item.destination, item.payload, item.serial, cycle);
          accepted_messages++;
          if (window_open) window_messages++;
        end else if (item.kind == KIND_CONFIG && port == 0) begin
          model.accept_config(item.payload[255:252], item.destination, item.payload[ADDRESS_BITS-1:0], cycle);
        end else begin
          model.accept_dropped(item.serial);
        end
      end
    end

    // EGRESS
    // In the first cycles of a reset the outputs are neither judged nor taken.
    if (reset_acted && (rst_n === 1'b1 || in_reset_window())) begin
      foreach (monitor[port]) begin
        packet = monitor[port].sample(cycle, egress_valid[port], egress_ready[port], egress_data[port], egress_header[port]);
        if (monitor[port].fault != "") begin
          assert (0) else model.error($sformatf("egress %0d: %s", port, monitor[port].fault));
        end
        if (egress_valid[port] === 1'b1 && egress_ready[port]) begin
          total_flits++;
          if (window_open) window_flits++;
        end
        if (packet != null) begin
          model.check_packet(packet);
          if (packet.destination >= 0) slice_packets[packet.destination % SLICES]++;
          if (packet.destination >= 0 && packet_times_kept) slice_packet_cycles[packet.destination % SLICES].push_back(packet.first_cycle);
          if (packet.header[55] === 1'b1) poisoned_packets++;
          if (packet.count < CHUNK_MESSAGES) short_packets++;
          if (latency_check && packet.latency >= 0) begin
            latency_packets++;
            assert (packet.latency <= SEAL_TO_EGRESS_LIMIT)
            else model.error($sformatf("packet for 0x%03h: first flit valid %0d cycles after its sealing message was accepted (cycle %0d), limit %0d",
                                       packet.destination, packet.latency, packet.seal_accept_cycle, SEAL_TO_EGRESS_LIMIT));
          end
        end
      end
    end

    // WATCHDOG
    if (cycle >= WATCHDOG_CYCLES) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  endtask

  // STIMULUS
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic int destination_of(int slice, int local_index);
    return (local_index % 1024) * SLICES + slice;
  endfunction

  function automatic int local_of(int half, int word, int macro);
    return half * 512 + word * 4 + macro;
  endfunction

  // A destination with no chunk open since the last drain
  function automatic int fresh_destination(int slice, int macro = -1);
    int destination;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      destination = destination_of(slice, random.below(1024));
      if (macro >= 0) destination = (destination & ~32'hc) | (macro << 2);
      if (!destination_used.exists(destination)) begin
        destination_used[destination] = 1'b1;
        return destination;
      end
    end
    model.error("no unused destination left");
    return destination;
  endfunction

  function automatic int send(int port, int destination, int earliest = 0);
    item_t item;
    item.kind = KIND_MESSAGE;
    item.destination = destination;
    item.serial = next_serial++;
    item.payload = make_payload(item.serial);
    item.earliest = earliest;
    driver[port].items.push_back(item);
    return item.serial;
  endfunction

  function automatic void send_run(int port, int destination, int length = CHUNK_MESSAGES, int earliest = 0);
    int serial;
    for (int index = 0; index < length; index++) serial = send(port, destination, earliest);
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] random_address();
    logic [63:0] value = {random.next(), random.next()};
    return value[ADDRESS_BITS-1:0];
  endfunction

  function automatic logic [PAYLOAD_BITS-1:0] config_payload(logic [3:0] register, logic [ADDRESS_BITS-1:0] value);
    logic [PAYLOAD_BITS-1:0] payload;
    for (int word = 0; word < PAYLOAD_BITS / 32; word++) payload[32*word +: 32] = random.next();
    payload[255:252] = register;
    payload[ADDRESS_BITS-1:0] = value;
    return payload;
  endfunction

  function automatic void send_config(logic [3:0] register, int destination, logic [ADDRESS_BITS-1:0] value, int port = 0,
                                      int earliest = 0);
    item_t item;
    item.kind = KIND_CONFIG;
    item.destination = destination;
    item.serial = next_serial++;
    item.payload = config_payload(register, value);
    item.earliest = earliest;
    driver[port].items.push_back(item);
  endfunction

  function automatic void send_kind(int port, logic [KIND_BITS-1:0] kind, int destination);
    item_t item;
    item.kind = kind;
    item.destination = destination;
    item.serial = next_serial++;
    item.payload = make_payload(item.serial);
    item.earliest = 0;
    driver[port].items.push_back(item);
  endfunction

  function automatic bit drivers_empty();
    foreach (driver[port]) begin
      if (driver[port].items.size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_accepted(int limit, string what);
    int waited = 0;
    while (!drivers_empty() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!drivers_empty()) model.error($sformatf("%s: ingress items still waiting after %0d cycles", what, limit));
  endtask

  // Waits until every accepted message has come out and egress is quiet.
  task automatic wait_idle(int limit, string what);
    int waited = 0;
    while (waited < limit && !(drivers_empty() && model.pending_messages() == 0
                               && !monitor[0].busy() && !monitor[1].busy())) begin
      wait_cycles(1);
      waited++;
    end
    if (!drivers_empty()) model.error($sformatf("%s: ingress items still waiting after %0d cycles", what, limit));
    if (model.pending_messages() != 0) begin
      model.error($sformatf("%s: %0d messages not out after %0d cycles", what, model.pending_messages(), limit));
      model.report_pending(8);
    end
    wait_cycles(4);
  endtask

  // After the flush one full chunk on port 0 leaves, so port 0 is clear for the next write.
  task automatic drain(string what);
    send_config(REG_FLUSH, 0, '0);
    wait_idle(FLUSH_DEADLINE + 1000, what);
    destination_used.delete();
    send_run(0, fresh_destination(random.below(SLICES)));
    wait_idle(400, what);
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    wait_cycles(length);
    reset_request = 1'b0;
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    while (ready_rise_cycle < 0 && waited < INIT_LIMIT + 8) begin
      wait_cycles(1);
      waited++;
    end
    if (ready_rise_cycle < 0) model.error($sformatf("%s: ingress ready not all high after reset", what));
  endtask

  task automatic start(int length = RESET_CYCLES);
    apply_reset(length);
    wait_ready("start");
  endtask

  task automatic set_config(logic [3:0] register, logic [ADDRESS_BITS-1:0] value);
    int waited = 0;
    send_config(register, 0, value);
    while (driver[0].items.size() > 0 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (driver[0].items.size() > 0) model.error("configuration write not taken on ingress 0 after 1000 cycles");
    wait_cycles(TABLE_DELAY + 6);
  endtask

  task automatic wait_taken(int serial, string what);
    int waited = 0;
    while (!model.messages.exists(serial) && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (!model.messages.exists(serial)) model.error($sformatf("%s: message %0d not taken after %0d cycles", what, serial, waited));
  endtask

  task automatic expect_accepted_by(int serial, int allowance, string reason);
    wait_taken(serial, reason);
    if (model.messages.exists(serial)) model.expect_by(serial, model.messages[serial].accept_cycle + allowance, reason);
  endtask

  task automatic wait_delivered(int serials [$], int limit, string what);
    int waited = 0;
    bit done = 1'b0;
    while (!done && waited < limit) begin
      done = 1'b1;
      foreach (serials[index]) done &= model.messages.exists(serials[index]) && model.messages[serials[index]].delivered;
      wait_cycles(1);
      waited++;
    end
    if (!done) model.error($sformatf("%s: messages not out after %0d cycles", what, limit));
  endtask

  // WORKLOAD PATTERN
  // Run r of port p goes to slice (p + r) mod 4, so the four messages of a cycle reach four
  // slices, and each destination gets one full chunk from one port.
  function automatic void queue_workload(int runs, int first_run = 0);
    int slice;
    int local_index;
    for (int run = first_run; run < first_run + runs; run++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        slice = (port + run) % SLICES;
        local_index = (port * 256 + run) % 1024;
        send_run(port, destination_of(slice, local_index));
      end
    end
  endfunction

  // Two busy slices: ports 0 and 1 feed one slice and ports 2 and 3 the other, swapping
  // every run, with the two destinations of a slice in different state macros.
  function automatic void queue_skewed(int runs);
    int slice;
    int local_index;
    for (int run = 0; run < runs; run++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        slice = (port / 2 + run) % 2;
        local_index = ((((port / 2) * 128 + run) % 256) << 2) | (port % 2);
        send_run(port, destination_of(slice, local_index));
      end
    end
  endfunction

  // TESTS
  task automatic test_workload();
    int messages_per_kcycle;
    int flits_per_kcycle;
    realtime window_start;

    start();
    queue_workload((FILL_CYCLES + WINDOW_CYCLES + 200) / CHUNK_MESSAGES);
    wait_cycles(FILL_CYCLES);
    window_messages = 0;
    window_flits = 0;
    window_open = 1'b1;
    window_start = $realtime;
    wait_cycles(WINDOW_CYCLES);
    window_open = 1'b0;
    $display("FIGURE workload_window_start_ns %0d", int'(window_start / 1ns));
    $display("FIGURE workload_window_end_ns %0d", int'($realtime / 1ns));
    messages_per_kcycle = window_messages * 1000 / WINDOW_CYCLES;
    flits_per_kcycle = window_flits * 1000 / WINDOW_CYCLES;
    $display("FIGURE ingress_messages_per_kcycle %0d", messages_per_kcycle);
    $display("FIGURE egress_flits_per_kcycle %0d", flits_per_kcycle);
    assert (messages_per_kcycle >= INGRESS_GOAL)
    else model.error($sformatf("ingress took %0d messages per kcycle, goal %0d", messages_per_kcycle, INGRESS_GOAL));
    assert (flits_per_kcycle >= EGRESS_GOAL)
    else model.error($sformatf("egress sent %0d flits per kcycle, goal %0d", flits_per_kcycle, EGRESS_GOAL));
    wait_idle(4000, "workload");
  endtask

  task automatic test_latency();
    int destination;
    int serial;

    start();
    latency_check = 1'b1;

    // one port, four messages back to back
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        destination = fresh_destination(slice);
        send_run(port, destination);
        wait_idle(200, "latency");
      end
    end

    // four ports in one cycle
    for (int slice = 0; slice < SLICES; slice++) begin
      destination = fresh_destination(slice);
      for (int port = 0; port < PORTS_IN; port++) serial = send(port, destination);
      wait_idle(200, "latency");
    end

    // spaced messages, then the sealing one alone
    for (int slice = 0; slice < SLICES; slice++) begin
      destination = fresh_destination(slice);
      for (int index = 0; index < CHUNK_MESSAGES; index++) begin
        serial = send(slice, destination, cycle + 6 * index);
      end
      wait_idle(300, "latency");
    end

    latency_check = 1'b0;
    $display("latency: worst %0d cycles from sealing message to first flit over %0d packets", model.worst_latency, latency_packets);
    assert (latency_packets == SLICES * PORTS_IN + 2 * SLICES)
    else model.error($sformatf("latency measured on %0d packets only", latency_packets));
    drain("latency");
  endtask

  task automatic test_backtoback();
    int destination;
    int other;
    int serial;
    int pairs [3][2] = '{'{0, 1}, '{2, 3}, '{1, 3}};

    start();

    // one port to one destination every cycle
    for (int port = 0; port < PORTS_IN; port++) begin
      destination = fresh_destination(random.below(SLICES));
      every_cycle_check[port] = 1'b1;
      send_run(port, destination, 64);
      wait_accepted(100, "back-to-back one port");
      every_cycle_check[port] = 1'b0;
      wait_idle(300, "back-to-back one port");
    end

    // two ports to one destination in the same cycles
    foreach (pairs[pair]) begin
      destination = fresh_destination(random.below(SLICES));
      every_cycle_check[pairs[pair][0]] = 1'b1;
      every_cycle_check[pairs[pair][1]] = 1'b1;
      send_run(pairs[pair][0], destination, 32);
      send_run(pairs[pair][1], destination, 32);
      wait_accepted(100, "back-to-back two ports");
      every_cycle_check[pairs[pair][0]] = 1'b0;
      every_cycle_check[pairs[pair][1]] = 1'b0;
      wait_idle(300, "back-to-back two ports");
    end

    // repeats to one destination at distances 0 to 5, with other destinations of the same
    // state macro in between, so every forwarding stage sees the repeat; such a stream may
    // be held now and then for the sweep, so acceptance is not checked every cycle here
    for (int distance = 0; distance <= 5; distance++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int slice = random.below(SLICES);
        int macro = random.below(4);
        int fillers [5];
        destination = fresh_destination(slice, macro);
        foreach (fillers[index]) begin
          fillers[index] = fresh_destination(slice, macro);
          if (variant == 1 && index == 0) fillers[index] = destination ^ (1 << 11);
        end
        for (int repeat_index = 0; repeat_index < 10; repeat_index++) begin
          serial = send(0, destination);
          if (distance == 0) begin
            serial = send(1, destination);
            serial = send(0, fillers[repeat_index % 5]);
            serial = send(1, fillers[repeat_index % 5]);
          end
          for (int gap = 1; gap < distance; gap++) serial = send(0, fillers[(repeat_index + gap) % 5]);
        end
        wait_accepted(200, $sformatf("distance %0d", distance));
        drain($sformatf("distance %0d", distance));
      end

      // the same distance with no other message between the repeats
      destination = fresh_destination(random.below(SLICES));
      for (int repeat_index = 0; repeat_index < 10; repeat_index++) begin
        void'(send(repeat_index % 2, destination, cycle + 2 + repeat_index * (distance > 0 ? distance : 1)));
      end
      wait_accepted(200, $sformatf("distance %0d without fillers", distance));
      drain($sformatf("distance %0d without fillers", distance));
    end

    // three ports to one slice, two of them to different destinations of one state macro
    // Those two never share a row, so the third port, alone on its macro, gets a lane in
    // every row and is never held.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int alone = 0; alone < PORTS_IN; alone++) begin
        for (int idle = 0; idle < PORTS_IN; idle++) begin
          if (idle != alone) shared_macro_rows(slice, alone, idle);
        end
      end
    end

    // streams while the sweep seals chunks of their own state macro
    streams_beside_seals();

    // random bursts into one state macro while its chunks are sealed
    seal_slot_stress();
  endtask

  task automatic shared_macro_rows(int slice, int alone, int idle);
    int macro = random.below(4);

    every_cycle_check[alone] = 1'b1;
    send_run(alone, fresh_destination(slice, (macro + 1 + random.below(3)) % 4), 2 * SHARED_RUN);
    for (int port = 0; port < PORTS_IN; port++) begin
      if (port != alone && port != idle) begin
        send_run(port, fresh_destination(slice, macro), SHARED_RUN);
      end
    end
    wait_accepted(100, "two destinations of one state macro beside a third port");
    every_cycle_check[alone] = 1'b0;
    wait_idle(300, "two destinations of one state macro beside a third port");
  endtask

  // Waits until every port's items are taken, and counts the cycles in which a watched port
  // was held, with the first and last of them.
  task automatic accept_watched(int limit, string what, logic [PORTS_IN-1:0] watched, output int held, output int first_held,
                                output int last_held);
    int waited = 0;

    held = 0;
    first_held = -1;
    last_held = -1;
    while (!drivers_empty() && waited < limit) begin
      wait_cycles(1);
      waited++;
      foreach (driver[port]) begin
        if (watched[port] && ingress_valid[port] && ingress_ready[port] !== 1'b1) begin
          held++;
          if (first_held < 0) first_held = cycle - 1;
          last_held = cycle - 1;
        end
      end
    end
    if (!drivers_empty()) model.error($sformatf("%s: ingress items still waiting after %0d cycles", what, limit));
  endtask

  function automatic int delivered_count(int serials [$]);
    int count = 0;
    foreach (serials[index]) count += model.messages.exists(serials[index]) && model.messages[serials[index]].delivered;
    return count;
  endfunction

  task automatic streams_beside_seals();
    int runs_with_seals = 0;

    // timeout of one tick, from reset
    // The first run starts 20 idle cycles after the write is taken, which puts the sweep on the
    // lone chunk's word about 100 cycles into the stream.
    start();
    send_config(REG_TIMEOUT, 0, 1);
    wait_accepted(100, "TIMEOUT write");
    wait_cycles(20);
    destination_used[12'h235] = 1'b1;
    destination_used[12'ha75] = 1'b1;
    stream_beside_seal(0, 12'h235, 1, 12'ha75, 200, "stream beside a seal, TIMEOUT 1");
    for (int variant = 0; variant < 4; variant++) random_stream_beside_seal("stream beside a seal, TIMEOUT 1");

    // pressure seals, from reset
    start();
    send_config(REG_TIMEOUT, 0, 0);
    send_config(REG_PRESSURE, 0, POOL_CHUNKS);
    wait_accepted(100, "TIMEOUT and PRESSURE writes");
    wait_cycles(20);
    stream_beside_seal(0, 12'h235, 1, 12'ha75, 200, "stream beside a seal, PRESSURE 256");
    for (int variant = 0; variant < 4; variant++) random_stream_beside_seal("stream beside a seal, PRESSURE 256");
    set_config(REG_PRESSURE, PRESSURE_RESET);

    // two ports to one destination after lone chunks of its macro have timed out
    // Whether a seal falls inside a run of 32 cycles depends on where the sweep stands, so a
    // single run may miss it, and only the count over all runs is required.
    set_config(REG_TIMEOUT, 1);
    for (int run = 0; run < PAIR_SEAL_RUNS; run++) pair_beside_seals(run, runs_with_seals);
    $display("pair beside seals: lone chunks came out during %0d of %0d runs", runs_with_seals, PAIR_SEAL_RUNS);
    assert (runs_with_seals > 0)
    else model.error("pair beside seals: no lone chunk came out during any run, so no seal met the streams");

    // a long stream at the reset timeout, with lone chunks of its macro timing out during it
    set_config(REG_TIMEOUT, TIMEOUT_RESET);
    long_stream_beside_seals();
    drain("streams beside seals");

    // a state write deferred by a seal, then a write to a destination that differs in one bit
    set_config(REG_PRESSURE, POOL_CHUNKS);
    for (int macro = 0; macro < 4; macro++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) deferred_writes(macro, bit_index);
    end
    set_config(REG_PRESSURE, PRESSURE_RESET);
    drain("deferred writes");
  endtask

  // Under pressure the sweep seals every open chunk of the macro, so with lone chunks in it
  // its seals keep meeting the runs, and the state write of a run to one destination is often
  // deferred just before a run to the other. The two differ in one bit of their state word
  // index (word and half), and each run outlasts the forwarding, so a deferred write that is
  // lost or merged with the wrong destination leaves a stale state that the next run reads.
  task automatic deferred_writes(int macro, int bit_index);
    int slice = random.below(SLICES);
    int port = random.below(PORTS_IN);
    int first;
    int second;
    int short_destination;
    int long_destination;
    int length;
    string what = $sformatf("deferred writes, macro %0d, bit %0d", macro, bit_index);

    do begin
      first = destination_of(slice, random.below(1024));
      first = (first & ~32'hc & ~(1 << (bit_index + 4))) | (macro << 2);
      second = first | (1 << (bit_index + 4));
    end while (destination_used.exists(first) || destination_used.exists(second));
    destination_used[first] = 1'b1;
    destination_used[second] = 1'b1;
    for (int index = 0; index < DEFERRED_LONE_CHUNKS; index++) begin
      void'(send((port + 1 + index % 3) % PORTS_IN, fresh_destination(slice, macro)));
    end
    wait_accepted(100, what);

    // a short run to one, then a long run to the other, in either order
    for (int round = 0; round < DEFERRED_ROUNDS; round++) begin
      if (random.below(2) == 0) begin
        short_destination = first;
        long_destination = second;
      end else begin
        short_destination = second;
        long_destination = first;
      end
      length = 1 + random.below(3);
      send_run(port, short_destination, length);
      length = 6 + random.below(4);
      send_run(port, long_destination, length);
    end
    wait_accepted(40 * DEFERRED_ROUNDS, what);
    wait_idle(SEAL_BOUND + 400, what);
    destination_used.delete();
  endtask

  // The lone message is offered in cycle 0 of the run and the stream from cycle 3, so the
  // lone chunk times out while the stream runs. Held cycles are counted from cycle 0.
  task automatic stream_beside_seal(int port, int destination, int lone_port, int lone, int length, string what);
    int origin = cycle;
    int lone_serial;
    int held;
    int first_held;
    int last_held;

    lone_serial = send(lone_port, lone, origin);
    for (int index = 0; index < length; index++) void'(send(port, destination, origin + 3));
    accept_watched(length + 100, what, 1 << port, held, first_held, last_held);
    assert (held == 0)
    else model.error($sformatf("%s: ingress %0d to 0x%03h held %0d cycles of %0d messages beside 0x%03h on ingress %0d, cycles %0d to %0d of the run (%0d to %0d)",
                               what, port, destination, held, length, lone, lone_port, first_held - origin, last_held - origin,
                               first_held, last_held));
    assert (model.messages.exists(lone_serial) && model.messages[lone_serial].delivered)
    else model.error($sformatf("%s: the chunk of 0x%03h was not out before the stream to 0x%03h ended, so no seal met the stream",
                               what, lone, destination));
    wait_idle(SEAL_BOUND + 200, what);
  endtask

  // Each draw has a statement of its own, because simulators evaluate arguments in different
  // orders and the run must repeat from its seed in every one of them.
  task automatic random_stream_beside_seal(string what);
    int slice = random.below(SLICES);
    int macro = random.below(4);
    int lone_port = random.below(PORTS_IN);
    int port = (lone_port + 1 + random.below(PORTS_IN - 1)) % PORTS_IN;
    int destination = fresh_destination(slice, macro);
    int lone = fresh_destination(slice, macro);

    stream_beside_seal(port, destination, lone_port, lone, STREAM_PAST_SWEEP, what);
  endtask

  task automatic pair_beside_seals(int run, ref int runs_with_seals);
    int slice = random.below(SLICES);
    int macro = random.below(4);
    int destination = fresh_destination(slice, macro);
    int first = random.below(PORTS_IN);
    int second = (first + 1 + random.below(PORTS_IN - 1)) % PORTS_IN;
    int lone_serials [$];
    int out_before;
    int out_after;
    int origin;
    int held;
    int first_held;
    int last_held;
    string what = $sformatf("pair beside seals, run %0d", run);

    for (int index = 0; index < PAIR_LONE_CHUNKS; index++) lone_serials.push_back(send(index % PORTS_IN, fresh_destination(slice, macro)));
    wait_accepted(100, what);
    wait_cycles(2 * TICK_CYCLES + 1);

    origin = cycle;
    out_before = delivered_count(lone_serials);
    send_run(first, destination, 32);
    send_run(second, destination, 32);
    accept_watched(100, what, (1 << first) | (1 << second), held, first_held, last_held);
    wait_cycles(SEAL_TO_EGRESS_LIMIT);
    out_after = delivered_count(lone_serials);
    if (out_after > out_before) runs_with_seals++;
    $display("%s: ingress %0d and %0d to 0x%03h, %0d lone chunks out during the run, %0d port cycles held",
             what, first, second, destination, out_after - out_before, held);
    assert (held == 0)
    else model.error($sformatf("%s: ingress %0d and %0d to 0x%03h held %0d port cycles of 64 messages, cycles %0d to %0d of the run (%0d to %0d)",
                               what, first, second, destination, held, first_held - origin, last_held - origin, first_held, last_held));
    wait_idle(SEAL_BOUND + 200, what);
    destination_used.delete();
  endtask

  // The lone chunks are opened just before the stream, so every one of them that is out by
  // the stream's end was sealed by its timeout while the stream ran. The stream waits two
  // ticks after them, because new destinations in one macro may hold a port now and then.
  task automatic long_stream_beside_seals();
    int slice = random.below(SLICES);
    int macro = random.below(4);
    int port = random.below(PORTS_IN);
    int destination = fresh_destination(slice, macro);
    int lone_serials [$];
    int origin;
    int held;
    int first_held;
    int last_held;
    int sealed;

    for (int index = 0; index < LONG_LONE_CHUNKS; index++) begin
      lone_serials.push_back(send((port + 1 + index % 3) % PORTS_IN, fresh_destination(slice, macro)));
    end
    wait_accepted(200, "long stream beside seals");
    wait_cycles(2 * TICK_CYCLES);
    origin = cycle;
    send_run(port, destination, LONG_STREAM);
    accept_watched(LONG_STREAM + 1000, "long stream beside seals", 1 << port, held, first_held, last_held);
    sealed = delivered_count(lone_serials);
    assert (held == 0)
    else model.error($sformatf("long stream beside seals: ingress %0d to 0x%03h held %0d cycles of %0d messages beside %0d seals, cycles %0d to %0d of the run (%0d to %0d)",
                               port, destination, held, LONG_STREAM, sealed, first_held - origin, last_held - origin, first_held, last_held));
    assert (sealed == LONG_LONE_CHUNKS)
    else model.error($sformatf("long stream beside seals: %0d of %0d lone chunks timed out during the stream", sealed, LONG_LONE_CHUNKS));
    wait_idle(SEAL_BOUND + 200, "long stream beside seals");
  endtask

  // SEAL SLOT STRESS
  // Each round sends bursts into one state macro of each of two slices, a pair of ports for
  // each, after lone chunks have been opened there two ticks before. The first rounds run at a
  // timeout of one tick and the later ones also at a pressure level of the whole pool, which
  // seals the bursts' own chunks as well. Ports may be held here, so only the reference model
  // checks the bursts.
  task automatic seal_slot_stress();
    int first_cycle = cycle;
    int first_accepted = accepted_messages;
    int first_held = held_cycles;

    set_config(REG_TIMEOUT, 1);
    for (int round = 0; round < STRESS_ROUNDS; round++) begin
      if (round == STRESS_TIMEOUT_ROUNDS) begin
        wait_idle(SEAL_BOUND + 200, "seal slot stress, TIMEOUT 1");
        set_config(REG_PRESSURE, POOL_CHUNKS);
      end
      stress_round(round);
    end
    wait_idle(SEAL_BOUND + 200, "seal slot stress, PRESSURE 256");
    $display("seal slot stress: %0d messages in %0d cycles, %0d port cycles held",
             accepted_messages - first_accepted, cycle - first_cycle, held_cycles - first_held);
    set_config(REG_PRESSURE, PRESSURE_RESET);
    set_config(REG_TIMEOUT, TIMEOUT_RESET);
    drain("seal slot stress");
  endtask

  task automatic stress_round(int round);
    int lead = random.below(PORTS_IN);
    int mate = (lead + 1 + random.below(PORTS_IN - 1)) % PORTS_IN;
    int first_slice = random.below(SLICES);
    int second_slice = (first_slice + 1 + random.below(SLICES - 1)) % SLICES;
    int first_macro = random.below(4);
    int second_macro = random.below(4);
    int rest [$];
    int first_targets [STRESS_TARGETS];
    int second_targets [STRESS_TARGETS];
    int first_start;
    int second_start;
    int lone_words = round < STRESS_TIMEOUT_ROUNDS ? STRESS_LONE_WORDS : STRESS_LONE_WORDS / 3;
    string what = $sformatf("seal slot stress, round %0d", round);

    for (int port = 0; port < PORTS_IN; port++) begin
      if (port != lead && port != mate) rest.push_back(port);
    end
    stress_targets(first_slice, first_macro, lone_words, first_targets);
    stress_targets(second_slice, second_macro, lone_words, second_targets);
    wait_accepted(400, what);
    wait_cycles(2 * TICK_CYCLES);

    first_start = cycle + 1;
    second_start = cycle + 1;
    for (int burst = 0; burst < STRESS_BURSTS; burst++) begin
      first_start = stress_burst(first_slice, first_macro, first_targets, lead, mate, first_start);
      second_start = stress_burst(second_slice, second_macro, second_targets, rest[0], rest[1], second_start);
    end
    wait_accepted(STRESS_BURSTS * 64 + 400, what);
  endtask

  // Targets come in pairs, often the two halves of one word. Lone chunks go into both halves
  // of some words of the macro and into half of the targets. Under pressure every open chunk
  // is sealed anyway, and fewer lone chunks let the sweep come round to the targets sooner.
  function automatic void stress_targets(int slice, int macro, int lone_words, output int targets [STRESS_TARGETS]);
    bit halves;
    int lone;
    int length;

    for (int index = 0; index < STRESS_TARGETS; index += 2) begin
      targets[index] = fresh_destination(slice, macro);
      halves = random.chance(50);
      if (halves && !destination_used.exists(targets[index] ^ (1 << 11))) begin
        targets[index + 1] = targets[index] ^ (1 << 11);
        destination_used[targets[index + 1]] = 1'b1;
      end else begin
        targets[index + 1] = fresh_destination(slice, macro);
      end
    end

    for (int word = 0; word < lone_words; word++) begin
      lone = fresh_destination(slice, macro);
      length = 1 + random.below(CHUNK_MESSAGES - 1);
      send_run(word % PORTS_IN, lone, length);
      if (!destination_used.exists(lone ^ (1 << 11))) begin
        destination_used[lone ^ (1 << 11)] = 1'b1;
        length = 1 + random.below(CHUNK_MESSAGES - 1);
        send_run((word + 1) % PORTS_IN, lone ^ (1 << 11), length);
      end
    end
    for (int index = 0; index < STRESS_TARGETS; index += 2) begin
      length = 1 + random.below(CHUNK_MESSAGES - 1);
      send_run(index % PORTS_IN, targets[index], length);
    end
  endfunction

  // One burst from one or both ports of a pair, after a gap of 0 to 8 cycles from start.
  // Returns the cycle in which it ends if no port is held.
  function automatic int stress_burst(int slice, int macro, int targets [STRESS_TARGETS], int lead, int mate, int start);
    int kind = random.below(7);
    int gap = random.below(9);
    int length = 4 + random.below(13);
    int swap = random.below(2);
    int port = swap ? mate : lead;
    int second = swap ? lead : mate;
    int offset = random.below(STRESS_TARGETS);
    int step = 1 + random.below(STRESS_TARGETS - 1);
    int distance = 1 + random.below(7);
    int first = targets[offset];
    int other = targets[(offset + step) % STRESS_TARGETS];
    int elsewhere;
    int partner;
    int pick;
    bit one_port = 1'b1;

    start += gap;
    case (kind)
      // random picks among three targets
      0: begin
        for (int index = 0; index < length; index++) begin
          pick = random.below(3);
          void'(send(port, targets[(offset + pick) % STRESS_TARGETS], start));
        end
      end

      // repeats to one target at a fixed distance, with another target of the macro or a
      // destination in another slice between them
      1: begin
        pick = random.below(SLICES - 1);
        elsewhere = fresh_destination((slice + 1 + pick) % SLICES);
        length = distance * (2 + random.below(4));
        for (int index = 0; index < length; index++) begin
          pick = random.below(2);
          if (index % distance == 0) void'(send(port, first, start));
          else if (pick == 0) void'(send(port, other, start));
          else void'(send(port, elsewhere, start));
        end
      end

      // both ports to one target in the same cycles, long enough for the sweep to come by
      2: begin
        length = 8 * (1 + random.below(6));
        send_run(port, first, length, start);
        send_run(second, first, length, start);
        one_port = 1'b0;
      end

      // both ports to two targets, which then take turns in A0
      3: begin
        send_run(port, first, length, start);
        send_run(second, other, length, start);
        one_port = 1'b0;
      end

      // random targets beside a stream to another state macro of the slice, so that rows
      // carry two destinations
      4: begin
        elsewhere = fresh_destination(slice, (macro + step % 3 + 1) % 4);
        for (int index = 0; index < length; index++) begin
          pick = random.below(3);
          void'(send(port, targets[(offset + pick) % STRESS_TARGETS], start));
        end
        send_run(second, elsewhere, length, start);
        one_port = 1'b0;
      end

      // whole chunks to two other state macros in the same cycles, so that both lanes of a
      // row seal a chunk every fourth cycle while the macro's seals wait
      5: begin
        elsewhere = fresh_destination(slice, (macro + step % 3 + 1) % 4);
        partner = fresh_destination(slice, (macro + (step + 1) % 3 + 1) % 4);
        length = CHUNK_MESSAGES * (2 + random.below(5));
        send_run(port, elsewhere, length, start);
        send_run(second, partner, length, start);
        one_port = 1'b0;
      end

      // in turn over two to six targets, so that each repeats at that distance
      default: begin
        step = 2 + random.below(STRESS_TARGETS - 1);
        length = step * (3 + random.below(4));
        for (int index = 0; index < length; index++) void'(send(port, targets[(offset + index % step) % STRESS_TARGETS], start));
      end
    endcase

    // now and then a first message to the macro from the idle port, which reads the macro in
    // the middle of the burst
    pick = random.below(10);
    if (one_port && pick < 5) begin
      elsewhere = fresh_destination(slice, macro);
      pick = random.below(length);
      void'(send(second, elsewhere, start + pick));
    end
    return start + length;
  endfunction

  task automatic test_interleave();
    int slice;
    int d;
    int e;
    int f;
    int serial;
    int choices [6];
    int choice [PORTS_IN];
    int targets [FULL_RATE_TARGETS];
    int pick;
    int turn_patterns [4][PORTS_IN] = '{'{0, 1, 2, 0}, '{1, 0, 0, 2}, '{0, 1, 0, 2}, '{0, 0, 1, 1}};

    start();

    // D and E in one state macro from two ports: other word, same word other half, other macro
    for (int variant = 0; variant < 3; variant++) begin
      slice = random.below(SLICES);
      d = fresh_destination(slice, 1);
      case (variant)
        0: e = (d & ~32'h7f0) | (((((d >> 4) & 32'h7f) + 1) & 32'h7f) << 4);
        1: e = d ^ (1 << 11);
        default: e = d ^ 32'h4;
      endcase
      destination_used[e] = 1'b1;
      for (int index = 0; index < 22; index++) begin
        serial = send(0, d);
        serial = send(1, e);
      end
      drain("interleave two ports");
    end

    // D, E, D from one port
    for (int variant = 0; variant < 2; variant++) begin
      slice = random.below(SLICES);
      d = fresh_destination(slice, 2);
      e = variant == 0 ? d ^ (1 << 11) : fresh_destination(slice, 2);
      destination_used[e] = 1'b1;
      for (int index = 0; index < 18; index++) begin
        serial = send(2, d);
        serial = send(2, e);
      end
      serial = send(2, d);
      drain("interleave one port");
    end

    // three destinations of one macro from three ports
    slice = random.below(SLICES);
    d = fresh_destination(slice, 3);
    e = fresh_destination(slice, 3);
    f = d ^ (1 << 11);
    destination_used[f] = 1'b1;
    for (int index = 0; index < 20; index++) begin
      serial = send(0, d);
      serial = send(1, e);
      serial = send(3, f);
    end
    drain("interleave three ports");

    // four ports on three destinations of one state macro, each pattern from every port's
    // turn, then random patterns over one slice and one other slice
    foreach (turn_patterns[pattern]) begin
      for (int first = 0; first < PORTS_IN; first++) port_turns(turn_patterns[pattern], first);
    end
    for (int pattern = 0; pattern < 8; pattern++) begin
      foreach (choice[port]) choice[port] = random.below(5);
      port_turns(choice, -1);
    end
    drain("interleave turns");

    // random mix of six destinations in two macros of each slice, with valid withdrawn and
    // data changed between transfers as the sender may
    offer_percent = 80;
    scramble_idle = 1'b1;
    for (slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 6; index++) choices[index] = fresh_destination(slice, index / 3);
      choices[2] = choices[0] ^ (1 << 11);
      for (int index = 0; index < 500; index++) begin
        for (int port = 0; port < PORTS_IN; port++) begin
          if (random.chance(70)) serial = send(port, choices[random.below(6)], cycle + index);
        end
      end
      wait_accepted(2000, "interleave random mix");
    end
    offer_percent = 100;
    scramble_idle = 1'b0;
    drain("interleave random mix");

    // every port at full rate into one slice, to 32 of its destinations at random
    // Both lanes then append in every cycle, and bank writes go ahead of reads, so the
    // reader's queue of flits that wait for bank data runs nearly full while it keeps
    // taking new chunks.
    for (slice = 0; slice < SLICES; slice++) begin
      foreach (targets[index]) targets[index] = fresh_destination(slice);
      for (int index = 0; index < FULL_RATE_MESSAGES; index++) begin
        for (int port = 0; port < PORTS_IN; port++) begin
          pick = random.below(FULL_RATE_TARGETS);
          serial = send(port, targets[pick]);
        end
      end
      wait_accepted(FULL_RATE_MESSAGES * PORTS_IN, "interleave at full rate");
    end
    drain("interleave at full rate");
  endtask

  // Port p sends to destination choice[p] of five: three of one state macro, one of another
  // macro of the same slice and one of another slice. A lone message from the port before
  // first gives first the next turn, and a negative first leaves the turn as it is. Every port
  // then offers in every cycle. A waiting port may see other ports of its slice taken in at
  // most PORT_TURNS_PASSED cycles before its own turn. A port gets a message in every four
  // cycles of grants, which carry up to eight, so it must get a tenth of its slice's messages,
  // which leaves room for the ends of the window. Cycles in which the slice holds every port
  // are not counted, since their number depends on the slice's own backlog.
  task automatic port_turns(int choice [PORTS_IN], int first);
    int slice = random.below(SLICES);
    int macro = random.below(4);
    int targets [5];
    int first_taken [PORTS_IN];
    int taken [PORTS_IN];
    int waiting [PORTS_IN];
    int longest [PORTS_IN];
    int passed [PORTS_IN];
    int most_passed [PORTS_IN];
    int slice_taken [SLICES];
    bit slice_took [SLICES];
    string what;

    for (int index = 0; index < 3; index++) targets[index] = fresh_destination(slice, macro);
    targets[3] = fresh_destination(slice, (macro + 1 + random.below(3)) % 4);
    targets[4] = fresh_destination((slice + 1 + random.below(SLICES - 1)) % SLICES);
    what = $sformatf("port turns to 0x%03h 0x%03h 0x%03h 0x%03h", targets[choice[0]], targets[choice[1]],
                     targets[choice[2]], targets[choice[3]]);
    if (first >= 0) begin
      what = $sformatf("%s from port %0d", what, first);
      void'(send((first + PORTS_IN - 1) % PORTS_IN, targets[3]));
      wait_accepted(20, what);
      wait_cycles(PORT_TURN_SETTLE);
    end

    foreach (choice[port]) begin
      send_run(port, targets[choice[port]], PORT_TURN_CYCLES);
      first_taken[port] = driver[port].accepted;
      waiting[port] = 0;
      longest[port] = 0;
      passed[port] = 0;
      most_passed[port] = 0;
    end
    repeat (PORT_TURN_CYCLES) begin
      wait_cycles(1);
      foreach (waiting[port]) begin
        waiting[port] = ingress_valid[port] && ingress_ready[port] !== 1'b1 ? waiting[port] + 1 : 0;
        if (waiting[port] > longest[port]) longest[port] = waiting[port];
      end

      // other ports of the slice taken while a port waits
      foreach (passed[port]) begin
        foreach (slice_took[index]) slice_took[index] = 1'b0;
        foreach (choice[other]) begin
          if (other != port && ingress_valid[other] && ingress_ready[other] === 1'b1) slice_took[targets[choice[other]] % SLICES] = 1'b1;
        end
        if (waiting[port] == 0) passed[port] = 0;
        else if (slice_took[targets[choice[port]] % SLICES]) passed[port]++;
        if (passed[port] > most_passed[port]) most_passed[port] = passed[port];
      end
    end
    foreach (driver[port]) driver[port].clear();

    foreach (slice_taken[index]) slice_taken[index] = 0;
    foreach (taken[port]) begin
      taken[port] = driver[port].accepted - first_taken[port];
      slice_taken[targets[choice[port]] % SLICES] += taken[port];
    end
    $display("%s: took %0d %0d %0d %0d, longest waits %0d %0d %0d %0d cycles, passed over %0d %0d %0d %0d", what,
             taken[0], taken[1], taken[2], taken[3], longest[0], longest[1], longest[2], longest[3],
             most_passed[0], most_passed[1], most_passed[2], most_passed[3]);
    foreach (taken[port]) begin
      assert (most_passed[port] <= PORT_TURNS_PASSED)
      else model.error($sformatf("%s: ingress %0d saw other ports of its slice taken in %0d cycles of one wait, limit %0d",
                                 what, port, most_passed[port], PORT_TURNS_PASSED));
      assert (10 * taken[port] >= slice_taken[targets[choice[port]] % SLICES])
      else model.error($sformatf("%s: ingress %0d took %0d of the %0d messages of its slice, less than a tenth",
                                 what, port, taken[port], slice_taken[targets[choice[port]] % SLICES]));
    end
    wait_cycles(PORT_TURN_SETTLE);
  endtask

  task automatic test_scattered();
    int order [$];
    int position = 0;
    int first;
    int serial;
    int destination;

    start();
    for (int index = 0; index < 4096; index++) order.push_back(index);
    for (int index = 4095; index > 0; index--) begin
      int other = random.below(index + 1);
      int kept = order[index];
      order[index] = order[other];
      order[other] = kept;
    end
    scramble_idle = 1'b1;

    // four slices a cycle
    for (int index = 0; index < 250; index++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        destination = destination_of((port + index) % SLICES, order[position++] / SLICES);
        while (destination_used.exists(destination)) destination = destination_of((port + index) % SLICES, order[position++] / SLICES);
        destination_used[destination] = 1'b1;
        serial = send(port, destination);
      end
    end

    // random slices
    for (int index = 0; index < 350; index++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        destination = order[position++];
        while (destination_used.exists(destination)) destination = order[position++];
        destination_used[destination] = 1'b1;
        serial = send(port, destination);
      end
    end

    first = cycle;
    wait_accepted(6000, "scattered");
    scramble_idle = 1'b0;
    $display("scattered: %0d first messages accepted in %0d cycles", accepted_messages, cycle - first);
    drain("scattered");
  endtask

  task automatic test_exhaust();
    int destinations [$];
    int serial;
    int fresh_count [SLICES];
    int opened;
    int counted;

    start();
    set_config(REG_TIMEOUT, 0);
    set_config(REG_PRESSURE, 0);
    for (int slice = 0; slice < SLICES; slice++) count_chunks(slice, fresh_count[slice]);

    // 500 destinations of slice 0, lanes in different state macros
    for (int index = 0; index < 250; index++) begin
      destinations.push_back(destination_of(0, local_of(index % 2, index / 2, 0 + (index % 2))));
      destinations.push_back(destination_of(0, local_of(index % 2, index / 2, 2 + (index % 2))));
    end

    for (int round = 0; round < 5; round++) begin
      for (int index = 0; index < destinations.size(); index += 2) begin
        serial = send(0, destinations[index]);
        serial = send(1, destinations[index + 1]);
      end
    end
    wait_accepted(20000, "exhaust");
    drain("exhaust");

    // exhaustion again while a slow egress keeps the reader waiting for credits
    egress_ready_percent[0] = 25;
    egress_ready_percent[1] = 25;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < destinations.size(); index += 2) begin
        serial = send(0, destinations[index]);
        serial = send(1, destinations[index + 1]);
      end
    end
    wait_accepted(30000, "exhaust with slow egress");
    egress_ready_percent[0] = 100;
    egress_ready_percent[1] = 100;
    drain("exhaust with slow egress");

    // After churn every slice must open as many chunks as it did from reset. A count can come
    // out one short when a message still waits in the ingress buffers, so a short count is
    // repeated, and a lost chunk shows in every count.
    churn(1500, 200, 50);
    churn(1000, 40, 12);
    for (int slice = 0; slice < SLICES; slice++) begin
      opened = 0;
      for (int attempt = 0; attempt < 3 && opened < fresh_count[slice]; attempt++) begin
        count_chunks(slice, counted);
        if (counted > opened) opened = counted;
      end
      assert (opened >= fresh_count[slice])
      else model.error($sformatf("slice %0d opened at most %0d chunks in three counts after churn, %0d from reset: chunks were lost from the pool",
                                 slice, opened, fresh_count[slice]));
    end
    set_config(REG_PRESSURE, PRESSURE_RESET);
  endtask

  // Every slice opens chunks at full rate for 384 destinations, more than its pool holds,
  // while both egress ports stall and release in bursts. Returned chunks then meet
  // allocations and refills of their free lists.
  task automatic churn(int messages_per_port, int period, int open);
    int pool [SLICES][$];
    int slice;

    for (slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 384; index++) pool[slice].push_back(fresh_destination(slice));
    end
    burst_period = period;
    burst_open = open;
    for (int index = 0; index < messages_per_port; index++) begin
      for (int port = 0; port < PORTS_IN; port++) begin
        slice = random.below(SLICES);
        void'(send(port, pool[slice][random.below(384)]));
      end
    end
    wait_accepted(messages_per_port * period / open * 4, "churn");
    burst_period = 0;
    wait_cycles(200);
    drain("churn");
  endtask

  // Both egress ports stall while the other slices fill the staging and 20 full chunks of this
  // slice fill what the top takes from it, so no chunk comes back during the stream. The 10 flit
  // credits let at least 5 of the 20 be read, so 241 chunks must open. A stream of first messages
  // to one state macro is held at most one cycle in 17 and once per sweep seal in the macro.
  task automatic count_chunks(int slice, output int opened);
    int macro = random.below(4);
    int port = 1 + random.below(PORTS_IN - 1);
    int first_offer;
    int first_accepted;
    int least = POOL_CHUNKS - POOL_FILL_CHUNKS + FLIT_CREDITS / 2;
    int took = -1;

    egress_stall[0] = 1'b1;
    egress_stall[1] = 1'b1;

    // staging of both ports, from the other slices
    for (int index = 0; index < 120; index++) send_run(index % PORTS_IN, fresh_destination((slice + 1 + index % 3) % SLICES));
    wait_accepted(2000, "chunk count, staging");
    wait_cycles(300);

    // what the top takes from this slice
    for (int index = 0; index < POOL_FILL_CHUNKS; index++) send_run(index % PORTS_IN, fresh_destination(slice));
    wait_accepted(200, "chunk count, flit buffer");
    wait_cycles(150);

    // one message to each destination of one state macro
    first_accepted = driver[port].accepted;
    first_offer = cycle;
    for (int index = 0; index < POOL_CHUNKS; index++) begin
      void'(send(port, destination_of(slice, local_of(index / 128, index % 128, macro))));
    end
    while (cycle - first_offer < POOL_WAIT) begin
      wait_cycles(1);
      if (took < 0 && driver[port].accepted - first_accepted >= least) took = cycle - first_offer;
    end
    opened = driver[port].accepted - first_accepted;
    $display("chunk count: slice %0d opened %0d chunks with egress stalled, the first %0d in %0d cycles", slice, opened, least, took);
    assert (took >= 0 && took <= POOL_OPEN_LIMIT)
    else model.error($sformatf("slice %0d opened %0d chunks with egress stalled, %0d due within %0d cycles", slice, opened, least, POOL_OPEN_LIMIT));

    // Messages taken while the pool was empty may still wait in the ingress buffers. A flush
    // need not cover ports 1 to 3, so they must reach their chunks before it is sent.
    driver[port].clear();
    egress_stall[0] = 1'b0;
    egress_stall[1] = 1'b0;
    wait_cycles(200);
    drain($sformatf("chunk count of slice %0d", slice));
  endtask

  // Eight destinations of one state macro, two in each of four words, so that no message
  // of a stream is forwarded and every one reads the macro.
  function automatic void stream_destinations(int slice, int macro, output int stream [8]);
    foreach (stream[index]) begin
      stream[index] = destination_of(slice, local_of(index % 2, index / 2, macro));
      destination_used[stream[index]] = 1'b1;
    end
  endfunction

  task automatic test_sweep();
    int stream [8];
    int serials [$];
    int flushed [$];
    int timeout_ticks = 4;
    int slice;
    int macro;

    start();

    // streams to young chunks in every slice and state macro, before any flush
    for (macro = 0; macro < 4; macro++) young_streams(macro);

    set_config(REG_TIMEOUT, ADDRESS_BITS'(timeout_ticks));

    // streams on busy state macros
    // Ports 1 to 3 each hold one macro of a slice, every macro of slice 0 in turn, and port 0
    // opens a chunk in each busy macro.
    for (int phase = 0; phase < 4; phase++) begin
      for (int port = 1; port < PORTS_IN; port++) begin
        slice = port == 1 ? 0 : 1 + (phase + port - 2) % 3;
        macro = (phase + port - 1) % 4;
        stream_destinations(slice, macro, stream);
        for (int index = 0; index < 16 * 300; index++) void'(send(port, stream[index % 8]));
        serials.push_back(send(0, fresh_destination(slice, macro), cycle + 40));
      end
      serials.push_back(send(0, fresh_destination(3), cycle + 40));
      foreach (serials[index]) begin
        expect_accepted_by(serials[index], TICK_CYCLES * timeout_ticks + SEAL_BOUND,
                           "timeout while a stream holds the macro's read port");
      end
      wait_delivered(serials, TICK_CYCLES * timeout_ticks + SEAL_BOUND + 100, "timeout during the streams");
      wait_accepted(16 * 300 * 2, "streams");
      serials.delete();
    end

    // flush during the stream; only the flush can seal the last three
    stream_destinations(0, 0, stream);
    for (int index = 0; index < 16 * 300; index++) void'(send(1, stream[index % 8]));
    set_config(REG_TIMEOUT, 0);
    flushed.push_back(send(0, 12'h080));
    flushed.push_back(send(0, 12'h144));
    flushed.push_back(send(0, 12'h8c0));
    send_config(REG_FLUSH, 0, '0);
    wait_delivered(flushed, FLUSH_DEADLINE + 200, "flush during the stream");
    wait_accepted(12000, "sweep");
    drain("sweep");
  endtask

  // Port p streams to both halves of 64 words of one state macro of slice p, so half the
  // sweep reads find open chunks, none older than about 40 ticks. With TIMEOUT at 64 the
  // sweep then seals nothing and must hold a stream no longer than with TIMEOUT at 0, which
  // port 0 changes inside its own stream. Destination i first gets i mod 4 messages so that
  // chunks fill in turn, and every chunk is filled at the end, so no flush is needed.
  task automatic young_streams(int macro);
    int stream [PORTS_IN][128];
    int fill [PORTS_IN][128];
    int first_taken;
    int held [2][PORTS_IN];
    int window;
    int first_short;

    set_config(REG_TIMEOUT, 0);
    foreach (stream[port, target]) begin
      stream[port][target] = destination_of(port, local_of(target % 2, target / 2, macro));
      fill[port][target] = 0;
    end
    for (int round = 1; round < CHUNK_MESSAGES; round++) begin
      foreach (stream[port, target]) begin
        if (target % CHUNK_MESSAGES >= round) begin
          void'(send(port, stream[port][target]));
          fill[port][target]++;
        end
      end
    end
    first_taken = driver[0].accepted + driver[0].items.size();
    for (int part = 0; part < 2; part++) begin
      if (part == 1) send_config(REG_TIMEOUT, 0, TIMEOUT_RESET);
      foreach (stream[port]) begin
        for (int message = 0; message < YOUNG_STREAM; message++) begin
          void'(send(port, stream[port][message % 128]));
          fill[port][message % 128]++;
        end
      end
    end

    // window with TIMEOUT at 0, from the 100th message of port 0 to the write
    while (driver[0].accepted < first_taken + 100) wait_cycles(1);
    window = cycle;
    foreach (held[0][port]) held[0][port] = port_held[port];
    while (driver[0].accepted < first_taken + YOUNG_STREAM + 1) wait_cycles(1);
    window = cycle - window;
    foreach (held[0][port]) held[0][port] = port_held[port] - held[0][port];

    // window with TIMEOUT at 64
    wait_cycles(SETTING_DELAY + 10);
    first_short = short_packets;
    foreach (held[1][port]) held[1][port] = port_held[port];
    wait_cycles(window);
    foreach (held[1][port]) held[1][port] = port_held[port] - held[1][port];

    foreach (stream[port]) begin
      $display("young chunks: slice %0d, state macro %0d held %0d and %0d cycles in %0d with TIMEOUT at 0 and 64",
               port, macro, held[0][port], held[1][port], window);
      assert (driver[port].items.size() > 0)
      else model.error($sformatf("stream to slice %0d, state macro %0d ended before the second window", port, macro));
      assert (held[1][port] <= held[0][port] + YOUNG_SLACK)
      else model.error($sformatf("stream to slice %0d, state macro %0d: held %0d cycles with TIMEOUT at 64 and nothing to seal, %0d with TIMEOUT at 0",
                                 port, macro, held[1][port], held[0][port]));
    end
    assert (short_packets == first_short)
    else model.error($sformatf("streams to state macro %0d: %0d chunks sealed short with none older than the timeout",
                               macro, short_packets - first_short));

    foreach (stream[port, target]) begin
      while (fill[port][target] % CHUNK_MESSAGES != 0) begin
        void'(send(port, stream[port][target]));
        fill[port][target]++;
      end
    end
    wait_idle(4000, "streams to young chunks");
  endtask

  // Chunks of one to three messages in every slice, state macro and half, opened 17 cycles
  // apart over 136 ticks while TIMEOUT stays at one value, with no flush and far from pressure.
  // Each state macro gets a chunk about every 17 ticks, so its open times take every value of
  // the lower tick bits. The model holds each chunk to O + 16 T <= F <= O + 16 T + 4,160.
  task automatic timeout_window(int ticks);
    int serials [$];
    int destination;
    int first_watched;

    model.watch_ticks = 0;
    set_config(REG_TIMEOUT, ADDRESS_BITS'(ticks));
    model.watch_from = cycle;
    model.watch_ticks = ticks;
    model.watch_earliest = NEVER;
    model.watch_latest = -NEVER;
    first_watched = model.watched_packets;

    for (int chunk = 0; chunk < 128; chunk++) begin
      do destination = destination_of(chunk % SLICES, local_of((chunk / 16) % 2, random.below(128), (chunk / 4) % 4));
      while (destination_used.exists(destination));
      destination_used[destination] = 1'b1;

      // The third message comes long after the first, so the open time must stay the first one's.
      serials.push_back(send(chunk % PORTS_IN, destination, cycle + 17 * chunk));
      if (chunk % 3 > 0) serials.push_back(send((chunk + 1) % PORTS_IN, destination, cycle + 17 * chunk + 3));
      if (chunk % 3 > 1) serials.push_back(send((chunk + 2) % PORTS_IN, destination, cycle + 17 * chunk + 150));
    end

    foreach (serials[index]) expect_accepted_by(serials[index], TICK_CYCLES * ticks + SEAL_BOUND, $sformatf("timeout of %0d ticks", ticks));
    wait_idle(TICK_CYCLES * ticks + SEAL_BOUND + 200, $sformatf("timeout of %0d ticks", ticks));
    $display("timeout of %0d ticks: %0d chunks, first flits %0d to %0d cycles after O + 16 T", ticks,
             model.watched_packets - first_watched, model.watch_earliest, model.watch_latest);
    assert (model.watched_packets - first_watched >= 128)
    else model.error($sformatf("timeout of %0d ticks: %0d chunks judged, 128 opened", ticks, model.watched_packets - first_watched));
    model.watch_ticks = 0;
    destination_used.delete();
  endtask

  task automatic test_seals();
    int serials [$];
    int serial;
    int destination;
    int first_packets;

    start();

    // TIMEOUT of 100 and 40 ticks, both with bit 5 set
    timeout_window(100);
    timeout_window(40);

    // TIMEOUT of 2 ticks on chunks of one to three messages
    set_config(REG_TIMEOUT, 2);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int length = 1; length < CHUNK_MESSAGES; length++) begin
        destination = fresh_destination(slice);
        for (int index = 0; index < length; index++) serials.push_back(send((slice + index) % PORTS_IN, destination));
      end
    end
    foreach (serials[index]) expect_accepted_by(serials[index], TICK_CYCLES * 2 + SEAL_BOUND, "timeout of 2 ticks");
    wait_idle(TICK_CYCLES * 2 + SEAL_BOUND + 100, "timeout");
    serials.delete();

    // many single messages spread over time, so that some chunk is visited by the sweep
    // just as its age reaches the timeout and the lower bound is tested at its edge
    for (int index = 0; index < 160; index++) begin
      serials.push_back(send(index % PORTS_IN, fresh_destination(index % SLICES), cycle + 3 * index));
    end
    foreach (serials[index]) expect_accepted_by(serials[index], TICK_CYCLES * 2 + SEAL_BOUND, "timeout of 2 ticks");
    wait_idle(TICK_CYCLES * 2 + SEAL_BOUND + 600, "timeout edge");
    serials.delete();
    destination_used.delete();

    // timeout off, then on again for chunks already open; ports 1 to 3 keep port 0 clear
    set_config(REG_TIMEOUT, 0);
    for (int slice = 0; slice < SLICES; slice++) serials.push_back(send(1 + slice % 3, fresh_destination(slice)));
    wait_cycles(1500);
    send_config(REG_TIMEOUT, 0, 1);
    wait_accepted(100, "timeout on again");
    foreach (serials[index]) model.expect_by(serials[index], driver[0].last_accept_cycle + TICK_CYCLES + SEAL_BOUND, "timeout of 1 tick written");
    wait_idle(TICK_CYCLES + SEAL_BOUND + 100, "timeout on again");
    serials.delete();
    destination_used.delete();

    // PRESSURE of 256 or more seals every open chunk
    set_config(REG_TIMEOUT, 0);
    set_config(REG_PRESSURE, 300);
    for (int slice = 0; slice < SLICES; slice++) begin
      destination = fresh_destination(slice);
      serials.push_back(send(0, destination));
      serials.push_back(send(0, destination));
      serials.push_back(send(1, fresh_destination(slice)));
      serials.push_back(send(2, fresh_destination(slice)));
    end
    foreach (serials[index]) expect_accepted_by(serials[index], SEAL_BOUND, "pressure above the pool size");
    wait_idle(SEAL_BOUND + 100, "pressure");
    serials.delete();

    // PRESSURE below 16 is taken as 16: 250 open chunks leave 6 free, so the slice is under
    // pressure and must seal; with 5 it would not be. The exact level is not checked.
    set_config(REG_PRESSURE, 5);
    first_packets = slice_packets[1];
    for (int index = 0; index < 125; index++) begin
      void'(send(1, destination_of(1, local_of(0, index, index % 2))));
      void'(send(2, destination_of(1, local_of(1, index, 2 + index % 2))));
    end
    wait_accepted(2000, "pressure level");
    wait_cycles(SEAL_BOUND);
    assert (slice_packets[1] > first_packets)
    else model.error("PRESSURE written as 5: no chunk of slice 1 sealed with 6 of 256 chunks free");
    drain("pressure level");
    set_config(REG_PRESSURE, PRESSURE_RESET);

    // FLUSH right after a message on port 0 while the other ports are busy
    for (int run = 0; run < 100; run++) begin
      for (int port = 1; port < PORTS_IN; port++) send_run(port, fresh_destination(random.below(SLICES)));
    end
    for (int index = 0; index < 4; index++) begin
      serial = send(0, fresh_destination(index), cycle + 60 * index);
      send_config(REG_FLUSH, 0, '0);
    end
    wait_accepted(2000, "flush while busy");
    drain("flush while busy");

    // flush with nothing open, then the timeout seals nothing
    send_config(REG_FLUSH, 0, '0);
    wait_cycles(600);
    drain("seals");
  endtask

  task automatic test_stall();
    int first;
    int first_flits;

    start();

    // both ports stalled for 1,000 cycles under the workload
    queue_workload(2000 / CHUNK_MESSAGES);
    wait_cycles(200);
    egress_stall[0] = 1'b1;
    egress_stall[1] = 1'b1;
    wait_cycles(1000);
    egress_stall[0] = 1'b0;
    egress_stall[1] = 1'b0;
    wait_idle(6000, "both ports stalled");

    // one port stalled while the other flows
    queue_workload(1600 / CHUNK_MESSAGES, 1000);
    wait_cycles(100);
    egress_stall[0] = 1'b1;
    wait_cycles(1000);
    egress_stall[0] = 1'b0;
    wait_idle(6000, "one port stalled");

    // random ready on both ports
    egress_ready_percent[0] = 50;
    egress_ready_percent[1] = 70;
    queue_workload(800 / CHUNK_MESSAGES, 3000);
    wait_idle(8000, "random ready");
    egress_ready_percent[0] = 100;
    egress_ready_percent[1] = 100;

    // two busy slices
    queue_skewed(1400 / CHUNK_MESSAGES);
    wait_cycles(200);
    first = cycle;
    first_flits = total_flits;
    wait_cycles(1000);
    $display("skewed: two busy slices sent %0d flits per kcycle", (total_flits - first_flits) * 1000 / (cycle - first));
    wait_idle(4000, "two busy slices");

    // one-flit packets behind stalled ports
    // Such packets reach the staging buffer's header limit before its flit limit.
    set_config(REG_PRESSURE, 300);
    egress_stall[0] = 1'b1;
    egress_stall[1] = 1'b1;
    for (int index = 0; index < 240; index++) void'(send(index % PORTS_IN, fresh_destination(index % SLICES)));
    wait_cycles(3000);
    egress_stall[0] = 1'b0;
    egress_stall[1] = 1'b0;
    wait_idle(SEAL_BOUND + 1000, "one-flit packets behind stalled ports");

    // one-flit packets of the two slices of one address table behind stalled ports, then
    // both ports ready while ADDRESS writes take two of every three cycles of that table,
    // so that header reads rather than the ports set the pace
    for (int slice = 0; slice < SLICES / 2; slice++) table_turns(slice, slice + 2);
    set_config(REG_PRESSURE, PRESSURE_RESET);
  endtask

  // An address table takes its two slices in turn, so until one of them has sent all its
  // packets, the other has sent at least a third of the pair's.
  task automatic table_turns(int slice, int partner);
    int entries [8];
    int last;
    int sent;
    int partner_sent;

    egress_stall[0] = 1'b1;
    egress_stall[1] = 1'b1;
    for (int index = 0; index < 2 * TURN_PACKETS; index++) void'(send(1 + index % 3, fresh_destination(index % 2 ? partner : slice)));
    wait_accepted(2000, "one-flit packets of two slices");
    wait_cycles(1000);
    foreach (entries[index]) entries[index] = fresh_destination(index % 2 ? partner : slice);
    for (int index = 0; index < 3 * TURN_PACKETS; index++) begin
      send_config(REG_ADDRESS, entries[index % 8], random_address(), 0, cycle + index + index / 2);
    end
    foreach (slice_packet_cycles[index]) slice_packet_cycles[index].delete();
    packet_times_kept = 1'b1;
    egress_stall[0] = 1'b0;
    egress_stall[1] = 1'b0;
    wait_idle(SEAL_BOUND + 1000, "one-flit packets of two slices");
    packet_times_kept = 1'b0;
    destination_used.delete();

    if (slice_packet_cycles[slice].size() == 0 || slice_packet_cycles[partner].size() == 0) begin
      model.error($sformatf("slices %0d and %0d: no packet after the ports became ready", slice, partner));
      return;
    end
    last = slice_packet_cycles[slice][$] < slice_packet_cycles[partner][$] ? slice_packet_cycles[slice][$] : slice_packet_cycles[partner][$];
    sent = 0;
    partner_sent = 0;
    foreach (slice_packet_cycles[slice][index]) sent += slice_packet_cycles[slice][index] <= last;
    foreach (slice_packet_cycles[partner][index]) partner_sent += slice_packet_cycles[partner][index] <= last;
    $display("address table turns: slices %0d and %0d sent %0d and %0d packets up to cycle %0d", slice, partner, sent, partner_sent, last);
    assert (3 * sent >= sent + partner_sent && 3 * partner_sent >= sent + partner_sent)
    else model.error($sformatf("slices %0d and %0d share an address table and sent %0d and %0d packets while both had some waiting",
                               slice, partner, sent, partner_sent));
  endtask

  // INJECT changes only while the block holds no message, with port 0 clear.
  task automatic test_errors();
    int first_poisoned;
    int expected;

    start();
    set_config(REG_TIMEOUT, 2);
    for (int double_error = 1; double_error >= 0; double_error--) begin
      for (int slot = 0; slot < CHUNK_MESSAGES; slot++) begin
        first_poisoned = poisoned_packets;
        set_config(REG_INJECT, ADDRESS_BITS'({slot[1:0], double_error[0], 1'b1}));
        for (int slice = 0; slice < SLICES; slice++) begin
          send_run(slice, fresh_destination(slice));
          send_run((slice + 1) % PORTS_IN, fresh_destination(slice));
          send_run((slice + 2) % PORTS_IN, fresh_destination(slice), 3);
          send_run((slice + 3) % PORTS_IN, fresh_destination(slice), 2);
          send_run((slice + 1) % PORTS_IN, fresh_destination(slice), 1);
        end
        wait_idle(TICK_CYCLES * 2 + SEAL_BOUND + 100, "error injection");
        set_config(REG_INJECT, 0);
        expected = double_error ? SLICES * (2 + (slot < 3) + (slot < 2) + (slot < 1)) : 0;
        assert (poisoned_packets - first_poisoned == expected)
        else model.error($sformatf("%0s error in slot %0d marked %0d packets, %0d expected",
                                   double_error ? "double" : "single", slot, poisoned_packets - first_poisoned, expected));
        destination_used.delete();
      end
    end
  endtask

  task automatic test_config();
    int entries [$];
    logic [ADDRESS_BITS-1:0] value;
    int destination;
    int serial;

    start();

    // ADDRESS entries in both table halves, then traffic to them
    for (int index = 0; index < 160; index++) begin
      destination = fresh_destination(index % SLICES);
      entries.push_back(destination);
      value = random_address();
      send_config(REG_ADDRESS, destination, value);
    end
    wait_accepted(400, "address writes");
    wait_cycles(TABLE_DELAY + 6);
    foreach (entries[index]) send_run(random.below(PORTS_IN), entries[index]);
    wait_idle(2000, "address table");

    // rewrites while a chunk is open
    for (int index = 0; index < 32; index++) begin
      send_run(index % PORTS_IN, entries[index], 2);
      send_config(REG_ADDRESS, entries[index], random_address());
      send_run(index % PORTS_IN, entries[index], 2);
    end
    wait_idle(2000, "address rewrites");
    for (int index = 0; index < 32; index++) send_run(index % PORTS_IN, entries[index]);
    wait_idle(2000, "address after rewrites");

    // unknown kinds on every port, alone and between messages to one destination
    for (int kind = 2; kind < 16; kind++) begin
      for (int port = 0; port < PORTS_IN; port++) send_kind(port, kind[3:0], random.below(4096));
    end
    wait_accepted(200, "unknown kinds");
    for (int port = 0; port < PORTS_IN; port++) begin
      destination = fresh_destination(port);
      for (int index = 0; index < 8; index++) begin
        void'(send(port, destination));
        send_kind(port, 4'(2 + random.below(14)), destination);
        if (port != 0) send_config(REG_ADDRESS, destination, random_address(), port);
      end
    end
    wait_idle(400, "dropped words between messages");

    // two writes to one entry: the later one stands
    send_config(REG_ADDRESS, entries[50], random_address());
    send_config(REG_ADDRESS, entries[50], random_address());
    set_config(REG_TIMEOUT, TIMEOUT_RESET);
    send_run(1, entries[50]);
    wait_idle(400, "two writes to one entry");

    // with chunks open and no timeout, unknown registers on port 0 and every configuration
    // write on ports 1 to 3 must change nothing: a seal, an error bit or a new address shows it
    set_config(REG_TIMEOUT, 0);
    for (int slice = 0; slice < SLICES; slice++) void'(send(slice, fresh_destination(slice)));
    wait_accepted(100, "open chunks");
    // The values carry a small timeout in bits 11:0, so a write taken as TIMEOUT would seal early.
    for (int number = 5; number < 16; number++) begin
      value = random_address();
      value[11:0] = 12'(number);
      send_config(number[3:0], entries[40 + number % 2], value);
    end
    send_config(REG_FLUSH, 0, '0, 1);
    send_config(REG_TIMEOUT, 0, 1, 2);
    send_config(REG_PRESSURE, 0, 300, 3);
    send_config(REG_INJECT, 0, 4'b0011, 1);
    send_config(REG_ADDRESS, entries[40], random_address(), 2);
    send_config(REG_ADDRESS, entries[41], random_address(), 3);
    wait_accepted(100, "configuration on ports 1 to 3");
    wait_cycles(SEAL_BOUND + TICK_CYCLES);
    send_run(0, entries[40]);
    send_run(1, entries[41]);
    wait_cycles(200);
    drain("configuration on ports 1 to 3");

    // TIMEOUT above 2048 is taken as 2048 ticks
    set_config(REG_TIMEOUT, 4095);
    serial = send(2, fresh_destination(2));
    expect_accepted_by(serial, TICK_CYCLES * int'(TIMEOUT_MAX) + SEAL_BOUND, "timeout of 4095 taken as 2048 ticks");
    wait_idle(TICK_CYCLES * int'(TIMEOUT_MAX) + SEAL_BOUND + 100, "timeout clamp");
    set_config(REG_TIMEOUT, TIMEOUT_RESET);

    // open times past tick 2048
    // Later messages of a chunk are spaced beyond forwarding, so each one reads the open time
    // back from the state macro. A lost top bit would make the chunk look old and seal it early.
    assert (cycle - ready_rise_cycle > TICK_CYCLES * 2048 + 200)
    else model.error("open time test started before tick 2048");
    for (int index = 0; index < 32; index++) begin
      destination = fresh_destination(index % SLICES);
      for (int message = 0; message < 2 + index % 2; message++) begin
        serial = send((index + message) % PORTS_IN, destination, cycle + 8 * message + index % 4);
      end
    end
    wait_idle(TICK_CYCLES * int'(TIMEOUT_RESET) + SEAL_BOUND + 100, "open times past tick 2048");
  endtask

  task automatic check_first_access(int serials [PORTS_IN], string what);
    foreach (serials[port]) begin
      assert (model.messages.exists(serials[port]) && model.messages[serials[port]].accept_cycle == port_rise_cycle[port])
      else model.error($sformatf("%s: ingress %0d did not take its waiting message in its first ready cycle %0d",
                                 what, port, port_rise_cycle[port]));
    end
  endtask

  task automatic test_reset();
    int serial;
    int destination;
    int first_serials [PORTS_IN];
    int used [$];

    // reset at its minimum length from the start, every port offering a message from the
    // cycle the reset has acted on, through initialisation
    reset_request = 1'b1;
    wait_cycles(RESET_ACT + 1);
    foreach (first_serials[port]) first_serials[port] = send(port, fresh_destination(port));
    wait_cycles(RESET_MINIMUM - RESET_ACT - 1);
    reset_request = 1'b0;
    wait_ready("first reset");
    check_first_access(first_serials, "first reset");
    drain("first cycle after initialisation");

    // reset in mid-traffic, valid held through it
    queue_workload(600 / CHUNK_MESSAGES);
    wait_cycles(300);
    reset_request = 1'b1;
    wait_cycles(RESET_ACT + 1);
    foreach (driver[port]) driver[port].clear();
    foreach (first_serials[port]) first_serials[port] = send(port, fresh_destination(port));
    wait_cycles(RESET_MINIMUM - RESET_ACT - 1);
    reset_request = 1'b0;
    wait_ready("reset in mid-traffic");
    check_first_access(first_serials, "reset in mid-traffic");
    queue_workload(200 / CHUNK_MESSAGES, 700);
    wait_idle(2000, "after reset in mid-traffic");
    drain("after reset in mid-traffic");

    // reset in each cycle from a sealing message to the packet's last flit, then the same
    // destination again: a packet cut short or state left behind shows as a wrong chunk
    for (int offset = 0; offset <= SEAL_TO_EGRESS_LIMIT + 4; offset++) begin
      destination = fresh_destination(offset % SLICES);
      send_run(offset % PORTS_IN, destination, 3);
      serial = send(offset % PORTS_IN, destination);
      void'(send((offset + 1) % PORTS_IN, fresh_destination((offset + 1) % SLICES)));
      wait_taken(serial, "sealing message before a reset");
      wait_cycles(offset);
      if (offset % 3 == 2) egress_stall[offset % PORTS_OUT] = 1'b1;
      apply_reset(RESET_MINIMUM);
      egress_stall[0] = 1'b0;
      egress_stall[1] = 1'b0;
      wait_ready($sformatf("reset %0d cycles after a sealing message", offset));
      send_run(offset % PORTS_IN, destination, 4);
      send_run((offset + 2) % PORTS_IN, destination, 1);
      wait_cycles(100);
      drain($sformatf("reset %0d cycles after a sealing message", offset));
    end

    // 128 chunks open at a reset, then the same destinations again
    set_config(REG_TIMEOUT, 0);
    used.delete();
    for (int index = 0; index < 128; index++) begin
      do destination = destination_of(index % SLICES, local_of((index / 4) % 2, random.below(128), (index / 8) % 4));
      while (destination_used.exists(destination));
      destination_used[destination] = 1'b1;
      used.push_back(destination);
      send_run(index % PORTS_IN, destination, 1 + index % 3);
    end
    wait_accepted(400, "open chunks before a reset");
    wait_cycles(40);
    apply_reset(RESET_MINIMUM);
    wait_ready("reset with open chunks");
    foreach (used[index]) send_run((index + 1) % PORTS_IN, used[index], 1 + (index + 1) % 4);
    wait_accepted(400, "open chunks after a reset");
    drain("reset with open chunks");

    // reset at the minimum length with appends in flight
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = 0; offset < 8; offset++) reset_in_flight(variant, offset);
    end
  endtask

  // Variant 0 sends to four slices a cycle, 1 streams two ports to one destination, 2 mixes
  // D, E, D in one state macro, and 3 holds a slice with an empty pool. The reset comes a
  // number of cycles after the first transfer that grows with offset, and every destination
  // used before it gets new messages, offered from reset cycle 4 on.
  task automatic reset_in_flight(int variant, int offset);
    int used [$];
    int destination;
    int other;
    int slice = random.below(SLICES);
    int macro = random.below(4);
    int delay;
    int first_accepted = 0;
    string what = $sformatf("reset in flight, variant %0d, offset %0d", variant, offset);

    if (variant == 3) set_config(REG_TIMEOUT, 0);
    foreach (driver[port]) first_accepted += driver[port].accepted;
    case (variant)
      0: begin
        for (int run = 0; run < 16; run++) begin
          for (int port = 0; port < PORTS_IN; port++) begin
            destination = fresh_destination((port + run) % SLICES);
            used.push_back(destination);
            send_run(port, destination, 1 + (port + run) % CHUNK_MESSAGES);
          end
        end
        delay = 1 + 3 * offset;
      end
      1: begin
        destination = fresh_destination(slice);
        used.push_back(destination);
        send_run(offset % 2, destination, 48);
        send_run(2 + offset % 2, destination, 48);
        delay = 2 + 4 * offset;
      end
      2: begin
        destination = fresh_destination(slice, macro);
        other = fresh_destination(slice, macro);
        used.push_back(destination);
        used.push_back(other);
        used.push_back(destination ^ (1 << 11));
        destination_used[destination ^ (1 << 11)] = 1'b1;
        for (int index = 0; index < 24; index++) begin
          void'(send(1, destination));
          void'(send(1, other));
          void'(send(2, destination ^ (1 << 11)));
          void'(send(3, destination));
        end
        delay = 2 + 4 * offset;
      end
      default: begin
        for (int index = 0; index < 320; index++) begin
          destination = fresh_destination(slice);
          used.push_back(destination);
          void'(send(1 + index % 2, destination));
        end
        delay = 150 + 9 * offset;
      end
    endcase

    while (driver[0].accepted + driver[1].accepted + driver[2].accepted + driver[3].accepted == first_accepted) wait_cycles(1);
    wait_cycles(delay);
    reset_request = 1'b1;
    wait_cycles(RESET_ACT + 1);
    foreach (driver[port]) driver[port].clear();
    foreach (used[index]) begin
      if (index < 24) send_run((index + offset) % PORTS_IN, used[index], 1 + (index + variant) % CHUNK_MESSAGES);
    end
    wait_cycles(RESET_MINIMUM - RESET_ACT - 1);
    reset_request = 1'b0;
    wait_ready(what);
    wait_accepted(400, what);
    wait_cycles(100);
    drain(what);
  endtask

  // VERDICT
  task automatic finish_run();
    if (model.errors == 0) begin
      $display("test %s: %0d messages, %0d packets (%0d short), %0d cycles, %0d port cycles held", test_name,
               accepted_messages, model.packets, short_packets, cycle, held_cycles);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, model.errors);
    end
    $finish;
  endtask

  task automatic run_test();
    $display("test %s, seed %0d, clock period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "backtoback": test_backtoback();
      "interleave": test_interleave();
      "scattered": test_scattered();
      "exhaust": test_exhaust();
      "sweep": test_sweep();
      "seals": test_seals();
      "stall": test_stall();
      "errors": test_errors();
      "config": test_config();
      "reset": test_reset();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(64);
    if (model.pending_messages() != 0) model.report_pending(8);
    if (model.packets == 0) model.error("no packet came out");
    finish_run();
  endtask

endmodule
