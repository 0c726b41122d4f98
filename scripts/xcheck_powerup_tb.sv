// Power-up testbench: after reset the engine must behave the same whatever its registers held before.
`timescale 1ns / 1ps

module xcheck_powerup_tb;

  localparam int PARTITIONS = 8;
  localparam real RESET_NS = 40.0;     // power-up pulse, twice the specification's minimum
  localparam real PULSE_NS = 20.0;     // reset pulses while running
  localparam int DONE_LIMIT = 8000;    // core cycles from a wait's start to done
  localparam real RUN_LIMIT_NS = 40000.0;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_noc = 1'b0;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.3;
    forever #0.625 clk_noc = !clk_noc;
  end

  // DUT
  logic        rst_core_n = 1'b0;
  logic        rst_noc_n = 1'b0;
  logic        ev_valid = 1'b0;
  logic [63:0] ev_data = '0;
  logic        ev_ready;
  logic        spk_valid;
  logic [31:0] spk_data;
  logic        spk_ready = 1'b1;
  logic        tick = 1'b0;
  logic        done;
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
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // STIMULUS NUMBERS
  // A hash of fixed keys, not $urandom, because Verilator draws the random
  // power-up values from the same generator as $urandom.
  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9e37_79b1 ^ b;
    h = h ^ (h >> 16);
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    return h ^ (h >> 16);
  endfunction

  int draws = 0;

  function automatic logic [31:0] draw();
    draws++;
    return mix(32'h5eed, draws);
  endfunction

  // MACRO CONTENTS
  // Every run starts its macros with the same words, and only the registers
  // are filled differently from run to run. The state and table words are
  // written again once the whole engine is in reset, because the registers
  // act at random until the reset reaches them and can write the macros,
  // which the specification allows. A write after that point is a finding.
  event refill;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fill
    initial forever begin
      for (int word = 0; word < 256; word++) begin
        dut.gen_partition[p].u_partition.u_state_ram.u_macro.mem[word] =
          {mix(p, 4 * word), mix(p, 4 * word + 1), mix(p, 4 * word + 2), mix(p, 4 * word + 3)};
        dut.gen_partition[p].u_partition.u_table_ram.u_macro.mem[word] =
          {mix(p + 100, 4 * word), mix(p + 100, 4 * word + 1), mix(p + 100, 4 * word + 2), mix(p + 100, 4 * word + 3)};
      end
      @(refill);
    end

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      initial begin
        for (int word = 0; word < 256; word++)
          dut.gen_partition[p].u_partition.u_slot_bank.g_slot[slot].u_sram.u_macro.mem[word] = mix(p * 16 + slot + 200, word);
      end
    end
  end

  // Registers with no reset, printed so the script can tell that the runs
  // really started from different values.
  initial begin
    #0.01;
    $display("XRESET POWERUP %h %h %h", dut.u_decoder.cmd_data, dut.u_decoder.mark,
             dut.gen_partition[0].u_partition.u_datapath.table_addr);
  end

  // PORT TRACE
  // Each line is written when the sampled value changes. Data fields count
  // only under their valid.
  logic [61:0] partition_view [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_view
    logic        part_ev_valid;
    logic        part_spk_valid;

    assign part_ev_valid = dut.gen_partition[p].u_partition.ev_valid;
    assign part_spk_valid = dut.gen_partition[p].u_partition.spk_valid;
    assign partition_view[p] = {dut.gen_partition[p].u_partition.rst_n,
                                part_ev_valid,
                                dut.gen_partition[p].u_partition.ev_ready,
                                part_spk_valid,
                                dut.gen_partition[p].u_partition.spk_ready,
                                dut.gen_partition[p].u_partition.step_done,
                                part_ev_valid ? dut.gen_partition[p].u_partition.ev_data : 48'd0,
                                part_spk_valid ? dut.gen_partition[p].u_partition.spk_neuron : 8'd0};
  end

  int    trace = 0;
  logic  watching = 1'b0;
  int    core_cycle = 0;
  int    noc_cycle = 0;
  int    trace_lines = 0;
  int    spike_words = 0;
  string core_last = "";
  string noc_last = "";

  always @(negedge clk_core) begin
    string line;
    core_cycle++;
    if (watching) begin
      line = $sformatf("done %b", done);
      for (int p = 0; p < PARTITIONS; p++)
        line = {line, $sformatf(" %h", partition_view[p])};
      if (line != core_last) begin
        $fdisplay(trace, "core %0d %s", core_cycle, line);
        trace_lines++;
      end
      core_last = line;
    end
  end

  // The spike port's ready is set first, so the line holds the values that
  // the next rising edge takes.
  logic throttle = 1'b0;

  always @(negedge clk_noc) begin
    string line;
    noc_cycle++;
    spk_ready = !throttle || (mix(32'h0bad, noc_cycle) % 4 != 0);
    if (watching) begin
      line = $sformatf("ev_ready %b spk_valid %b spk_ready %b %h", ev_ready, spk_valid, spk_ready,
                       spk_valid ? spk_data : 32'd0);
      if (line != noc_last) begin
        $fdisplay(trace, "noc %0d %s", noc_cycle, line);
        trace_lines++;
      end
      noc_last = line;
      if (spk_valid && spk_ready)
        spike_words++;
    end
  end

  // PACKETS
  // Unused bits carry noise, since the engine must ignore them.
  function automatic logic [63:0] event_packet(int partition, int neuron, int delay, bit kind, int weight);
    logic [31:0] noise;
    noise = draw();
    return {2'b00, 3'(partition), 8'(neuron), 4'(delay), kind, noise[29:0], 16'(weight)};
  endfunction

  function automatic logic [63:0] config_packet(int partition, bit broadcast, int target, int lane,
                                                int address, logic [31:0] data);
    logic [31:0] noise;
    noise = draw();
    return {2'b01, 3'(partition), broadcast, 2'(target), 2'(lane), 8'(address), noise[13:0], data};
  endfunction

  function automatic logic [63:0] engine_packet(int number);
    return {2'b10, 4'd0, 2'b00, 50'd0, 6'(number)};
  endfunction

  // Inputs change at falling edges, where every register output is settled,
  // so the bench never races the design's rising edge. A packet is taken at
  // the rising edge after a falling edge that saw valid and ready.
  realtime send_end = -1.0;

  task automatic send(input logic [63:0] packet);
    logic taken;
    if ($realtime != send_end)
      @(negedge clk_noc);
    ev_valid = 1'b1;
    ev_data = packet;
    do begin
      taken = ev_ready;
      @(negedge clk_noc);
    end while (taken !== 1'b1);
    ev_valid = 1'b0;
    send_end = $realtime;
  endtask

  task automatic send_events(input int count, input int partition = -1);
    logic [31:0] r;
    for (int i = 0; i < count; i++) begin
      r = draw();
      send(event_packet(partition < 0 ? r[2:0] : partition, r[10:3], 1 + r[14:11] % 15, r[15], r[31:16] % 16'h0c00));
    end
  endtask

  // Constants from the Hodgkin-Huxley set, with an excitatory reversal
  // potential so that events move the voltage.
  logic [15:0] constants [12] = '{16'h4000, 16'h4ccd, 16'h170a, 16'h0031, 16'h0c80, 16'hecc0,
                                  16'hf266, 16'h0c00, 16'hec00, 16'hfeb9, 16'hff7d, 16'h6c00};

  task automatic configure();
    logic [31:0] r;
    for (int index = 0; index < 12; index++)
      send(config_packet(0, 1, 0, 0, index, {16'd0, constants[index]}));
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int target = 1; target <= 2; target++) begin
        r = draw();
        for (int lane = 0; lane < 4; lane++)
          send(config_packet(p, 0, target, lane, r[7:0], draw()));
      end
    end
  endtask

  // STEPS
  task automatic give_tick();
    @(negedge clk_core);
    tick = 1'b1;
    @(negedge clk_core);
    tick = 1'b0;
    repeat (3) @(negedge clk_core);
  endtask

  task automatic end_run(input string result);
    $display("XRESET %s: %0d trace lines, %0d spike words, %0d core cycles", result, trace_lines, spike_words,
             core_cycle);
    $fclose(trace);
    $finish;
  endtask

  // MEMORY HASHES
  function automatic logic [31:0] fold(input logic [31:0] hash, input logic [127:0] word);
    for (int chunk = 0; chunk < 4; chunk++)
      hash = mix(hash, word[32 * chunk +: 32]);
    return hash;
  endfunction

  event        dump;
  logic [31:0] state_hash [PARTITIONS];
  logic [31:0] table_hash [PARTITIONS];
  logic [31:0] slot_hash [PARTITIONS][16];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_hash
    always @(dump) begin
      state_hash[p] = 0;
      table_hash[p] = 0;
      for (int word = 0; word < 256; word++) begin
        state_hash[p] = fold(state_hash[p], dut.gen_partition[p].u_partition.u_state_ram.u_macro.mem[word]);
        table_hash[p] = fold(table_hash[p], dut.gen_partition[p].u_partition.u_table_ram.u_macro.mem[word]);
      end
    end

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      always @(dump) begin
        slot_hash[p][slot] = 0;
        for (int word = 0; word < 256; word++)
          slot_hash[p][slot] = fold(slot_hash[p][slot],
                                    {96'd0, dut.gen_partition[p].u_partition.u_slot_bank.g_slot[slot].u_sram.u_macro.mem[word]});
      end
    end
  end

  // Memory contents are written to the trace at the end of every wait, so a
  // difference in a neuron shows at the step that made it.
  task automatic record(input string where);
    ->dump;
    #0.01;
    $fdisplay(trace, "memory after %s", where);
    for (int p = 0; p < PARTITIONS; p++) begin
      $fwrite(trace, "memory %0d state %h table %h slots", p, state_hash[p], table_hash[p]);
      for (int slot = 0; slot < 16; slot++)
        $fwrite(trace, " %h", slot_hash[p][slot]);
      $fwrite(trace, "\n");
    end
  endtask

  // The run limit stops a design that no longer takes packets from hanging
  // the bench, and is several times the length of a good run.
  string where_now = "power-up";

  initial begin
    #(RUN_LIMIT_NS);
    end_run($sformatf("STUCK in %s at the run limit", where_now));
  end

  task automatic wait_done(input string where);
    int waited;
    waited = 0;
    where_now = where;
    while (done !== 1'b1 && waited < DONE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (done !== 1'b1)
      end_run($sformatf("STUCK at %s, done low for %0d core cycles", where, DONE_LIMIT));
    record(where);
  endtask

  // SEQUENCE
  initial begin
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("XRESET FAIL: no +trace= file named");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    #(RESET_NS - 5.0);
    ->refill;
    #5.0;
    $display("XRESET RELEASE");
    rst_core_n = 1'b1;
    rst_noc_n = 1'b1;
    watching = 1'b1;
    wait_done("the clear after power-up");

    // first step on reset values, with a backlog ahead of the mark
    send_events(16, 3);
    give_tick();
    send_events(8);
    wait_done("step 1");

    // configured steps with spikes
    configure();
    for (int step = 2; step <= 4; step++) begin
      send_events(24);
      give_tick();
      send_events(24);
      if (step == 3)
        give_tick();
      wait_done($sformatf("step %0d", step));
    end

    throttle = 1'b1;
    send(engine_packet(42));
    send_events(24);
    give_tick();
    send_events(24);
    wait_done("step 5");
    throttle = 1'b0;

    // core reset during a sweep, then a step on reset values
    send_events(24);
    give_tick();
    repeat (150) @(negedge clk_core);
    rst_core_n = 1'b0;
    #(PULSE_NS);
    rst_core_n = 1'b1;
    wait_done("the clear after the core reset");
    send_events(24);
    give_tick();
    wait_done("step 1 after the core reset");
    configure();
    send_events(24);
    give_tick();
    wait_done("step 2 after the core reset");

    // NoC reset during a sweep, with spikes in flight
    send_events(24);
    give_tick();
    repeat (200) @(negedge clk_core);
    fork
      send_events(12);
      begin
        rst_noc_n = 1'b0;
        #(PULSE_NS);
        rst_noc_n = 1'b1;
      end
    join
    wait_done("the step across the NoC reset");
    send_events(24);
    give_tick();
    send_events(8);
    wait_done("step 1 after the NoC reset");
    repeat (50) @(negedge clk_core);
    record("the end");
    end_run("END");
  end

endmodule
