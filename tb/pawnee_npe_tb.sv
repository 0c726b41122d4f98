module pawnee_npe_tb;
  import npe_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_noc = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_noc_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        ev_ready;
  logic        spk_valid;
  logic [31:0] spk_data;
  logic        spk_ready = 1'b0;
  logic        tick = 1'b0;
  logic        done;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  pawnee_npe dut (
    .clk_core   (clk_core),
    .clk_noc    (clk_noc),
    .rst_core_n (rst_core_n),
    .rst_noc_n  (rst_noc_n),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready),
    .spk_valid  (spk_valid),
    .spk_data   (spk_data),
    .spk_ready  (spk_ready),
    .tick       (tick),
    .done       (done),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 1.0;
  realtime core_period = 1.0;
  realtime noc_period = 1.25;
  realtime noc_phase = 0.0;

  function automatic int unsigned random_word();
    return source.word();
  endfunction

  function automatic int random_below(int unsigned limit);
    return source.below(limit);
  endfunction

  function automatic int random_between(int low, int high);
    return source.between(low, high);
  endfunction

  function automatic bit chance(int percent);
    return source.chance(percent);
  endfunction

  function automatic logic [127:0] random_wide();
    return source.wide();
  endfunction

  // FAILURES
  function automatic void fail(string message);
    $display("%t  spk_valid=%b spk_data=%08h spk_ready=%b ev_valid=%b ev_ready=%b done=%b tick=%b",
             $realtime, spk_valid, spk_data, spk_ready, ev_valid, ev_ready, done, tick);
    $display("BENCH FAIL %s", message);
    $fatal(1, "%s", message);
  endfunction

  // CLOCKS
  task automatic start_clocks();
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(noc_phase);
        forever #(noc_period / 2.0) clk_noc = ~clk_noc;
      end
    join_none
  endtask

  // MODEL
  npe_engine model;
  npe_engine trial;
  npe_engine cut_model;

  logic [127:0] hh_table [256];
  logic [15:0]  hh_constants_raw [12];
  logic [127:0] hh_rest_raw [1];
  constants_t   hh_constants;
  logic [127:0] hh_rest;

  // PACKETS TAKEN AT THE EVENT PORT
  typedef struct {
    logic [63:0] packet;
    realtime     taken_at;
    longint      serial;
    int          stamp;      // now the decoder stamps it with, -1 until a tick decides
    bit          ambiguous;  // taken 0 to 5 core cycles before the tick edge
    bit          doubtful;   // may have been lost to a NoC reset
    bit          probe;
    real         lead;
  } taken_t;

  taken_t  pending [$];
  taken_t  recent [$];
  longint  packets_taken = 0;
  longint  events_taken = 0;
  realtime last_taken = -1000.0;
  realtime last_configuration_taken = -1000.0;
  taken_t  held_configuration [$];  // taken during a step, applied after it
  int      configuration_in_step = 0;

  // Lost packets of a NoC reset are the last ones taken before it, and the
  // event FIFO holds fewer than these, so older packets count as delivered.
  localparam int DOUBT_PACKETS = 16;
  localparam real DOUBT_CYCLES = 64.0;

  // Lead probes, for event_latency_cycles
  int  probe_series = 0;
  real probe_lead [$];
  bit  probe_ahead [$];
  int  probe_series_of [$];

  // EVENT PORT DRIVER
  typedef struct {
    logic [63:0] packet;
    int          gap;        // idle NoC cycles ahead of the offer
    bit          probe;
    bit          flood;
  } offer_t;

  // Packets waiting for the port, and the random source of the run. Kept in
  // a class so that Verilator calls these functions instead of inlining them
  // at every call site.
  class packet_source;
    offer_t queue [$];
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      repeat (4)
        void'(word());
    endfunction

    // xorshift64*, so that a run repeats exactly from its seed
    function int unsigned word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return int'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int unsigned limit);
      return int'(word() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction

    function void send(logic [63:0] packet, int gap = 0, bit probe = 0, bit flood = 0);
      offer_t item;
      item.packet = packet;
      item.gap = gap;
      item.probe = probe;
      item.flood = flood;
      queue.push_back(item);
    endfunction

    function void send_event(int partition, int neuron, int delay, bit kind, int weight,
                             int gap = 0, bit probe = 0);
      send(event_packet(partition, neuron, delay, kind, weight, 30'(word())), gap, probe);
    endfunction

    // Lanes 0 to 2 in any order, then lane 3. Their target and address
    // fields are ignored, so they carry random ones, and so does the
    // partition field of a broadcast. A nonzero gaps puts up to that many
    // idle NoC cycles ahead of every lane but the first.
    function void write_row(int partition, bit broadcast, int target, int address,
                            logic [127:0] row, bit shuffle = 0, int gaps = 0);
      int order [3];
      if (broadcast)
        partition = below(PARTITIONS);
      order = '{0, 1, 2};
      if (shuffle)
        for (int i = 2; i > 0; i--) begin
          int j;
          int swap;
          j = below(i + 1);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      foreach (order[i])
        send(config_packet(partition, broadcast, between(1, 2), order[i], below(256),
                           row[order[i]*32 +: 32], 14'(word())),
             i > 0 && gaps > 0 ? below(gaps + 1) : 0);
      send(config_packet(partition, broadcast, target, 3, address, row[127:96], 14'(word())),
           gaps > 0 ? below(gaps + 1) : 0);
    endfunction

    function void write_constant(int partition, bit broadcast, int index, logic [15:0] value);
      if (broadcast)
        partition = below(PARTITIONS);
      send(config_packet(partition, broadcast, 0, 0, index, {16'h0, value}, 14'(word())));
    endfunction

    function void write_constants(int partition, bit broadcast, constants_t values);
      for (int i = 0; i < CONSTANTS; i++)
        write_constant(partition, broadcast, i, values[i]);
    endfunction

    function void set_engine(int number);
      send(engine_packet(0, number, 54'({word(), word()})));
    endfunction
  endclass

  packet_source source;
  offer_t  offered;
  bit      offer_active = 0;
  bit      port_hold = 0;
  int      gap_left = -1;
  int      flood_count = 0;
  realtime flood_first = 0.0;
  realtime flood_last = 0.0;

  // SPIKE PORT
  int          spike_ready_percent = 100;
  bit          spike_ready_low = 1;  // until the power-up reset has acted
  bit          spike_valid_seen = 0;
  int          last_spike_neuron [PARTITIONS];
  logic [31:0] step_words [$];
  longint      spikes_taken = 0;

  // STEP CONTROL
  bit      outside_rule = 0;  // configuration while done is low, see configuration_in_sweep
  bit      done_seen = 0;
  bit      tick_seen = 0;
  realtime previous_core_edge = 0.0;
  longint  core_cycle = 0;
  realtime tick_edge = 0.0;
  longint  tick_cycle = -10;
  longint  taken_cycle = -10;
  bit      step_open = 0;
  bit      step_cut = 0;
  bit      step_lossy = 0;
  int      steps_taken = 0;
  int      steps_closed = 0;
  int      last_step_cycles = 0;
  int      last_step_spikes = 0;
  int      step_limit = 4000;

  // RESETS
  bit      clear_expected = 1;
  longint  core_release_cycle = 0;
  int      reset_noc_edges = -1;     // NoC edges since the first pin fell
  int      noc_pin_edges = -1;
  int      core_pin_noc_edges = -1;
  int      core_pin_edges = -1;
  int      reopen_edges = -1;
  int      resets_applied = 0;
  int      first_cycle_accesses = 0;  // packets taken in the first open cycle after a reset
  int      steps_cut = 0;
  int      steps_lossy = 0;

  // MODEL CHECK OF THE UPDATE FUNCTION
  // The vector file holds state, slot, table row, next state and spike, five
  // words a vector, all read as 128-bit words.
  localparam int VECTORS = 2000;
  logic [127:0] vector_words [VECTORS * 5];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic read_cases();
    if (!file_exists("tests/cases/hh_table.hex") || !file_exists("tests/cases/hh_constants.hex")
        || !file_exists("tests/cases/hh_rest_state.hex") || !file_exists("tests/cases/neuron_vectors.hex"))
      fail("a data file under tests/cases is missing (run from the project root)");
    $readmemh("tests/cases/hh_table.hex", hh_table);
    $readmemh("tests/cases/hh_constants.hex", hh_constants_raw);
    $readmemh("tests/cases/hh_rest_state.hex", hh_rest_raw);
    $readmemh("tests/cases/neuron_vectors.hex", vector_words);
    for (int i = 0; i < CONSTANTS; i++)
      hh_constants[i] = hh_constants_raw[i];
    hh_rest = hh_rest_raw[0];
  endtask

  task automatic check_update_function();
    logic [127:0] next;
    bit spike;
    for (int i = 0; i < VECTORS; i++) begin
      neuron_update(vector_words[5*i], vector_words[5*i+1][31:0], vector_words[5*i+2],
                    hh_constants, next, spike);
      if (next !== vector_words[5*i+3] || spike !== vector_words[5*i+4][0])
        fail($sformatf("model update differs from neuron vector %0d: state %032h slot %08h row %032h gives %032h spike %0d, vector says %032h spike %0d",
                       i, vector_words[5*i], vector_words[5*i+1][31:0], vector_words[5*i+2],
                       next, spike, vector_words[5*i+3], vector_words[5*i+4][0]));
    end
    $display("model update matches %0d neuron vectors", VECTORS);
  endtask

  // BOOKKEEPING OF TAKEN PACKETS
  function automatic bit in_doubt_window(taken_t item);
    return item.serial >= packets_taken - DOUBT_PACKETS
        || item.taken_at >= $realtime - DOUBT_CYCLES * core_period;
  endfunction

  function automatic void record_taken(offer_t offer);
    taken_t item;
    item.packet = offer.packet;
    item.taken_at = $realtime;
    item.serial = packets_taken;
    item.stamp = -1;
    item.ambiguous = 0;
    item.doubtful = !rst_noc_n;
    item.probe = offer.probe;
    item.lead = 0.0;
    packets_taken++;
    last_taken = $realtime;
    recent.push_back(item);
    if (recent.size() > 4 * DOUBT_PACKETS)
      void'(recent.pop_front());

    // A probe taken at or after the edge of the tick it was sent around is
    // behind that mark.
    if (item.probe && steps_taken > 0 && item.taken_at >= tick_edge
        && item.taken_at - tick_edge < 20.0 * core_period) begin
      record_probe((tick_edge - item.taken_at) / core_period, 0);
      item.probe = 0;
    end

    if (offer.flood) begin
      if (flood_count == 0)
        flood_first = $realtime;
      flood_last = $realtime;
      flood_count++;
    end

    // Taken while the core pin is low: flushed with the crossing FIFO
    if (!rst_core_n)
      return;

    if (is_event(offer.packet)) begin
      events_taken++;
      if (event_has_effect(offer.packet))
        pending.push_back(item);
    end else if (is_configuration(offer.packet)) begin
      last_configuration_taken = $realtime;
      // Only the out-of-rule section sends configuration during a step. The
      // partition holds it until its sweep ends, so the model takes it once
      // the step is closed.
      if (step_open) begin
        held_configuration.push_back(item);
        configuration_in_step++;
      end else
        model.apply_configuration(offer.packet, item.doubtful);
    end
  endfunction

  function automatic void apply_held_configuration();
    foreach (held_configuration[i])
      model.apply_configuration(held_configuration[i].packet, held_configuration[i].doubtful);
    held_configuration.delete();
  endfunction

  function automatic void classify_at_tick(realtime edge_time);
    foreach (pending[i]) begin
      if (pending[i].stamp < 0 && pending[i].taken_at < edge_time) begin
        pending[i].stamp = int'(model.now);
        pending[i].lead = (edge_time - pending[i].taken_at) / core_period;
        pending[i].ambiguous = pending[i].lead < 5.0;
      end
    end
  endfunction

  function automatic void record_probe(real lead, bit ahead);
    if (probe_series == 0)
      return;
    probe_lead.push_back(lead);
    probe_ahead.push_back(ahead);
    probe_series_of.push_back(probe_series);
  endfunction

  // STEP CHECK
  function automatic string neuron_list(int cells [$]);
    string text;
    text = "";
    foreach (cells[i]) begin
      if (i == 12) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %0d", cells[i] % NEURONS)};
    end
    return text;
  endfunction

  // Compares the spike words of the step with a model that has just stepped.
  function automatic int check_step(npe_engine m, bit report, bit lossy, int loss_limit);
    int errors;
    int lost;
    errors = 0;
    lost = 0;

    // engine number and step count of every word
    foreach (step_words[i]) begin
      logic [31:0] expected;
      expected = spike_word(m.engine, m.now, int'(step_words[i][10:8]), int'(step_words[i][7:0]));
      if (!m.engine_known)
        expected[31:26] = step_words[i][31:26];
      if (step_words[i] != expected) begin
        errors++;
        if (report)
          $display("  spike word %08h taken, the model's word for that neuron is %08h (engine %0d, step %0d)",
                   step_words[i], expected, m.engine, m.now);
      end
    end

    // the neurons of each partition, in order

    for (int p = 0; p < PARTITIONS; p++) begin
      int expected [$];
      int seen [$];
      int j;
      foreach (m.step_spikes[i])
        if (m.step_spikes[i] / NEURONS == p)
          expected.push_back(m.step_spikes[i]);
      foreach (step_words[i]) begin
        int flat;
        flat = p * NEURONS + int'(step_words[i][7:0]);
        if (int'(step_words[i][10:8]) == p && !m.step_unsure[flat])
          seen.push_back(flat);
      end

      if (!lossy) begin
        if (expected != seen) begin
          errors++;
          if (report)
            $display("  step %0d partition %0d: expected neurons%s, seen%s", m.now, p,
                     neuron_list(expected), neuron_list(seen));
        end
      end else begin
        // taken words must be an ordered part of the expected ones
        j = 0;
        foreach (seen[i]) begin
          while (j < expected.size() && expected[j] != seen[i])
            j++;
          if (j == expected.size()) begin
            errors++;
            if (report)
              $display("  step %0d partition %0d: neuron %0d taken but not expected there (expected%s, seen%s)",
                       m.now, p, seen[i] % NEURONS, neuron_list(expected), neuron_list(seen));
            break;
          end
          j++;
        end
        lost += expected.size() - seen.size();
      end
    end

    if (lossy && lost > loss_limit) begin
      errors++;
      if (report)
        $display("  step %0d: %0d spike words missing after a NoC reset, more than the %0d a crossing FIFO can hold",
                 m.now, lost, loss_limit);
    end
    return errors;
  endfunction

  function automatic void commit_ahead_events(npe_engine m, ref taken_t ambiguous [$]);
    int i;
    i = 0;
    while (i < pending.size()) begin
      if (pending[i].stamp >= 0) begin
        if (pending[i].ambiguous) begin
          ambiguous.push_back(pending[i]);
        end else begin
          m.apply_event(pending[i].packet, 15'(pending[i].stamp), pending[i].doubtful);
          if (pending[i].probe)
            record_probe(pending[i].lead, 1);
        end
        pending.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // Packets taken 0 to 5 core cycles ahead of the tick edge may be on either
  // side of the mark. The mark splits the stream once, so every split point is
  // tried and the spikes decide.
  function automatic void close_step();
    taken_t ambiguous [$];
    int first_split;
    int last_split;

    step_open = 0;
    steps_closed++;
    last_step_cycles = int'(core_cycle - tick_cycle);
    last_step_spikes = step_words.size();

    if (step_lossy)
      steps_lossy++;
    if (step_cut) begin
      step_cut = 0;
      steps_cut++;
      if (check_step(cut_model, 0, 1, NEURONS * PARTITIONS) != 0) begin
        void'(check_step(cut_model, 1, 1, NEURONS * PARTITIONS));
        fail($sformatf("spike words of step %0d, cut short by a core reset, do not fit the model", cut_model.now));
      end
      return;
    end

    commit_ahead_events(model, ambiguous);

    if (ambiguous.size() == 0) begin
      model.step();
      apply_held_configuration();
      if (check_step(model, 0, step_lossy, DOUBT_PACKETS) != 0) begin
        void'(check_step(model, 1, step_lossy, DOUBT_PACKETS));
        fail($sformatf("spike words of step %0d differ from the model", model.now));
      end
      return;
    end

    first_split = -1;
    last_split = -1;
    for (int k = 0; k <= ambiguous.size(); k++) begin
      trial.copy_from(model);
      for (int i = 0; i < k; i++)
        trial.apply_event(ambiguous[i].packet, 15'(ambiguous[i].stamp), ambiguous[i].doubtful);
      trial.step();
      if (check_step(trial, 0, step_lossy, DOUBT_PACKETS) == 0) begin
        if (first_split < 0)
          first_split = k;
        last_split = k;
      end
    end
    if (first_split < 0) begin
      trial.copy_from(model);
      foreach (ambiguous[i])
        trial.apply_event(ambiguous[i].packet, 15'(ambiguous[i].stamp), ambiguous[i].doubtful);
      trial.step();
      void'(check_step(trial, 1, step_lossy, DOUBT_PACKETS));
      fail($sformatf("spike words of step %0d fit no split of the %0d packets taken just before the tick",
                     trial.now, ambiguous.size()));
    end

    for (int i = 0; i < ambiguous.size(); i++) begin
      if (i < first_split) begin
        model.apply_event(ambiguous[i].packet, 15'(ambiguous[i].stamp), ambiguous[i].doubtful);
        if (ambiguous[i].probe)
          record_probe(ambiguous[i].lead, 1);
      end else if (i < last_split) begin
        model.apply_event(ambiguous[i].packet, 15'(ambiguous[i].stamp), 1);
      end
    end
    model.step();
    apply_held_configuration();
    void'(check_step(model, 0, step_lossy, DOUBT_PACKETS));

    // Those behind the mark are stamped again at the next tick
    for (int i = first_split; i < ambiguous.size(); i++) begin
      taken_t item;
      item = ambiguous[i];
      if (item.probe && i >= last_split)
        record_probe(item.lead, 0);
      item.probe = 0;
      item.stamp = -1;
      item.ambiguous = 0;
      item.doubtful = item.doubtful || i < last_split;
      pending.push_back(item);
    end
  endfunction

  // STEP CONTROL MONITOR
  function automatic void tick_taken(realtime edge_time);
    if (step_open)
      fail("a tick was taken while a step was still running");
    if (last_configuration_taken > edge_time - 5.0 * core_period)
      fail($sformatf("configuration taken %.2f core cycles before the tick edge, the rule asks for five",
                     (edge_time - last_configuration_taken) / core_period));
    if (offer_active && is_configuration(offered.packet))
      fail("configuration still offered at the tick edge");
    steps_taken++;
    step_open = 1;
    step_cut = 0;
    step_lossy = 0;
    step_words.delete();
    foreach (last_spike_neuron[p])
      last_spike_neuron[p] = -1;
    tick_edge = edge_time;
    tick_cycle = core_cycle - 1;
    taken_cycle = core_cycle;
    classify_at_tick(edge_time);
  endfunction

  function automatic void done_rose();
    if (!rst_core_n)
      return;
    if (clear_expected) begin
      if (core_cycle - core_release_cycle < 256)
        fail($sformatf("done rose %0d core cycles after the core reset, before a clear of 256 could end",
                       core_cycle - core_release_cycle));
      clear_expected = 0;
      if (step_open)
        close_step();
      return;
    end
    if (!step_open)
      fail("done rose with no step running");
    close_step();
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;

    // done during and after a core reset
    if (!rst_core_n) begin
      core_pin_edges++;
      if (core_pin_edges >= 4 && done)
        fail($sformatf("done high %0d core cycles after rst_core_n fell", core_pin_edges));
    end else if (clear_expected && core_cycle - core_release_cycle > 300 && !done) begin
      fail("done still low 300 core cycles after rst_core_n was released");
    end

    if (done && !done_seen)
      done_rose();
    if (!done && done_seen && rst_core_n && core_pin_edges < 0 && taken_cycle != core_cycle - 1)
      fail("done fell without a taken tick or a core reset");
    if (tick_seen && done && rst_core_n)
      tick_taken(previous_core_edge);
    if (taken_cycle == core_cycle - 1 && done)
      fail("done still high in the second cycle after a taken tick");
    if (step_open && !step_cut && core_cycle - tick_cycle > step_limit)
      fail($sformatf("done not back %0d core cycles after the tick (watchdog)", step_limit));

    tick_seen = tick;
    done_seen = done;
    previous_core_edge = $realtime;
  end

  // SPIKE RECEIVER
  function automatic void take_spike(logic [31:0] word);
    int p;
    int n;
    p = int'(word[10:8]);
    n = int'(word[7:0]);
    spikes_taken++;
    if (!step_open)
      fail($sformatf("spike word %08h (engine %0d step %0d partition %0d neuron %0d) taken while no step runs",
                     word, word[31:26], word[25:11], p, n));
    if (n <= last_spike_neuron[p])
      fail($sformatf("spike word %08h: partition %0d neuron %0d after neuron %0d of the same step",
                     word, p, n, last_spike_neuron[p]));
    last_spike_neuron[p] = n;
    step_words.push_back(word);
  endfunction

  function automatic bit next_spike_ready();
    if (spike_ready_low)
      return 0;
    return chance(spike_ready_percent);
  endfunction

  // NOC SIDE: RESET CHECKS, SPIKES, EVENT PORT
  always @(posedge clk_noc) begin
    if (!rst_core_n || !rst_noc_n) begin
      reset_noc_edges++;
      reopen_edges = 0;
    end else if (reopen_edges >= 0) begin
      reopen_edges++;
      if (ev_ready) begin
        if (ev_valid)
          first_cycle_accesses++;
        reopen_edges = -1;
      end
      else if (reopen_edges > 17)
        fail("ev_ready still low 16 NoC cycles after both reset pins were released");
    end
    if (!rst_noc_n)
      noc_pin_edges++;
    if (!rst_core_n) begin
      core_pin_noc_edges++;
      if (core_pin_noc_edges >= 5 && spk_valid && !spike_valid_seen)
        fail($sformatf("spike word %08h newly offered during a core reset", spk_data));
    end

    if (spk_valid && spk_ready)
      take_spike(spk_data);
    spike_valid_seen = spk_valid && !spk_ready;

    if (ev_valid && ev_ready) begin
      record_taken(offered);
      offer_active = 0;
    end
    if (!offer_active && !port_hold && source.queue.size() > 0) begin
      if (gap_left < 0)
        gap_left = source.queue[0].gap;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offered = source.queue.pop_front();
        offer_active = 1;
        gap_left = -1;
      end
    end
    ev_valid <= offer_active;
    ev_data <= offer_active ? offered.packet : {random_word(), random_word()};
    spk_ready <= next_spike_ready();
  end

  // PORT TRACE
  // +trace_from=NS and +trace_to=NS print the ports at every edge in between.
  real trace_from = -1.0;
  real trace_to = -1.0;

  always @(posedge clk_noc)
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("%t noc  rst_core_n=%b rst_noc_n=%b ev_valid=%b ev_ready=%b ev_data=%016h spk_valid=%b spk_ready=%b spk_data=%08h",
               $realtime, rst_core_n, rst_noc_n, ev_valid, ev_ready, ev_data, spk_valid, spk_ready, spk_data);

  always @(posedge clk_core)
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("%t core rst_core_n=%b rst_noc_n=%b tick=%b done=%b", $realtime, rst_core_n, rst_noc_n, tick, done);

  // INTERFACE ASSERTIONS
  // The handshake properties follow "Efficient use of SVA assertions in
  // Verilog for FPGA verification: a 2026 practical guide" (section
  // "Implementation steps", key module: writing assertions, the AXI4-Stream
  // handshake) and "16. Assertions (SVA): immediate and concurrent assertions"
  // (part three, concurrent assertions in detail, the VALID and READY check).
  // $stable and the overlapping and non-overlapping implications are used as
  // in "SystemVerilog Assertions (SVA) usage and a summary of Palladium
  // emulation support for SVA" (part one, section 3, basic operators, and
  // section 4.4, sequence operators). The reset condition names only the real
  // reset pin, as "Introduction to SystemVerilog assertions, formal
  // verification, chapter 3" advises (part two, section 9, reset and disable
  // conditions of concurrent assertions).
  property event_offer_held;
    @(posedge clk_noc) (ev_valid && !ev_ready) |=> (ev_valid && $stable(ev_data));
  endproperty
  event_offer_held_check: assert property (event_offer_held)
    else fail("ev_valid or ev_data changed while a packet waited for ev_ready");

  // Only a NoC reset may withdraw an offered spike word
  property spike_offer_held;
    @(posedge clk_noc) disable iff (!rst_noc_n)
      (spk_valid && !spk_ready) |=> (spk_valid && $stable(spk_data));
  endproperty
  spike_offer_held_check: assert property (spike_offer_held)
    else fail("spk_valid or spk_data changed while a spike word waited for spk_ready");

  // No transfer while in reset: ev_ready falls within three NoC cycles of
  // either pin, at the third edge at the latest, so it is sampled low from the
  // fourth edge on until both pins are released.
  property event_port_closed_in_reset;
    @(posedge clk_noc) (reset_noc_edges >= 4 && (!rst_core_n || !rst_noc_n)) |-> !ev_ready;
  endproperty
  event_port_closed_in_reset_check: assert property (event_port_closed_in_reset)
    else fail($sformatf("ev_ready high at the NoC edge %0d after a reset pin fell", reset_noc_edges));

  property spike_port_closed_in_noc_reset;
    @(posedge clk_noc) (noc_pin_edges >= 4 && !rst_noc_n) |-> !spk_valid;
  endproperty
  spike_port_closed_in_noc_reset_check: assert property (spike_port_closed_in_noc_reset)
    else fail($sformatf("spike word %08h offered at the NoC edge %0d after rst_noc_n fell",
                        spk_data, noc_pin_edges));

  // STIMULUS RULE
  // Configuration is sent only while done is high, and is taken five or more
  // core cycles before the next tick edge. done_seen is the bench's own view
  // of done, sampled on clk_core. outside_rule lifts the first part for the
  // one section that breaks the rule on purpose (configuration_in_sweep of
  // the backlog run); it is set nowhere else.
  property configuration_while_done;
    @(posedge clk_noc) disable iff (!rst_core_n || !rst_noc_n)
      (ev_valid && is_configuration(ev_data)) |-> (outside_rule || (done_seen && !tick));
  endproperty
  configuration_while_done_check: assert property (configuration_while_done)
    else fail("stimulus offered configuration while done was low or a tick was given");

  function automatic bit configuration_lead_met();
    return $realtime - last_configuration_taken >= 5.0 * core_period;
  endfunction

  property configuration_ahead_of_tick;
    @(posedge clk_core) disable iff (!rst_core_n || !rst_noc_n)
      tick |-> (!(ev_valid && is_configuration(ev_data)) && configuration_lead_met());
  endproperty
  configuration_ahead_of_tick_check: assert property (configuration_ahead_of_tick)
    else fail("stimulus gave a tick less than five core cycles after configuration");

  // scan_en stays low in functional operation. The flow times paths from it
  // over two core cycles, and the only changes that it allows are those of
  // the scan procedure, with both clocks at the shift period.
  property scan_enable_low;
    @(posedge clk_core) scan_en == 1'b0;
  endproperty
  scan_enable_low_check: assert property (scan_enable_low)
    else fail("scan_en high in functional operation");

  // RESET DRIVER
  function automatic void core_pin_fell();
    if (rst_noc_n && reset_noc_edges < 0)
      reset_noc_edges = 0;
    core_pin_edges = 0;
    core_pin_noc_edges = 0;
    resets_applied++;

    if (step_open && !step_cut) begin
      taken_t ambiguous [$];
      cut_model.copy_from(model);
      commit_ahead_events(cut_model, ambiguous);
      foreach (ambiguous[i])
        cut_model.apply_event(ambiguous[i].packet, 15'(ambiguous[i].stamp), 1);
      cut_model.step();
      step_cut = 1;
    end

    foreach (recent[i])
      if (in_doubt_window(recent[i]) && is_configuration(recent[i].packet))
        model.doubt_configuration(recent[i].packet);
    foreach (held_configuration[i])
      model.doubt_configuration(held_configuration[i].packet);
    held_configuration.delete();
    if (step_open)
      model.forget_state();
    model.reset_core();
    pending.delete();
    clear_expected = 1;
  endfunction

  function automatic void noc_pin_fell();
    if (rst_core_n && reset_noc_edges < 0)
      reset_noc_edges = 0;
    noc_pin_edges = 0;
    resets_applied++;
    foreach (pending[i])
      if (in_doubt_window(pending[i]))
        pending[i].doubtful = 1;
    foreach (recent[i])
      if (in_doubt_window(recent[i]) && is_configuration(recent[i].packet))
        model.doubt_configuration(recent[i].packet);
    foreach (held_configuration[i])
      held_configuration[i].doubtful = 1;
    if (step_open)
      step_lossy = 1;
  endfunction

  task automatic set_core_pin(bit level);
    if (!level && rst_core_n) begin
      rst_core_n = 1'b0;
      core_pin_fell();
    end else if (level && !rst_core_n) begin
      rst_core_n = 1'b1;
      core_pin_edges = -1;
      core_pin_noc_edges = -1;
      core_release_cycle = core_cycle;
      if (rst_noc_n)
        reset_noc_edges = -1;
    end
  endtask

  task automatic set_noc_pin(bit level);
    if (!level && rst_noc_n) begin
      rst_noc_n = 1'b0;
      noc_pin_fell();
    end else if (level && !rst_noc_n) begin
      rst_noc_n = 1'b1;
      noc_pin_edges = -1;
      if (rst_core_n)
        reset_noc_edges = -1;
    end
  endtask

  // The pins are asynchronous, but a change at the very time of a clock edge
  // would leave the edge count of the checks to the scheduler, so a change
  // that falls within 20 ps of an edge of either clock moves 50 ps later.
  function automatic realtime clear_of_edges(realtime delay);
    realtime at;
    real core_phase;
    real noc_phase_now;
    at = $realtime + delay;
    for (int i = 0; i < 4; i++) begin
      core_phase = (at - core_period / 2.0) / core_period;
      noc_phase_now = (at - noc_phase - noc_period / 2.0) / noc_period;
      if ((core_phase - $floor(core_phase + 0.5)) * core_period < 0.02
          && (core_phase - $floor(core_phase + 0.5)) * core_period > -0.02)
        at += 0.05;
      else if ((noc_phase_now - $floor(noc_phase_now + 0.5)) * noc_period < 0.02
               && (noc_phase_now - $floor(noc_phase_now + 0.5)) * noc_period > -0.02)
        at += 0.05;
    end
    return at - $realtime;
  endfunction

  // Pulses the pins; times are from now, and a length of zero leaves a pin alone.
  task automatic pulse_resets(realtime core_start, realtime core_length,
                              realtime noc_start, realtime noc_length);
    fork
      if (core_length > 0.0) begin
        #(clear_of_edges(core_start));
        set_core_pin(0);
        #(clear_of_edges(core_length));
        set_core_pin(1);
      end
      if (noc_length > 0.0) begin
        #(clear_of_edges(noc_start));
        set_noc_pin(0);
        #(clear_of_edges(noc_length));
        set_noc_pin(1);
      end
    join
  endtask

  // Shortest legal pulse: 16 NoC cycles with both clocks running
  function automatic realtime reset_length();
    return 16.0 * noc_period;
  endfunction

  // STIMULUS
  localparam logic [15:0] THETA = 16'h8000;
  localparam int WEIGHT = 'h0400;

  function automatic logic [127:0] state_word(int v, int m = 0, int h = 0, int n = 0,
                                              int g_e = 0, int g_i = 0);
    return {32'h0, 16'(g_i), 16'(g_e), 16'(n), 16'(h), 16'(m), 16'(v)};
  endfunction

  // V' = V + gE' - 2 gI' with neither gates nor leak: the spike of a neuron
  // then shows the exact sum of its slot word.
  function automatic constants_t linear_constants(logic [15:0] theta);
    constants_t values;
    values = '0;
    values[C_KEE] = 16'd4096;
    values[C_KEI] = 16'hE000;
    values[C_THETA] = theta;
    return values;
  endfunction

  function automatic logic [127:0] silent_state();
    return {32'h0, 32'h0, hh_rest[63:16], 16'(int'(THETA) - 'h4000)};
  endfunction

  task automatic send(logic [63:0] packet, int gap = 0, bit probe = 0, bit flood = 0);
    source.send(packet, gap, probe, flood);
  endtask

  task automatic send_event(int partition, int neuron, int delay, bit kind, int weight,
                            int gap = 0, bit probe = 0);
    source.send_event(partition, neuron, delay, kind, weight, gap, probe);
  endtask

  task automatic write_row(int partition, bit broadcast, int target, int address,
                           logic [127:0] row, bit shuffle = 0, int gaps = 0);
    source.write_row(partition, broadcast, target, address, row, shuffle, gaps);
  endtask

  task automatic write_constant(int partition, bit broadcast, int index, logic [15:0] value);
    source.write_constant(partition, broadcast, index, value);
  endtask

  task automatic write_constants(int partition, bit broadcast, constants_t values);
    source.write_constants(partition, broadcast, values);
  endtask

  task automatic set_engine(int number);
    source.set_engine(number);
  endtask

  task automatic load_table(int partition, bit broadcast);
    for (int row = 0; row < NEURONS; row++)
      write_row(partition, broadcast, 1, row, hh_table[row]);
  endtask

  task automatic wait_port_idle();
    while (source.queue.size() > 0 || offer_active || ev_valid)
      @(posedge clk_noc);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_done_high(int limit = 4000);
    int waited;
    waited = 0;
    @(posedge clk_core);
    while (!done) begin
      waited++;
      if (waited > limit)
        fail($sformatf("done not high within %0d core cycles (watchdog)", limit));
      @(posedge clk_core);
    end
  endtask

  // Inputs driven from tasks change a quarter period after the edge, so the
  // design samples them at the next edge whatever order Verilator resumes
  // the task in.
  task automatic drive_tick(bit level);
    #(core_period / 4.0);
    tick = level;
  endtask

  // Stops new offers, lets the last one be taken, then ticks once done is high
  // and the packet stream is at least lead core cycles ahead of the tick edge.
  task automatic give_tick(real lead = 14.0);
    port_hold = 1;
    while (offer_active)
      @(posedge clk_noc);
    forever begin
      @(posedge clk_core);
      if (done && rst_core_n && rst_noc_n
          && $realtime + core_period - last_taken >= lead * core_period)
        break;
    end
    drive_tick(1);
    @(posedge clk_core);
    drive_tick(0);
    port_hold = 0;
  endtask

  // A tick at the next edge, whatever the port is doing
  task automatic tick_now();
    @(posedge clk_core);
    drive_tick(1);
    @(posedge clk_core);
    drive_tick(0);
  endtask

  task automatic wait_step(int target, int limit = 4000);
    int waited;
    waited = 0;
    while (steps_closed < target) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        fail($sformatf("step %0d not closed within %0d core cycles (watchdog)", target, limit));
    end
  endtask

  task automatic run_step(real lead = 14.0);
    int target;
    target = steps_closed + 1;
    give_tick(lead);
    wait_step(target, step_limit + 100);
  endtask

  task automatic run_steps(int count, real lead = 14.0);
    repeat (count) begin
      wait_port_idle();
      run_step(lead);
    end
  endtask

  // Both pins from power-up at the shortest legal length, released in a
  // random order.
  task automatic power_up();
    realtime core_extra;
    realtime noc_extra;
    clear_expected = 1;
    core_pin_edges = 0;
    core_pin_noc_edges = 0;
    noc_pin_edges = 0;
    reset_noc_edges = 0;
    core_extra = random_below(3000) / 1000.0;
    noc_extra = random_below(3000) / 1000.0;
    fork
      begin
        #(clear_of_edges(reset_length() + core_extra));
        set_core_pin(1);
      end
      begin
        #(clear_of_edges(reset_length() + noc_extra));
        set_noc_pin(1);
      end
    join
    spike_ready_low = 0;
    wait_done_high(400);
  endtask

  // Linear constants everywhere, the Hodgkin-Huxley table and every neuron
  // silent: the set-up of the directed runs.
  task automatic linear_setup(int engine_number);
    write_constants(0, 1, linear_constants(THETA));
    set_engine(engine_number);
    load_table(0, 1);
    for (int n = 0; n < NEURONS; n++)
      write_row(0, 1, 2, n, silent_state(), n % 3 == 0);
    wait_port_idle();
  endtask

  // A neuron that fires in the step that sums weight w into it, once.
  task automatic arm_neuron(int partition, bit broadcast, int neuron, int below_theta);
    write_row(partition, broadcast, 2, neuron, state_word(int'(THETA) - below_theta, 0, 0, 0, 0, 0));
  endtask

  // MAIN
  initial begin
    real phase_ns;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    source = new(seed);
    core_period = period_ns;
    noc_period = 1.25 * period_ns;

    // A NoC phase that never puts the two clocks' edges within 20 ps
    phase_ns = random_below(1250) / 1000.0;
    while ((phase_ns + 0.125) * 4.0 - $floor((phase_ns + 0.125) * 4.0 + 0.5) < 0.08
           && (phase_ns + 0.125) * 4.0 - $floor((phase_ns + 0.125) * 4.0 + 0.5) > -0.08)
      phase_ns = phase_ns + 0.05;
    noc_phase = phase_ns * period_ns;

    for (int p = 0; p < PARTITIONS; p++)
      last_spike_neuron[p] = -1;
    model = new();
    trial = new();
    cut_model = new();

    read_cases();
    check_update_function();
    $display("test %s seed %0d, clk_core %.3f ns, clk_noc %.3f ns, NoC phase %.3f ns",
             test_name, seed, core_period, noc_period, noc_phase);

    start_clocks();
    fork
      begin
        #(run_limit_ns() * 1.0);
        fail($sformatf("run watchdog: %s not finished after %0d ns", test_name, run_limit_ns()));
      end
    join_none

    case (test_name)
      "workload":           test_workload();
      "rmw":                test_rmw();
      "corners":            test_corners();
      "backlog":            test_backlog();
      "volley":             test_volley();
      "spike_backpressure": test_spike_backpressure();
      "reset_core", "reset_noc", "reset_both":
                            test_resets(test_name != "reset_noc", test_name != "reset_core");
      "random":             test_random();
      default:              fail($sformatf("unknown test '%s'", test_name));
    endcase

    finish_run();
  end

  function automatic int run_limit_ns();
    case (test_name)
      "workload":   return 200000;
      "reset_core", "reset_noc", "reset_both": return 200000;
      default:      return 150000;
    endcase
  endfunction

  task automatic finish_run();
    wait_port_idle();
    if (step_open)
      wait_step(steps_taken, step_limit + 100);
    wait_core_cycles(40);
    if (step_open)
      fail("a step is still open at the end of the run");
    $display("%s: %0d steps, %0d packets (%0d events), %0d spike words, %0d reset pulses",
             test_name, steps_closed, packets_taken, events_taken, spikes_taken, resets_applied);
    $display("BENCH PASS");
    $finish;
  endtask

  // TESTS

  // WORKLOAD
  // Every neuron starts somewhere on the path of a neuron that was kicked
  // from rest: on the upstroke, so that it fires within the first steps, or
  // in recovery. Events while sweeping kick further neurons.
  localparam int WORKLOAD_STEPS = 20;
  localparam int TRAJECTORY = 64;
  logic [127:0] trajectory [TRAJECTORY];
  int trajectory_spike = 0;

  task automatic build_trajectory();
    logic [127:0] word;
    logic [127:0] next;
    bit spike;
    word = hh_rest;
    trajectory_spike = -1;
    for (int j = 0; j < TRAJECTORY; j++) begin
      neuron_update(word, j == 0 ? 32'h0000_0400 : 32'h0, hh_table[word[15:8]], hh_constants, next, spike);
      if (spike && trajectory_spike < 0)
        trajectory_spike = j;
      trajectory[j] = next;
      word = next;
    end
    if (trajectory_spike < 4)
      fail("the kicked Hodgkin-Huxley neuron did not fire as planned; check the case files");
  endtask

  task automatic load_workload_states();
    build_trajectory();
    for (int p = 0; p < PARTITIONS; p++)
      for (int n = 0; n < NEURONS; n++) begin
        logic [127:0] word;
        if (chance(40))
          word = trajectory[random_below(trajectory_spike)];
        else if (chance(50))
          word = trajectory[random_between(trajectory_spike + 1, TRAJECTORY - 1)];
        else
          word = hh_rest;
        write_row(p, 0, 2, n, word, n % 5 == 0);
      end
  endtask

  task automatic workload_traffic(int count);
    for (int i = 0; i < count; i++)
      send_event(random_below(PARTITIONS), random_below(NEURONS), random_between(1, 15),
                 chance(15), chance(15) ? random_between('h0100, 'h0400) : random_between('h0300, 'h1400),
                 random_below(6));
  endtask

  task automatic test_workload();
    int slot_check_end;
    int max_cycles;
    int total_spikes;
    int lead_figure;
    real from_ns;
    real to_ns;

    power_up();
    write_constants(0, 1, hh_constants);
    set_engine(random_below(64));
    load_table(0, 1);
    load_workload_states();
    wait_port_idle();

    // Sustained workload, all eight partitions
    from_ns = $realtime;
    max_cycles = 0;
    total_spikes = 0;
    for (int s = 0; s < WORKLOAD_STEPS; s++) begin
      int target;
      target = steps_closed + 1;
      give_tick(14.0);
      workload_traffic(60);
      wait_step(target, step_limit + 100);
      $display("workload step %0d: %0d spikes, %0d core cycles", model.now, last_step_spikes,
               last_step_cycles);
      if (last_step_spikes * 10 >= PARTITIONS * NEURONS)
        fail($sformatf("workload step %0d has %0d spikes, the workload is meant to stay under 10%%",
                       model.now, last_step_spikes));
      max_cycles = last_step_cycles > max_cycles ? last_step_cycles : max_cycles;
      total_spikes += last_step_spikes;
      wait_port_idle();
    end
    to_ns = $realtime;
    $display("workload: %0d steps, %.1f spikes per step on average, longest step %0d core cycles",
             WORKLOAD_STEPS, real'(total_spikes) / WORKLOAD_STEPS, max_cycles);
    $display("longest tick to done %0d core cycles, against 550 in the specification's budget at MULTIPLIERS = 9",
             max_cycles);
    $display("FIGURE timestep_cycles %0d", max_cycles);
    $display("FIGURE power_from_ns %0d", int'(from_ns));
    $display("FIGURE power_to_ns %0d", int'(to_ns));

    // One partition saturated: 1,000 events to partition 2 back to back
    for (int i = 0; i < 1000; i++)
      send(event_packet(2, random_below(NEURONS), random_between(1, 15), chance(30),
                        random_between('h0008, 'h0040), 30'(random_word())), 0, 0, 1);
    wait_port_idle();
    if (flood_count != 1000)
      fail($sformatf("flood counted %0d events taken, not 1000", flood_count));
    $display("FIGURE event_cycles %.3f", (flood_last - flood_first) / (999.0 * core_period));
    if ((flood_last - flood_first) / (999.0 * core_period) > 2.01)
      fail("partition 2 took events slower than one per two core cycles");
    run_steps(1);

    // Partition 7 turns linear for the slot and lead checks
    write_constants(7, 0, linear_constants(THETA));
    for (int n = 0; n < NEURONS; n++)
      write_row(7, 0, 2, n, silent_state());
    for (int n = 128; n < 144; n++)
      arm_neuron(7, 0, n, WEIGHT + WEIGHT / 2);
    wait_port_idle();
    run_steps(1);

    // A swept slot reads zero when it is current again, 16 steps later: every
    // slot gets one event into a neuron that fires only if it sees it twice.
    for (int d = 1; d < 16; d++)
      send_event(7, 127 + d, d, 0, WEIGHT, 2);
    wait_port_idle();
    run_steps(1);
    send_event(7, 143, 15, 0, WEIGHT, 2);
    slot_check_end = int'(model.now) + 15 + 16;
    wait_port_idle();
    run_steps(1);

    run_lead_probes(lead_figure);

    // Let the last of those slots come round again
    while (model.now < slot_check_end)
      run_steps(1);
    $display("FIGURE event_latency_cycles %0d", lead_figure);

    partition_floods();
    run_steps(3);
  endtask

  // EVENT RATE OF EVERY PARTITION
  // Events of delay 1 to 3 sent back to back. Returns the core cycles between
  // takes at the port. alternate puts every other event into one of the
  // other seven partitions in turn.
  task automatic flood(int partition, int count, bit alternate, output real cycles);
    // the backlog of the flood before drains first
    wait_core_cycles(60);
    flood_count = 0;
    for (int i = 0; i < count; i++) begin
      int target;
      target = alternate && i % 2 == 1 ? (partition + 1 + (i / 2) % 7) % PARTITIONS : partition;
      send(event_packet(target, random_below(NEURONS), random_between(1, 3), chance(30),
                        random_between('h0008, 'h0040), 30'(random_word())), 0, 0, 1);
    end
    wait_port_idle();
    if (flood_count != count)
      fail($sformatf("flood counted %0d events taken, not %0d", flood_count, count));
    cycles = (flood_last - flood_first) / ((count - 1) * core_period);
  endtask

  // Each partition on its own must keep up one event per two core cycles.
  // When every other event goes to one partition, it gets one per two NoC
  // cycles, below that rate, and no partition holds the decoder up, so the
  // port must take a packet in every NoC cycle.
  task automatic partition_floods();
    real saturated [PARTITIONS];
    real shared [PARTITIONS];
    real port_cycles;
    port_cycles = noc_period / core_period;
    for (int p = 0; p < PARTITIONS; p++) begin
      flood(p, 400, 0, saturated[p]);
      flood(p, 200, 1, shared[p]);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("partition %0d: %.3f core cycles per event saturated, %.3f per packet with every other event to it",
               p, saturated[p], shared[p]);
      if (saturated[p] > 2.01)
        fail($sformatf("partition %0d took one event per %.3f core cycles, slower than one per two",
                       p, saturated[p]));
      if (shared[p] > 1.01 * port_cycles)
        fail($sformatf("the port took one packet per %.3f core cycles with every other event to partition %0d, slower than one per NoC cycle (%.3f)",
                       shared[p], p, port_cycles));
    end
  endtask

  // Probes are delay-1 events into linear neurons of partition 7 that fire in
  // the step that sums them, offered back to back around a tick: their spikes
  // tell which side of the mark each landed.
  function automatic int probe_minimum(int series);
    real least;
    least = 1.0e9;
    foreach (probe_lead[i])
      if (probe_series_of[i] == series && probe_ahead[i] && probe_lead[i] < least)
        least = probe_lead[i];
    return least > 1.0e8 ? -1 : int'($ceil(least));
  endfunction

  function automatic real probe_behind_maximum(int series);
    real most;
    most = -1.0e9;
    foreach (probe_lead[i])
      if (probe_series_of[i] == series && !probe_ahead[i] && probe_lead[i] > most)
        most = probe_lead[i];
    return most;
  endfunction

  // The tick comes tick_after core cycles after the first probe is taken, or
  // under backlog once tick_after packets of the round are taken.
  task automatic probe_round(int first_neuron, int count, int tick_after, bit backlog);
    longint start;
    int target;
    for (int i = 0; i < count; i++)
      arm_neuron(7, 0, first_neuron + i, WEIGHT);
    wait_port_idle();
    start = packets_taken;
    target = steps_closed + 1;
    if (backlog) begin
      // weightless events into partition 6 fill the event FIFO
      for (int i = 0; i < 24; i++)
        send_event(6, random_below(NEURONS), random_between(1, 15), 0, 0);
      for (int i = 0; i < count; i++) begin
        send_event(6, random_below(NEURONS), random_between(1, 15), 0, 0);
        send_event(6, random_below(NEURONS), random_between(1, 15), 0, 0);
        send_event(7, first_neuron + i, 1, 0, WEIGHT, 0, 1);
      end
      for (int i = 0; i < 24; i++)
        send_event(6, random_below(NEURONS), random_between(1, 15), 0, 0);
      while (packets_taken < start + tick_after)
        @(posedge clk_noc);
    end else begin
      for (int i = 0; i < count; i++)
        send_event(7, first_neuron + i, 1, 0, WEIGHT, 0, 1);
      while (packets_taken == start)
        @(posedge clk_noc);
      wait_core_cycles(tick_after);
    end
    tick_now();
    wait_step(target, step_limit + 100);
    wait_port_idle();
  endtask

  task automatic run_lead_probes(output int figure);
    int quiet;
    int backlog;
    probe_series = 1;
    for (int round = 0; round < 4; round++)
      probe_round(round * 14, 14, 9 + round % 3, 0);
    probe_series = 2;
    for (int round = 0; round < 4; round++)
      probe_round(56 + round * 14, 14, 54 + 3 * round, 1);
    probe_series = 0;
    quiet = probe_minimum(1);
    backlog = probe_minimum(2);
    $display("lead probes: least lead still ahead of the mark %0d core cycles idle and %0d under backlog, largest lead behind it %.2f and %.2f",
             quiet, backlog, probe_behind_maximum(1), probe_behind_maximum(2));
    if (quiet < 0 || backlog < 0)
      fail("no lead probe landed ahead of its mark");
    figure = quiet > backlog ? quiet : backlog;
  endtask

  // RMW: EVENTS THAT MEET IN ONE SLOT WORD
  // V' = V + min(sumE, 65535) - 2 min(sumI, 65535) in linear partitions, so a
  // pair of neurons set one below the other around that sum shows it exactly.
  function automatic int linear_rise(int sum_e, int sum_i);
    int g_e;
    int g_i;
    g_e = sum_e > 65535 ? 65535 : sum_e;
    g_i = sum_i > 65535 ? 65535 : sum_i;
    return g_e - (2 * g_i > 65536 ? 65536 : 2 * g_i);
  endfunction

  typedef struct {
    int kind [$];
    int weight [$];
  } run_t;

  function automatic run_t make_run(int pattern);
    run_t run;
    int sum_e;
    int sum_i;
    int length;
    forever begin
      run.kind.delete();
      run.weight.delete();
      case (pattern)
        0: run.kind = '{0, 1};
        1: run.kind = '{1, 0};
        2: run.kind = '{0, 0};
        3: run.kind = '{0, 1, 1};
        4: run.kind = '{1, 1, 0};
        5: run.kind = '{0, 0, 0, 1, 1};
        default: begin
          length = random_between(3, 8);
          for (int i = 0; i < length; i++)
            run.kind.push_back(i == 0 ? 0 : int'(chance(40)));
        end
      endcase
      sum_e = 0;
      sum_i = 0;
      foreach (run.kind[i]) begin
        if (pattern == 5)
          run.weight.push_back(run.kind[i] ? 'h2100 : 'h6000);
        else
          run.weight.push_back(run.kind[i] ? random_between('h0040, 'h0300) : random_between('h0600, 'h1800));
        if (run.kind[i])
          sum_i += run.weight[i];
        else
          sum_e += run.weight[i];
      end
      if (linear_rise(sum_e, sum_i) >= 2 && linear_rise(sum_e, sum_i) < int'(THETA) - 2)
        return run;
    end
  endfunction

  function automatic int run_rise(run_t run);
    int sum_e;
    int sum_i;
    sum_e = 0;
    sum_i = 0;
    foreach (run.kind[i])
      if (run.kind[i])
        sum_i += run.weight[i];
      else
        sum_e += run.weight[i];
    return linear_rise(sum_e, sum_i);
  endfunction

  task automatic send_run(int partition, int neuron, int delay, run_t run, int gap);
    foreach (run.kind[i])
      send_event(partition, neuron, delay, run.kind[i][0], run.weight[i], gap);
  endtask

  // Runs into the neurons base to base + 15 of every partition. Style 0 sends
  // each run back to back into one partition, 1 alternates two partitions,
  // 2 adds random gaps.
  task automatic rmw_round(int base, int style);
    run_t runs [PARTITIONS][8];
    int delays [PARTITIONS][8];
    for (int p = 0; p < PARTITIONS; p++)
      for (int r = 0; r < 8; r++) begin
        runs[p][r] = make_run(r);
        delays[p][r] = random_between(1, 3);
        arm_neuron(p, 0, base + 2 * r, run_rise(runs[p][r]));
        arm_neuron(p, 0, base + 2 * r + 1, run_rise(runs[p][r]) + 1);
      end
    wait_port_idle();
    for (int r = 0; r < 8; r++)
      for (int p = 0; p < PARTITIONS; p += 2) begin
        if (style == 1) begin
          for (int i = 0; i < 8; i++) begin
            if (i < runs[p][r].kind.size())
              send_event(p, base + 2 * r, delays[p][r], runs[p][r].kind[i][0], runs[p][r].weight[i]);
            if (i < runs[p+1][r].kind.size())
              send_event(p + 1, base + 2 * r, delays[p+1][r], runs[p+1][r].kind[i][0], runs[p+1][r].weight[i]);
          end
        end else begin
          send_run(p, base + 2 * r, delays[p][r], runs[p][r], style == 2 ? random_below(3) : 0);
          send_run(p + 1, base + 2 * r, delays[p+1][r], runs[p+1][r], style == 2 ? random_below(3) : 0);
        end
        send_run(p, base + 2 * r + 1, delays[p][r], runs[p][r], style == 2 ? random_below(3) : 0);
        send_run(p + 1, base + 2 * r + 1, delays[p+1][r], runs[p+1][r], style == 2 ? random_below(3) : 0);
      end
    wait_port_idle();
    run_steps(3);
  endtask

  task automatic test_rmw();
    int first_step;
    power_up();
    linear_setup(random_below(64));

    rmw_round(0, 0);
    rmw_round(16, 1);
    rmw_round(32, 2);

    // Delays 1 to 15 from two values of now, so that stamps wrap past slot 15,
    // and a delay-0 event that must be dropped
    for (int n = 64; n < 100; n++)
      arm_neuron(random_below(PARTITIONS), 1, n, WEIGHT);
    wait_port_idle();
    for (int d = 1; d < 16; d++)
      send_event(d % PARTITIONS, 63 + d, d, 0, WEIGHT, random_below(2));
    send_event(3, 64, 0, 0, 'hFFFF);
    send_event(4, 79, 0, 0, 'hFFFF);
    wait_port_idle();
    run_steps(1);
    for (int d = 1; d < 16; d++)
      send_event((d + 3) % PARTITIONS, 78 + d, d, chance(10), WEIGHT, random_below(2));
    wait_port_idle();

    // Ticks while busy are ignored
    for (int s = 0; s < 16; s++) begin
      int target;
      target = steps_closed + 1;
      give_tick(14.0);
      for (int k = 0; k < 3; k++) begin
        wait_core_cycles(random_between(20, 120));
        tick_now();
      end
      for (int i = 0; i < 6; i++)
        send_event(random_below(PARTITIONS), random_between(100, 255), random_between(1, 15),
                   chance(30), random_between('h0100, 'h0800), random_below(4));
      wait_step(target, step_limit + 100);
      if (steps_taken != target)
        fail("a tick given while done was low was taken");
      wait_port_idle();
    end

    // tick held high: steps run back to back
    first_step = steps_closed;
    @(posedge clk_core);
    drive_tick(1);
    wait_step(first_step + 3, 3 * step_limit);
    @(posedge clk_core);
    drive_tick(0);
    wait_step(steps_taken, step_limit + 100);
    run_steps(1);
  endtask

  // CORNERS: SATURATION, EXTREME WORDS AND CONFIGURATION
  function automatic constants_t corner_constants(int partition);
    constants_t values;
    values = hh_constants;
    case (partition)
      1: values[C_THETA] = 16'h0100;
      2: begin
        values[C_K] = 16'hFFFF;
        values[C_GNA] = 16'hFFFF;
        values[C_GK] = 16'hFFFF;
        values[C_GL] = 16'hFFFF;
        values[C_KENA] = 16'h7FFF;
        values[C_KEK] = 16'h8000;
        values[C_KEL] = 16'h0000;
        values[C_KEE] = 16'h7FFF;
        values[C_KEI] = 16'h8000;
        values[C_DE] = 16'hFFFF;
        values[C_DI] = 16'hFFFF;
      end
      3: values[C_THETA] = 16'hFFFF;
      4: begin
        // n' is n_inf of the row, and the only current is gK n'^4 kEK
        values = '0;
        values[C_GK] = 16'h1000;
        values[C_KEK] = 16'h7FFF;
        values[C_THETA] = 16'h8000;
      end
      5: begin
        // m' and h' are m_inf and h_inf of the row, the current gNa m'^3 h' kENa
        values = '0;
        values[C_GNA] = 16'h1000;
        values[C_KENA] = 16'h7FFF;
        values[C_THETA] = 16'h8000;
      end
      6: for (int i = 0; i < CONSTANTS; i++)
           values[i] = 16'(random_word());
      7: values = linear_constants(THETA);
      default: ;
    endcase
    return values;
  endfunction

  function automatic logic [127:0] corner_state(int n);
    int voltages [12];
    logic [47:0] gates [5];
    int conductances [4];
    voltages = '{0, 1, 255, 256, 'h7FFF, 'h8000, int'(hh_constants[C_THETA]) - 1,
                 int'(hh_constants[C_THETA]), 'hFEFF, 'hFFFE, 'hFFFF, 'h4000};
    gates = '{48'h0, 48'hFFFF_FFFF_FFFF, 48'hFFFF_0000_FFFF, hh_rest[63:16], 48'(random_wide())};
    conductances = '{0, 40000, 65535, random_below(65536)};
    if (n >= 192)
      return random_wide();
    return {n % 7 == 0 ? 32'(random_word()) : 32'h0,
            16'(conductances[(n / 60) % 4]), 16'(conductances[(n / 12) % 4]),
            gates[(n / 12) % 5], 16'(voltages[n % 12])};
  endfunction

  task automatic send_dropped_packets();
    send({2'b11, 62'({random_word(), random_word()})});
    send(config_packet(random_below(8), chance(50), 3, random_below(4), C_THETA, 32'h0, 14'(random_word())));
    send(config_packet(random_below(8), 1, 0, 0, 12 + random_below(4), 32'(random_word()), 14'(random_word())));
    send(engine_packet(random_between(1, 3), random_below(64), 54'({random_word(), random_word()})));
  endtask

  task automatic test_corners();
    logic [127:0] rows [3][NEURONS];
    power_up();
    load_table(0, 1);

    // Random tables for partitions 4 to 6, rows of the three interleaved lane by lane
    for (int row = 0; row < NEURONS; row++) begin
      rows[0][row] = random_wide() & ~(128'hFFFF << 80) & ~(128'hFFFF_FFFF << 96);
      rows[1][row] = random_wide() & ~(128'hFFFF_FFFF << 48) & ~(128'hFFFF_FFFF << 96);
      rows[2][row] = random_wide();
    end
    for (int row = 0; row < NEURONS; row++)
      for (int lane = 0; lane < 4; lane++)
        for (int t = 0; t < 3; t++)
          send(config_packet(4 + t, 0, lane == 3 ? 1 : random_between(1, 2), lane,
                             lane == 3 ? row : random_below(256), rows[t][row][lane*32 +: 32],
                             14'(random_word())));

    for (int p = 0; p < PARTITIONS; p++)
      write_constants(p, 0, corner_constants(p));
    write_constant(6, 0, C_THETA, 16'h8000);
    set_engine(random_below(64));
    send_dropped_packets();
    for (int n = 0; n < NEURONS; n++)
      write_row(0, 1, 2, n, corner_state(n), chance(30));

    // Staging register of partition 7: lanes of row 200 interleaved with
    // lane 0 of row 201, which row 200 then takes; lanes 0 to 2 named as
    // table lanes still end in a state row.
    send(config_packet(7, 0, 2, 0, 200, 32'(int'(THETA) - 3 * WEIGHT), 14'h0));
    send(config_packet(7, 0, 2, 1, 200, 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 2, 200, 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 0, 201, 32'(int'(THETA) - WEIGHT), 14'h0));
    send(config_packet(7, 0, 2, 3, 200, 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 1, 201, 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 2, 201, 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 3, 201, 32'h0, 14'h0));
    for (int lane = 2; lane >= 0; lane--)
      send(config_packet(7, 0, 1, lane, 17, lane == 0 ? 32'(int'(THETA) - WEIGHT) : 32'h0, 14'h0));
    send(config_packet(7, 0, 2, 3, 202, 32'h0, 14'h0));
    wait_port_idle();

    send_event(7, 200, 1, 0, WEIGHT);
    send_event(7, 201, 1, 0, WEIGHT);
    send_event(7, 202, 1, 0, WEIGHT);
    send_event(3, 10, 0, 0, 'hFFFF);

    for (int s = 0; s < 8; s++) begin
      // Saturating slot input, several events to one word
      for (int i = 0; i < 48; i++) begin
        int p;
        int n;
        int d;
        p = random_below(PARTITIONS);
        n = random_below(NEURONS);
        d = random_between(1, 3);
        repeat (random_between(1, 4))
          send_event(p, n, d, chance(40), chance(50) ? 'hFFFF : random_between('h4000, 'hFFFF),
                     random_below(2));
      end
      send_dropped_packets();
      for (int t = 4; t < 6; t++)
        write_constant(t, 0, C_THETA, 16'(random_between('h2000, 'hF000)));
      set_engine(random_below(64));
      wait_port_idle();
      run_steps(1);
    end
    run_steps(3);

    datapath_edges();
  endtask

  // DATAPATH EDGES
  // Each neuron is placed with the model so that V' is exactly theta (a
  // spike) or theta - 1 (none), and an error of one code in the update then
  // changes its spike. The steps take every current term to both clamps, the
  // gates near full scale, u through two values of k, IE and II through the
  // range between their clamps, and the gate products next to a carry. Rows
  // and constants are broadcast, so all eight partitions run the same neurons.
  localparam int FIELD_V = 0;
  localparam int FIELD_GE = 4;
  localparam int FIELD_GI = 5;
  localparam int EDGE_STEPS = 11;

  localparam int GATES_ANY = 0;
  localparam int GATES_FAR = 1;    // m near full scale, h and n far from steady
  localparam int GATES_CARRY = 2;  // all near full scale, products next to a carry

  logic [127:0] edge_rows [NEURONS];

  typedef struct {
    constants_t values;
    int         field;     // state field searched
    int         ge_low;    // ranges of the random gE and gI
    int         ge_high;
    int         gi_low;
    int         gi_high;
    int         gates;     // GATES_ANY, GATES_FAR or GATES_CARRY
  } edge_plan_t;

  function automatic edge_plan_t edge_plan(int step);
    edge_plan_t plan;
    constants_t c;
    c = '0;
    plan.field = FIELD_GI;
    plan.ge_low = 0;
    plan.ge_high = 0;
    plan.gi_low = 0;
    plan.gi_high = 0;
    plan.gates = GATES_ANY;
    c[C_THETA] = 16'(random_between('h4000, 'hC000));
    c[C_DE] = 16'hFFFF;
    c[C_DI] = 16'hFFFF;
    c[C_KEE] = 16'h1000;
    c[C_KEI] = 16'h1000;
    case (step)
      0, 1: begin
        // IE at one clamp, IL at the other, gI' adds to V' one for one
        c[C_GL] = 16'hFFFF;
        c[C_KEL] = step == 0 ? 16'h7FFF : 16'h8000;
        c[C_KEE] = step == 0 ? 16'h8000 : 16'h7FFF;
        plan.ge_low = 'h2000;
        plan.ge_high = 'hFFFF;
      end
      2, 3: begin
        // II at one clamp, IL at the other, gE' searched
        c[C_GL] = 16'hFFFF;
        c[C_KEL] = step == 2 ? 16'h7FFF : 16'h8000;
        c[C_KEI] = step == 2 ? 16'h8000 : 16'h7FFF;
        plan.field = FIELD_GE;
        plan.gi_low = 'h2000;
        plan.gi_high = 'hFFFF;
      end
      4, 5: begin
        // P and Q at opposite clamps, so INa and IK follow m'^3 h' and n'^4
        c[C_GNA] = 16'hFFFF;
        c[C_GK] = 16'hFFFF;
        c[C_KENA] = step == 4 ? 16'h7FFF : 16'h8000;
        c[C_KEK] = step == 4 ? 16'h8000 : 16'h7FFF;
        c[C_KEE] = 16'h0000;
        plan.gates = GATES_FAR;
      end
      6: begin
        // u at the table's k: IL is kEL - u exactly, and V is searched
        c[C_K] = hh_constants[C_K];
        c[C_GL] = 16'h1000;
        c[C_KEE] = 16'h7FFF;
        c[C_KEI] = 16'h8000;
        c[C_THETA] = 16'(random_between('h6000, 'hA000));
        plan.field = FIELD_V;
        plan.ge_high = 2047;
        plan.gi_high = 2047;
      end
      7: begin
        // u at a random k, and random decay factors
        c[C_K] = 16'(random_word());
        c[C_GL] = 16'h0800;
        c[C_KEE] = 16'h7FFF;
        c[C_KEI] = 16'h8000;
        c[C_DE] = 16'(random_word());
        c[C_DI] = 16'(random_word());
        c[C_THETA] = 16'(random_between('h6000, 'hA000));
        plan.field = FIELD_V;
        plan.ge_high = 1023;
        plan.gi_high = 1023;
      end
      8, 9: begin
        // IE (step 8) or II (step 9) anywhere between its clamps: the
        // conductance over its whole range, a small driving term of either
        // sign and a random decay factor. The other one is searched.
        if (step == 8) begin
          c[C_KEE] = 16'(random_between(-'h0C00, 'h0C00));
          c[C_DE] = 16'(random_word());
          plan.ge_high = 'hFFFF;
        end else begin
          c[C_KEI] = 16'(random_between(-'h0C00, 'h0C00));
          c[C_DI] = 16'(random_word());
          plan.gi_high = 'hFFFF;
          plan.field = FIELD_GE;
        end
      end
      default: begin
        // As step 4, with every gate product within 256 codes of a carry
        c[C_GNA] = 16'hFFFF;
        c[C_GK] = 16'hFFFF;
        c[C_KENA] = 16'h7FFF;
        c[C_KEK] = 16'h8000;
        c[C_KEE] = 16'h0000;
        plan.gates = GATES_CARRY;
      end
    endcase
    plan.values = c;
    return plan;
  endfunction

  function automatic int edge_voltage(logic [127:0] state, constants_t values);
    logic [127:0] next;
    bit spike;
    neuron_update(state, 32'h0, edge_rows[state[15:8]], values, next, spike);
    return int'(next[15:0]);
  endfunction

  // A gate value near zero or near full scale, or anywhere
  function automatic int edge_gate(int style);
    case (style)
      0: return random_below(2048);
      1: return 65535 - random_below(2048);
      default: return random_below(65536);
    endcase
  endfunction

  function automatic logic [127:0] edge_row();
    int m_inf;
    int h_inf;
    int n_inf;
    m_inf = edge_gate(1);
    h_inf = edge_gate(random_below(3));
    n_inf = edge_gate(random_below(3));
    return {32'h0, 16'(random_word()), 16'(random_word()), 16'(random_word()),
            16'(n_inf), 16'(h_inf), 16'(m_inf)};
  endfunction

  // Smallest value of the field that brings V' to the target, if V' is
  // exactly the target there and V is below theta. The search takes V' to
  // rise with the field, which the plans keep by giving the searched term a
  // positive drive. A neuron that misses is drawn again.
  function automatic bit place_on_edge(inout logic [127:0] state, input int field,
                                       input constants_t values, input bit spike);
    int target;
    int low;
    int high;
    target = int'(values[C_THETA]) - (spike ? 0 : 1);
    low = 0;
    high = field == FIELD_V ? int'(values[C_THETA]) - 1 : 65535;
    state[16*field +: 16] = 16'(high);
    if (edge_voltage(state, values) < target)
      return 0;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      state[16*field +: 16] = 16'(middle);
      if (edge_voltage(state, values) >= target)
        high = middle;
      else
        low = middle + 1;
    end
    state[16*field +: 16] = 16'(low);
    return edge_voltage(state, values) == target && state[15:0] < values[C_THETA];
  endfunction

  function automatic bit high_row(logic [127:0] row);
    return row[15:0] >= 16'hF800 && row[31:16] >= 16'hF800 && row[47:32] >= 16'hF800;
  endfunction

  // A gate near full scale whose decay product, (gate - steady) times the
  // row's factor, drops a low half within 256 codes of a carry, from above or
  // below at random. The kept half then moves by one code for a small error
  // in the low bits, and near full scale that reaches m'^3 h' and n'^4.
  function automatic int carry_gate(int steady, int factor);
    bit above;
    int start;
    above = chance(50);
    start = random_below(2048);
    for (int i = 0; i < 2048; i++) begin
      int gate;
      int low;
      gate = 65535 - (start + i) % 2048;
      low = int'(((longint'(gate) - steady) * factor) & 'hFFFF);
      if (above ? low >= 'hFF00 : low < 'h0100)
        return gate;
    end
    return 65535 - start;
  endfunction

  // With GATES_FAR, m starts near full scale and h and n mostly on the far
  // side of their steady states, so their decay products are large. With
  // GATES_CARRY the row has all three steady states near full scale.
  function automatic logic [127:0] edge_base(edge_plan_t plan);
    int v;
    int gates [3];
    logic [127:0] row;
    v = random_below(65536);
    if (plan.gates == GATES_CARRY)
      while (!high_row(edge_rows[v / 256]))
        v = random_below(65536);
    row = edge_rows[v / 256];
    foreach (gates[i])
      gates[i] = random_below(65536);
    if (plan.gates == GATES_FAR) begin
      gates[0] = edge_gate(1);
      for (int i = 1; i < 3; i++)
        if (chance(80))
          gates[i] = edge_gate(row[16*i +: 16] < 16'h8000 ? 1 : 0);
    end else if (plan.gates == GATES_CARRY) begin
      foreach (gates[i])
        gates[i] = carry_gate(int'(row[16*i +: 16]), int'(row[16*i + 48 +: 16]));
    end
    return {32'h0, 16'(random_between(plan.gi_low, plan.gi_high)),
            16'(random_between(plan.ge_low, plan.ge_high)),
            16'(gates[2]), 16'(gates[1]), 16'(gates[0]), 16'(v)};
  endfunction

  task automatic datapath_edges();
    logic [127:0] states [NEURONS];
    int high_rows;
    high_rows = 0;
    for (int row = 0; row < NEURONS; row++) begin
      edge_rows[row] = edge_row();
      write_row(0, 1, 1, row, edge_rows[row], chance(30));
      high_rows += int'(high_row(edge_rows[row]));
    end
    if (high_rows == 0)
      fail("no datapath edge row has all three steady states near full scale");

    for (int step = 0; step < EDGE_STEPS; step++) begin
      edge_plan_t plan;
      int placed;
      plan = edge_plan(step);
      placed = 0;
      for (int n = 0; n < NEURONS; n++) begin
        bit found;
        found = 0;
        for (int attempt = 0; attempt < 20 && !found; attempt++) begin
          states[n] = edge_base(plan);
          found = place_on_edge(states[n], plan.field, plan.values, n % 2 == 0);
        end
        // one that never lands is parked above theta
        if (found)
          placed++;
        else
          states[n] = state_word('hFFFF);
      end
      if (placed < NEURONS * 9 / 10)
        fail($sformatf("datapath edge step %0d placed only %0d of %0d neurons on theta", step,
                       placed, NEURONS));

      // From step 8 on, the lanes come at uneven spacing, so each waits in
      // the staging register for an odd or an even number of cycles.
      write_constants(0, 1, plan.values);
      for (int n = 0; n < NEURONS; n++)
        write_row(0, 1, 2, n, states[n], chance(30), step >= 8 ? 3 : 0);
      wait_port_idle();
      run_steps(1);
      $display("datapath edge step %0d: %0d neurons on theta, %0d spike words", step, placed,
               last_step_spikes);
    end
  endtask

  // BACKLOG: TICKS WHILE ONE PARTITION IS SATURATED
  task automatic test_backlog();
    int weights [60];
    power_up();
    linear_setup(random_below(64));

    for (int round = 0; round < 3; round++) begin
      int target;
      int base;
      base = (round % 2) * 120;
      for (int i = 0; i < 60; i++) begin
        weights[i] = random_between('h0100, 'h0C00);
        arm_neuron(3, 0, base + 2 * i, weights[i]);
        arm_neuron(3, 0, base + 2 * i + 1, weights[i] + 1);
      end
      for (int n = 240; n < 256; n++)
        arm_neuron(0, 1, n, WEIGHT);
      wait_port_idle();

      // The first half ahead of the tick, the FIFO still full at the tick edge
      for (int i = 0; i < 30; i++) begin
        send_event(3, base + 2 * i, 1, 0, weights[i]);
        send_event(3, base + 2 * i + 1, 1, 0, weights[i]);
        if (i % 4 == 0)
          send_event(random_between(4, 7), 240 + random_below(16), 1, 0, WEIGHT);
      end
      while (source.queue.size() > 0)
        @(posedge clk_noc);
      target = steps_closed + 1;
      give_tick(5.0);

      // The second half behind it
      for (int i = 30; i < 60; i++) begin
        send_event(3, base + 2 * i, 1, 0, weights[i]);
        send_event(3, base + 2 * i + 1, 1, 0, weights[i]);
      end
      wait_step(target, step_limit + 100);
      wait_port_idle();
      run_steps(1);
    end

    // Configuration up to the last legal cycle: state rows and a new theta for
    // partition 5, mixed with events, five core cycles ahead of the tick. The
    // rows fire only under the new theta.
    for (int round = 0; round < 2; round++) begin
      logic [15:0] theta;
      int target;
      theta = 16'(int'(THETA) + 'h1000 * (round + 1));
      for (int n = 0; n < 64; n++) begin
        write_row(5, 0, 2, n, state_word(int'(theta) - WEIGHT), chance(50));
        send_event(5, n, 1, 0, WEIGHT);
        if (n % 8 == 0)
          send_event(random_below(PARTITIONS), 200 + random_below(40), 1, 0, 'h0080);
      end
      write_constant(5, 0, C_THETA, theta);
      while (source.queue.size() > 0)
        @(posedge clk_noc);
      target = steps_closed + 1;
      give_tick(5.0);
      wait_step(target, step_limit + 100);
      wait_port_idle();
    end
    write_constant(5, 0, C_THETA, THETA);
    wait_port_idle();

    // Port-rate traffic to every partition across ticks at the shortest lead
    for (int n = 0; n < 120; n++)
      arm_neuron(0, 1, 130 + n % 120, random_between('h0100, 'h0800));
    wait_port_idle();
    for (int s = 0; s < 4; s++) begin
      int target;
      for (int i = 0; i < 40; i++)
        send_event(random_below(PARTITIONS), 130 + random_below(120), random_between(1, 3), chance(20),
                   random_between('h0010, 'h0400));
      while (source.queue.size() > 0)
        @(posedge clk_noc);
      target = steps_closed + 1;
      give_tick(5.0);
      for (int i = 0; i < 40; i++)
        send_event(random_below(PARTITIONS), 130 + random_below(120), random_between(1, 3), chance(20),
                   random_between('h0010, 'h0400));
      wait_step(target, step_limit + 100);
    end
    wait_port_idle();

    configuration_in_sweep();
    run_steps(3);
    last_partition_rounds();
  endtask

  // THE LAST PARTITION TO FINISH
  // Each partition in turn takes the step command behind a backlog of
  // weightless events on its own bus, so its sweep ends after those of the
  // other seven. Only its neuron 255 fires, so no spike word holds done low
  // once the others have finished, and done must wait for that partition's
  // own step_done.
  task automatic last_partition_rounds();
    for (int p = 0; p < PARTITIONS; p++) begin
      int target;
      arm_neuron(p, 0, 255, WEIGHT);
      wait_port_idle();
      send_event(p, 255, 1, 0, WEIGHT);
      for (int i = 0; i < 24; i++)
        send_event(p, random_below(NEURONS), random_between(1, 15), 0, 0);
      while (source.queue.size() > 0)
        @(posedge clk_noc);
      target = steps_closed + 1;
      give_tick(5.0);
      wait_step(target, step_limit + 100);
      if (last_step_spikes != 1)
        fail($sformatf("partition %0d, last to finish: %0d spike words, not 1", p, last_step_spikes));
      wait_port_idle();
    end
  endtask

  // CONFIGURATION DURING A SWEEP, OUTSIDE THE RULE
  // This use is not supported, but its outcome is defined: the
  // partition holds the packets and applies them after the sweep, so the
  // step in progress keeps the old values, events pass them, and a fifth
  // packet to one partition waits on its bus. Every partition gets a new
  // theta and two state rows, nine packets, in the middle of a sweep, with
  // the lanes of the first row interleaved across partitions so that each
  // partition holds four before any fifth stops the decoder.
  // Neurons of every partition:
  //   252  armed before the tick, fires in the step in progress only under
  //        the old theta
  //   253  silent before the tick; its new row fires in the next step only
  //        under the new theta
  //   254  the same, its row sent behind the fifth packets
  task automatic configuration_in_sweep();
    logic [127:0] row;
    logic [15:0] theta;
    int target;
    int held_before;

    theta = THETA + 16'h0800;
    row = state_word(int'(theta) - WEIGHT);
    for (int p = 0; p < PARTITIONS; p++) begin
      arm_neuron(p, 0, 252, WEIGHT);
      write_row(p, 0, 2, 253, silent_state());
      write_row(p, 0, 2, 254, silent_state());
      send_event(p, 252, 1, 0, WEIGHT);
      send_event(p, 253, 1, 0, WEIGHT);
    end
    wait_port_idle();
    target = steps_closed + 1;
    give_tick(14.0);
    wait_core_cycles(random_between(100, 200));

    outside_rule = 1;
    held_before = configuration_in_step;
    for (int p = 0; p < PARTITIONS; p++)
      write_constant(p, 0, C_THETA, theta);
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < PARTITIONS; p++)
        send(config_packet(p, 0, 2, lane, 253, row[lane*32 +: 32], 14'(random_word())));
    for (int p = 0; p < PARTITIONS; p++) begin
      write_row(p, 0, 2, 254, row, 1);
      send_event(p, 253, 1, 0, WEIGHT);
      send_event(p, 254, 1, 0, WEIGHT);
    end
    wait_port_idle();
    outside_rule = 0;
    wait_step(target, step_limit + 100);
    $display("configuration in a sweep: %0d of %0d packets taken before done rose",
             configuration_in_step - held_before, 9 * PARTITIONS);
    if (configuration_in_step - held_before < 5 * PARTITIONS)
      fail("fewer than five configuration packets a partition were taken during the sweep");
    run_steps(1);

    write_constant(0, 1, C_THETA, THETA);
    wait_port_idle();
  endtask

  // VOLLEY: ALL PARTITIONS FIRE ON THE SAME NEURONS
  // With dE near one and gE preloaded, a neuron just below theta fires in
  // the next step in all eight partitions at once.
  task automatic volley(int first, int count, int stride);
    int bound;
    for (int i = 0; i < count; i++)
      write_row(0, 1, 2, first + i * stride, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
    wait_port_idle();
    run_steps(1);
    bound = 550 + int'($ceil(last_step_spikes * noc_period / core_period));
    $display("volley of neurons %0d to %0d: %0d spikes, tick to done %0d core cycles, expected at most %0d",
             first, first + (count - 1) * stride, last_step_spikes, last_step_cycles, bound);
    if (last_step_spikes != count * PARTITIONS)
      fail("volley spike count differs");
    if (last_step_cycles > bound)
      fail($sformatf("volley step took %0d core cycles, more than the %0d that the spike port allows",
                     last_step_cycles, bound));
    for (int i = 0; i < count; i++)
      write_row(0, 1, 2, first + i * stride, silent_state());
    wait_port_idle();
  endtask

  task automatic test_volley();
    power_up();
    linear_setup(random_below(64));
    write_constant(0, 1, C_DE, 16'hFFFF);
    step_limit = 6000;
    volley(216, 40, 1);
    volley(0, 40, 1);
    volley(100, 20, 1);
    volley(0, 128, 2);
    volley(0, 256, 1);
    run_steps(1);
  endtask

  // SPIKE BACKPRESSURE
  task automatic test_spike_backpressure();
    int target;
    power_up();
    linear_setup(random_below(64));
    write_constant(0, 1, C_DE, 16'hFFFF);
    step_limit = 12000;

    // The last spike of the step waits at the port across the end of the sweep
    arm_neuron(7, 0, 255, WEIGHT);
    send_event(7, 255, 1, 0, WEIGHT);
    wait_port_idle();
    spike_ready_low = 1;
    target = steps_closed + 1;
    give_tick(14.0);
    wait_core_cycles(3);
    repeat (1500) begin
      @(posedge clk_core);
      if (done)
        fail("done rose while the last spike word of the step waited at the port");
    end
    spike_ready_low = 0;
    wait_step(target, 200);
    if (last_step_spikes != 1)
      fail("the waiting spike word was not taken once");

    // Many words held across the end of the step
    for (int n = 192; n < 256; n++)
      write_row(0, 1, 2, n, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
    wait_port_idle();
    target = steps_closed + 1;
    give_tick(14.0);
    wait_core_cycles(400);
    spike_ready_low = 1;
    repeat (1000) begin
      @(posedge clk_core);
      if (done)
        fail("done rose while spike words waited behind a low spk_ready");
    end
    spike_ready_low = 0;
    wait_step(target, 2000);

    // Spike FIFOs full: the sweeps stall on credit and go on
    for (int n = 0; n < 256; n += 4)
      write_row(0, 1, 2, n, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
    wait_port_idle();
    spike_ready_percent = 30;
    run_steps(1);
    $display("512 spikes at 30%% spk_ready: %0d core cycles", last_step_cycles);

    // One-cycle gaps, with events while sweeping
    for (int n = 1; n < 256; n += 4)
      write_row(0, 1, 2, n, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
    for (int n = 2; n < 256; n += 8)
      arm_neuron(0, 1, n, WEIGHT);
    wait_port_idle();
    spike_ready_percent = 50;
    for (int s = 0; s < 3; s++) begin
      target = steps_closed + 1;
      give_tick(14.0);
      for (int i = 0; i < 30; i++)
        send_event(random_below(PARTITIONS), 2 + 8 * random_below(32), 1, 0, WEIGHT, random_below(8));
      wait_step(target, step_limit + 100);
      wait_port_idle();
    end
    spike_ready_percent = 100;
    run_steps(1);
  endtask

  // RESET ROUNDS
  // Each round runs a step with spike and event traffic, pulses the pins at
  // the shortest legal length, offers an event during the pulse so that it is
  // taken in the first cycle the port opens, and then checks the steps after.
  // Neurons of the round (broadcast rows):
  //   first + 0 to 15   spike traffic, armed to fire on one weight
  //   first + 16 to 31  event traffic: fire on any weight after a core reset,
  //                     on a second copy of one after a NoC reset
  //   first + 32        the event taken first after the reset, summed once
  //   first + 33        the event whose transfer the pulse hits
  localparam int MODE_TRANSFER = 0;
  localparam int MODE_SPIKES = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_MARK = 3;
  localparam int MODE_SPINE = 4;

  int reset_rounds = 0;

  function automatic int round_base();
    return (reset_rounds % 5) * 40;
  endfunction

  function automatic int delay_to_slot(int stamp, int slot);
    return ((slot - stamp) % SLOTS + SLOTS) % SLOTS;
  endfunction

  task automatic arm_round(bit core, int base);
    for (int i = 0; i < 16; i++)
      arm_neuron(0, 1, base + i, WEIGHT);
    for (int i = 16; i < 32; i++)
      arm_neuron(0, 1, base + i, core ? WEIGHT : WEIGHT + WEIGHT / 2);
    arm_neuron(0, 1, base + 32, WEIGHT + WEIGHT / 2);
    arm_neuron(0, 1, base + 33, core ? WEIGHT : WEIGHT + WEIGHT / 2);
  endtask

  // Pulses the pins of the run: core alone, NoC alone, or both in one of
  // four overlaps, the last with the NoC pin held until long after the core
  // clear has ended. Every pin is held at least 16 NoC cycles.
  task automatic pulse_run_resets(bit core, bit noc, int variant);
    realtime length;
    length = reset_length();
    if (core && noc) begin
      case (variant % 4)
        0: pulse_resets(0.0, length, 0.0, length);
        1: pulse_resets(0.0, length + 4.0, 3.3, length);
        2: pulse_resets(2.7, length, 0.0, length + 6.0);
        default: pulse_resets(0.0, length, 0.0, 400.0);
      endcase
    end else if (core) begin
      pulse_resets(0.0, length, 0.0, 0.0);
    end else begin
      pulse_resets(0.0, 0.0, 0.0, length);
    end
  endtask

  task automatic reset_round(bit core, bit noc, int mode, int index);
    int base;
    int target;
    int pm;
    int pe;
    int delay;
    longint spikes_before;
    longint taken_before;
    realtime offset;

    base = round_base();
    reset_rounds++;
    wait_done_high(600);
    wait_port_idle();
    if (core) begin
      write_constants(0, 1, linear_constants(THETA));
      write_constant(0, 1, C_DE, 16'hFFFF);
      set_engine(random_below(64));
    end
    arm_round(core, base);
    for (int i = 0; i < 16; i++)
      send_event(random_below(PARTITIONS), base + i, 1, 0, WEIGHT, random_below(2));
    wait_port_idle();

    // the step in which the pulse comes
    spike_ready_percent = mode == MODE_SPIKES ? 60 : 100;
    if (mode == MODE_MARK) begin
      taken_before = packets_taken;
      for (int i = 0; i < 40; i++) begin
        send_event(3, random_below(NEURONS), random_between(1, 15), 0, 0);
        if (i % 5 == 0)
          send_event(3, base + 16 + i / 5, 1, 0, WEIGHT);
      end
      while (packets_taken < taken_before + 20)
        @(posedge clk_noc);
      target = steps_closed + 1;
      tick_now();
      wait_core_cycles(2 + index % 4);
    end else begin
      if (mode == MODE_SPINE) begin
        for (int n = 200; n < 240; n++)
          write_row(0, 1, 2, n, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
        wait_port_idle();
        spike_ready_low = 1;
      end
      target = steps_closed + 1;
      give_tick(14.0);
      for (int i = 16; i < 24; i++)
        send_event(random_below(PARTITIONS), base + i, random_between(1, 2), 0, WEIGHT, random_below(4));
      wait_port_idle();
    end

    case (mode)
      MODE_TRANSFER: begin
        // the pulse comes index ns after an event is taken, across its
        // crossing, decode and slot read-modify-write
        // after a core reset its slot is swept in the first steps
        pm = random_below(PARTITIONS);
        delay = 1;
        if (core) begin
          delay = delay_to_slot(int'(model.now) + 1, 1);
          if (delay == 0)
            delay = delay_to_slot(int'(model.now) + 1, 2);
        end
        taken_before = packets_taken;
        send_event(pm, base + 33, delay, 0, WEIGHT);
        while (packets_taken == taken_before)
          @(posedge clk_noc);
        offset = 0.3 + index;
        #(offset);
      end
      MODE_SPIKES: begin
        spikes_before = spikes_taken;
        while (spikes_taken < spikes_before + 8 + index)
          @(posedge clk_noc);
        #(0.2 + 0.4 * index);
      end
      MODE_SPINE: begin
        wait_core_cycles(700);
      end
      MODE_MARK: ;
      default: begin
        wait_core_cycles(random_below(600));
        #(random_below(1000) / 1000.0);
      end
    endcase

    fork
      pulse_run_resets(core, noc, index);
      begin
        // offered while the port is closed, taken the first cycle it opens
        #(4.0 * noc_period);
        pe = random_below(PARTITIONS);
        send_event(pe, base + 32, 1, 0, WEIGHT);
        send_event(pe, base + 32, 2, 0, WEIGHT);
        // more than the event FIFO holds, to wait out the clear
        for (int i = 16; i < 32; i++)
          send_event(random_below(PARTITIONS), base + i, random_between(1, 2), 0, WEIGHT);
      end
      if (core) begin
        // a tick in the middle of a core reset finds done low
        #(10.0);
        tick_now();
      end
    join
    spike_ready_low = 0;
    spike_ready_percent = 100;

    // the step of the pulse ends, cut short or not, then the checks
    wait_done_high(step_limit);
    if (core) begin
      wait_port_idle();
      write_constants(0, 1, linear_constants(THETA));
      write_constant(0, 1, C_DE, 16'hFFFF);
      set_engine(random_below(64));
      for (int i = 0; i < 34; i++)
        arm_neuron(0, 1, base + i, i == 32 ? WEIGHT + WEIGHT / 2 : WEIGHT);
    end
    wait_port_idle();
    if (step_open)
      wait_step(steps_taken, step_limit);

    // every event of the round has a delay of 1 or 2
    run_steps(2);
  endtask

  task automatic test_resets(bit core, bit noc);
    power_up();
    linear_setup(random_below(64));
    write_constant(0, 1, C_DE, 16'hFFFF);
    wait_port_idle();
    step_limit = 8000;

    // Rounds: 16 across the transfer of an event, 6 across spike transfers,
    // 4 at random times, and for the NoC reset alone 3 with a mark pending
    // and 2 with spikes waiting in the spine.
    for (int round = 0; round < 26 + (noc && !core ? 5 : 0); round++) begin
      int mode;
      int index;
      if (round < 16) begin
        mode = MODE_TRANSFER;
        index = round;
      end else if (round < 22) begin
        mode = MODE_SPIKES;
        index = round - 16;
      end else if (round < 26) begin
        mode = MODE_RANDOM;
        index = round - 22;
      end else if (round < 29) begin
        mode = MODE_MARK;
        index = round - 26;
      end else begin
        mode = MODE_SPINE;
        index = round - 29;
      end
      reset_round(core, noc, mode, index);
    end

    $display("%0d reset rounds: %0d steps cut short, %0d steps with words lost to a NoC reset, %0d packets taken in the first open cycle",
             reset_rounds, steps_cut, steps_lossy, first_cycle_accesses);
    if (first_cycle_accesses < reset_rounds)
      fail("an event offered during a reset was not taken in the first cycle the port opened");
    if (core && steps_cut < reset_rounds / 2)
      fail("fewer than half of the core resets came in the middle of a step");
    if (noc && !core && steps_lossy < reset_rounds / 2)
      fail("fewer than half of the NoC resets came in the middle of a step");

    engine_across_reset(core, noc);
    if (noc)
      step_in_noc_reset();
  endtask

  // ENGINE NUMBER ACROSS A RESET
  // An engine packet is decoded long before the pulse and no tick follows
  // it. A core reset clears it, so the steps after carry engine 0 until a
  // new packet comes, and a NoC reset alone keeps it. Neuron 240 + p of
  // partition p fires in the first step after the reset.
  task automatic engine_across_reset(bit core, bit noc);
    longint spikes_before;

    wait_done_high(step_limit);
    wait_port_idle();
    set_engine(random_between(1, 63));

    // weightless events and a wait take it out of the doubt window of the pulse
    for (int i = 0; i < DOUBT_PACKETS + 4; i++)
      send_event(random_below(PARTITIONS), random_below(NEURONS), 1, 0, 0);
    wait_port_idle();
    wait_core_cycles(int'(DOUBT_CYCLES) + 20);
    pulse_run_resets(core, noc, random_below(3));

    wait_done_high(step_limit);
    wait_port_idle();
    if (core) begin
      write_constants(0, 1, linear_constants(THETA));
      write_constant(0, 1, C_DE, 16'hFFFF);
    end
    for (int n = 240; n < 248; n++)
      arm_neuron(0, 1, n, WEIGHT);
    for (int p = 0; p < PARTITIONS; p++)
      send_event(p, 240 + p, 1, 0, WEIGHT);
    wait_port_idle();
    spikes_before = spikes_taken;
    run_steps(2);
    $display("engine number after the reset (core pin %0d): %0d spike words, engine %0d",
             core, spikes_taken - spikes_before, model.engine);
    if (spikes_taken - spikes_before < PARTITIONS)
      fail("too few spike words after the engine reset check to read the engine number");
  endtask

  // A STEP UNDER A HELD NOC RESET
  // done does not wait for the NoC side: with rst_noc_n held low, a tick
  // finds done high and is taken, and a step with no spike ends while the
  // pin is still low. Every state row is made silent first, since a spike
  // would stall the step until the pin is released.
  task automatic step_in_noc_reset();
    int target;

    wait_done_high(step_limit);
    wait_port_idle();
    for (int n = 0; n < NEURONS; n++)
      write_row(0, 1, 2, n, silent_state());
    wait_port_idle();
    wait_core_cycles(20);

    target = steps_closed + 1;
    fork
      pulse_resets(0.0, 0.0, 0.0, 1200.0);
      begin
        // the pin is seen and the port closed by now
        wait_core_cycles(12);
        if (!done)
          fail("done low during a NoC reset alone");
        tick_now();
        while (steps_closed < target && !rst_noc_n)
          @(posedge clk_core);
        if (steps_taken != target)
          fail("a tick given during a NoC reset was not taken");
        if (steps_closed < target)
          fail("a step taken during a NoC reset ended only after rst_noc_n was released; done must not wait for the NoC side");
        $display("step under a held NoC reset: tick to done %0d core cycles", last_step_cycles);
      end
    join
    run_steps(1);
  endtask

  // RANDOM TRAFFIC
  task automatic random_configuration();
    for (int p = 0; p < PARTITIONS; p++)
      if (chance(30))
        write_constants(p, 0, p < 4 ? hh_constants : linear_constants(16'(random_between('h6000, 'hA000))));
    if (chance(50))
      set_engine(random_below(64));
    repeat (random_below(24)) begin
      int p;
      int n;
      p = random_below(PARTITIONS);
      n = random_below(NEURONS);
      if (p < 4)
        write_row(p, chance(10), 2, n, chance(50) ? hh_rest : trajectory[random_below(TRAJECTORY)], chance(50));
      else
        write_row(p, 0, 2, n, state_word(random_between('h4000, 'hA000), 0, 0, 0,
                                         chance(20) ? random_below(65536) : 0, 0), chance(50));
    end
    if (chance(30))
      send_dropped_packets();
  endtask

  task automatic random_events(int count);
    for (int i = 0; i < count; i++)
      send_event(random_below(PARTITIONS), random_below(NEURONS), chance(5) ? 0 : random_between(1, 15),
                 chance(30), chance(10) ? 'hFFFF : random_between('h0010, 'h1800), random_below(5));
  endtask

  task automatic test_random();
    power_up();
    build_trajectory();
    for (int p = 0; p < PARTITIONS; p++)
      write_constants(p, 0, p < 4 ? hh_constants : linear_constants(THETA));
    write_constant(4, 0, C_DE, 16'hF000);
    set_engine(random_below(64));
    load_table(0, 1);
    for (int n = 0; n < NEURONS; n++)
      write_row(0, 1, 2, n, chance(70) ? hh_rest : trajectory[random_below(TRAJECTORY)], chance(30));
    wait_port_idle();
    step_limit = 8000;

    for (int s = 0; s < 30; s++) begin
      int target;
      spike_ready_percent = chance(50) ? 100 : random_between(20, 90);
      if (chance(50))
        random_configuration();
      random_events(random_below(40));
      wait_port_idle();
      target = steps_closed + 1;
      give_tick(chance(50) ? 14.0 : 5.0);
      random_events(random_below(60));
      if (chance(30)) begin
        wait_core_cycles(random_below(300));
        tick_now();
      end
      if (chance(12)) begin
        bit core;
        bit noc;
        core = chance(50);
        noc = !core || chance(50);
        wait_core_cycles(random_below(700));
        pulse_run_resets(core, noc, random_below(3));
        wait_done_high(step_limit);
        wait_port_idle();
        if (core) begin
          // constants, engine and every state row again after a core reset
          for (int p = 0; p < PARTITIONS; p++)
            write_constants(p, 0, p < 4 ? hh_constants : linear_constants(THETA));
          write_constant(4, 0, C_DE, 16'hF000);
          set_engine(random_below(64));
          for (int n = 0; n < NEURONS; n++)
            write_row(0, 1, 2, n, hh_rest);
          wait_port_idle();
        end
        continue;
      end
      wait_step(target, step_limit + 100);
      wait_port_idle();
    end
    spike_ready_percent = 100;
    run_steps(2);
  endtask

endmodule
