diff --git a/model/npe_model.py b/model/npe_model.py
index f162786..1d4e938 100644
--- a/model/npe_model.py
+++ b/model/npe_model.py
@@ -32,6 +32,9 @@ TARGET_CONSTANT = 0
 TARGET_TABLE = 1
 TARGET_STATE = 2
 
+ENGINE_NUMBER = 0
+ENGINE_SPIKE_ENABLE = 1
+
 
 # ARITHMETIC
 
@@ -207,6 +210,7 @@ class Engine:
             partition.reset()
         self.now = 0
         self.engine_number = 0
+        self.spike_enable = 0xFF
 
     def packet(self, word):
         """Apply one 64-bit packet taken at the event port."""
@@ -238,15 +242,21 @@ class Engine:
                 else:
                     partition.lane(target, lane, address, data)
         elif kind == PKT_ENGINE:
-            if (word >> 56) & 3 == 0:
+            target = (word >> 56) & 3
+            if target == ENGINE_NUMBER:
                 self.engine_number = word & 0x3F
+            elif target == ENGINE_SPIKE_ENABLE:
+                self.spike_enable = word & 0xFF
 
     def tick(self):
         """Run one step; return its spike words, partition by partition."""
         self.now = (self.now + 1) & ((1 << STEP_BITS) - 1)
         words = []
         for partition in self.partitions:
-            for neuron in partition.step():
+            spikes = partition.step()
+            if not (self.spike_enable >> partition.index) & 1:
+                continue
+            for neuron in spikes:
                 words.append(spike_word(self.engine_number, self.now,
                                         partition.index, neuron))
         return words
@@ -286,6 +296,10 @@ def engine_packet(number):
     return (PKT_ENGINE << 62) | (number & 0x3F)
 
 
+def enable_packet(enable):
+    return (PKT_ENGINE << 62) | (ENGINE_SPIKE_ENABLE << 56) | (enable & 0xFF)
+
+
 # SCENARIO RUNNER
 
 def run_scenario(lines, out):
diff --git a/model/npe_model_pkg.sv b/model/npe_model_pkg.sv
index 1ebee33..dc12d8d 100644
--- a/model/npe_model_pkg.sv
+++ b/model/npe_model_pkg.sv
@@ -143,6 +143,11 @@ package npe_model_pkg;
     return {2'b10, unused[53:50], 2'(target), unused[49:0], 6'(number)};
   endfunction
 
+  // Engine target 01, bit i for partition i
+  function automatic logic [63:0] enable_packet(logic [7:0] enable, logic [53:0] unused);
+    return {2'b10, unused[53:50], 2'b01, unused[49:2], enable};
+  endfunction
+
   function automatic bit is_event(logic [63:0] packet);
     return packet[63:62] == PACKET_EVENT;
   endfunction
@@ -210,6 +215,8 @@ package npe_model_pkg;
     logic [5:0] engine_next;
     bit engine_known;
     bit engine_next_known;
+    logic [7:0] spike_enable;
+    logic [7:0] spike_enable_known;
 
     // Result of the last step: spiking neurons in sweep order, and the
     // neurons whose spike the model cannot tell.
@@ -253,6 +260,8 @@ package npe_model_pkg;
       engine_next = other.engine_next;
       engine_known = other.engine_known;
       engine_next_known = other.engine_next_known;
+      spike_enable = other.spike_enable;
+      spike_enable_known = other.spike_enable_known;
       step_spikes = other.step_spikes;
       step_unsure = other.step_unsure;
     endfunction
@@ -277,6 +286,8 @@ package npe_model_pkg;
       engine_next = '0;
       engine_known = 1;
       engine_next_known = 1;
+      spike_enable = '1;
+      spike_enable_known = '1;
     endfunction
 
     function void forget_state();
@@ -310,6 +321,13 @@ package npe_model_pkg;
       logic [31:0] data;
 
       if (packet[63:62] == PACKET_ENGINE) begin
+        // The value before a write that may be lost is gone, so every bit
+        // is unknown until the next sure write.
+        if (packet[57:56] == 2'b01) begin
+          spike_enable = packet[7:0];
+          spike_enable_known = uncertain ? 8'h00 : 8'hFF;
+          return;
+        end
         if (packet[57:56] != 2'b00)
           return;
         engine_next = packet[5:0];
@@ -384,6 +402,26 @@ package npe_model_pkg;
       for (int p = 0; p < PARTITIONS; p++)
         for (int n = 0; n < NEURONS; n++)
           sweep_neuron(p, n, s);
+      drop_disabled_spikes();
+    endfunction
+
+    // SPIKE ENABLE
+    // A disabled partition still sweeps, and none of its spikes may reach
+    // the port, so its neurons are all sure. A partition whose bit is not
+    // known is not checked.
+    function void drop_disabled_spikes();
+      int k;
+      k = 0;
+      while (k < step_spikes.size()) begin
+        if (spike_enable_known[step_spikes[k] / NEURONS] && spike_enable[step_spikes[k] / NEURONS])
+          k++;
+        else
+          step_spikes.delete(k);
+      end
+      for (int p = 0; p < PARTITIONS; p++)
+        if (!spike_enable_known[p] || !spike_enable[p])
+          for (int n = 0; n < NEURONS; n++)
+            step_unsure[p * NEURONS + n] = !spike_enable_known[p];
     endfunction
 
     function void sweep_neuron(int p, int n, int s);
diff --git a/tb/pawnee_npe_tb.sv b/tb/pawnee_npe_tb.sv
index 95dc5f2..39d208b 100644
--- a/tb/pawnee_npe_tb.sv
+++ b/tb/pawnee_npe_tb.sv
@@ -229,6 +229,18 @@ module pawnee_npe_tb;
     function void set_engine(int number);
       send(engine_packet(0, number, 54'({word(), word()})));
     endfunction
+
+    function void set_spike_enable(logic [7:0] enable);
+      send(enable_packet(enable, 54'({word(), word()})));
+    endfunction
+
+    // An engine packet of any target with the given low byte
+    function void send_engine_byte(int target, logic [7:0] low);
+      logic [63:0] packet;
+      packet = enable_packet(low, 54'({word(), word()}));
+      packet[57:56] = 2'(target);
+      send(packet);
+    endfunction
   endclass
 
   packet_source source;
@@ -458,8 +470,9 @@ module pawnee_npe_tb;
         if (expected != seen) begin
           errors++;
           if (report)
-            $display("  step %0d partition %0d: expected neurons%s, seen%s", m.now, p,
-                     neuron_list(expected), neuron_list(seen));
+            $display("  step %0d partition %0d (spike enable %0d, known %0d): expected neurons%s, seen%s",
+                     m.now, p, m.spike_enable[p], m.spike_enable_known[p], neuron_list(expected),
+                     neuron_list(seen));
         end
       end else begin
         // taken words must be an ordered part of the expected ones
@@ -991,6 +1004,10 @@ module pawnee_npe_tb;
     source.set_engine(number);
   endtask
 
+  task automatic set_spike_enable(logic [7:0] enable);
+    source.set_spike_enable(enable);
+  endtask
+
   task automatic load_table(int partition, bit broadcast);
     for (int row = 0; row < NEURONS; row++)
       write_row(partition, broadcast, 1, row, hh_table[row]);
@@ -1167,6 +1184,7 @@ module pawnee_npe_tb;
       "reset_core", "reset_noc", "reset_both":
                             test_resets(test_name != "reset_noc", test_name != "reset_core");
       "random":             test_random();
+      "spike_enable":       test_spike_enable();
       default:              fail($sformatf("unknown test '%s'", test_name));
     endcase
 
@@ -1670,7 +1688,7 @@ module pawnee_npe_tb;
     send({2'b11, 62'({random_word(), random_word()})});
     send(config_packet(random_below(8), chance(50), 3, random_below(4), C_THETA, 32'h0, 14'(random_word())));
     send(config_packet(random_below(8), 1, 0, 0, 12 + random_below(4), 32'(random_word()), 14'(random_word())));
-    send(engine_packet(random_between(1, 3), random_below(64), 54'({random_word(), random_word()})));
+    send(engine_packet(random_between(2, 3), random_below(64), 54'({random_word(), random_word()})));
   endtask
 
   task automatic test_corners();
@@ -2526,19 +2544,25 @@ module pawnee_npe_tb;
       step_in_noc_reset();
   endtask
 
-  // ENGINE NUMBER ACROSS A RESET
-  // An engine packet is decoded long before the pulse and no tick follows
-  // it. A core reset clears it, so the steps after carry engine 0 until a
-  // new packet comes, and a NoC reset alone keeps it. Neuron 240 + p of
-  // partition p fires in the first step after the reset.
+  // ENGINE NUMBER AND SPIKE ENABLE ACROSS A RESET
+  // An engine packet and a spike enable with some partitions off are
+  // decoded long before the pulse and no tick follows them. A core reset
+  // clears the number, so the steps after carry engine 0 until a new packet
+  // comes, and sets the enable to all ones. A NoC reset alone keeps both.
+  // Neuron 240 + p of partition p fires in the first step after the reset.
   task automatic engine_across_reset(bit core, bit noc);
     longint spikes_before;
+    logic [7:0] enable;
+    logic [7:0] expected;
 
     wait_done_high(step_limit);
     wait_port_idle();
     set_engine(random_between(1, 63));
+    enable = 8'(random_between(1, 254));
+    set_spike_enable(enable);
+    expected = core ? 8'hFF : enable;
 
-    // weightless events and a wait take it out of the doubt window of the pulse
+    // weightless events and a wait take them out of the doubt window of the pulse
     for (int i = 0; i < DOUBT_PACKETS + 4; i++)
       send_event(random_below(PARTITIONS), random_below(NEURONS), 1, 0, 0);
     wait_port_idle();
@@ -2557,13 +2581,25 @@ module pawnee_npe_tb;
       send_event(p, 240 + p, 1, 0, WEIGHT);
     wait_port_idle();
     spikes_before = spikes_taken;
-    run_steps(2);
-    $display("engine number after the reset (core pin %0d): %0d spike words, engine %0d",
-             core, spikes_taken - spikes_before, model.engine);
-    if (spikes_taken - spikes_before < PARTITIONS)
+    run_steps(1);
+    for (int p = 0; p < PARTITIONS; p++)
+      if (partition_has_spike(p, 240 + p) != expected[p])
+        fail($sformatf("partition %0d neuron %0d after the reset (core pin %0d): spike word %0s, spike enable written %02h before it",
+                       p, 240 + p, core, expected[p] ? "missing" : "taken", enable));
+    run_steps(1);
+    $display("engine number and spike enable after the reset (core pin %0d): %0d spike words, engine %0d, spike enable %02h",
+             core, spikes_taken - spikes_before, model.engine, model.spike_enable);
+    if (spikes_taken - spikes_before < $countones(expected))
       fail("too few spike words after the engine reset check to read the engine number");
   endtask
 
+  function automatic bit partition_has_spike(int partition, int neuron);
+    foreach (step_words[i])
+      if (int'(step_words[i][10:8]) == partition && int'(step_words[i][7:0]) == neuron)
+        return 1;
+    return 0;
+  endfunction
+
   // A STEP UNDER A HELD NOC RESET
   // done does not wait for the NoC side: with rst_noc_n held low, a tick
   // finds done high and is taken, and a step with no spike ends while the
@@ -2607,6 +2643,8 @@ module pawnee_npe_tb;
         write_constants(p, 0, p < 4 ? hh_constants : linear_constants(16'(random_between('h6000, 'hA000))));
     if (chance(50))
       set_engine(random_below(64));
+    if (chance(40))
+      set_spike_enable(chance(20) ? 8'hFF : chance(20) ? 8'h00 : 8'(random_word()));
     repeat (random_below(24)) begin
       int p;
       int n;
@@ -2683,4 +2721,283 @@ module pawnee_npe_tb;
     run_steps(2);
   endtask
 
+  // SPIKE ENABLE
+  // A round arms count neurons of every partition, spread over the sweep, to
+  // fire on one weight of delay 1, and the spike enable decides which of them
+  // reach the port. The model checks every word, and each round also checks
+  // the neurons of each partition against those it armed.
+  localparam int DROP_MARGIN = 2;
+
+  int enable_armed [PARTITIONS][$];
+
+  task automatic arm_enable_round(int count, bit spread = 1);
+    int spacing;
+    spacing = NEURONS / count;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      enable_armed[p].delete();
+      for (int i = 0; i < count; i++) begin
+        enable_armed[p].push_back(i * spacing + (spread ? random_below(spacing) : spacing / 2));
+        arm_neuron(p, 0, enable_armed[p][i], WEIGHT);
+      end
+    end
+    for (int p = 0; p < PARTITIONS; p++)
+      foreach (enable_armed[p][i])
+        send_event(p, enable_armed[p][i], 1, 0, WEIGHT, random_below(2));
+  endtask
+
+  function automatic void check_enable_words(logic [7:0] enable, string what);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      int seen [$];
+      int expected [$];
+      foreach (step_words[i])
+        if (int'(step_words[i][10:8]) == p)
+          seen.push_back(int'(step_words[i][7:0]));
+      if (enable[p])
+        expected = enable_armed[p];
+      if (seen != expected)
+        fail($sformatf("%s, spike enable %02h: partition %0d gave neurons%s, armed%s",
+                       what, enable, p, neuron_list(seen), neuron_list(expected)));
+    end
+  endfunction
+
+  // The enable is written after the events of the round, so with a lead of
+  // 5 it is the last packet ahead of the tick.
+  task automatic enable_round(logic [7:0] enable, string what, bit write = 1, int count = 4,
+                              real lead = 14.0);
+    arm_enable_round(count);
+    if (write)
+      set_spike_enable(enable);
+    run_steps(1, lead);
+    check_enable_words(enable, what);
+    $display("%0s, spike enable %02h: %0d spike words", what, enable, last_step_spikes);
+  endtask
+
+  task automatic volley_rows();
+    for (int n = 0; n < NEURONS; n++)
+      write_row(0, 1, 2, n, state_word(int'(THETA) - 1, 0, 0, 0, 'hFFFF, 0));
+  endtask
+
+  // Every spike of the step dropped: done as for a step without spikes.
+  // The last neuron's spike still passes the partition's spike FIFO, which
+  // the spine empties in the cycle it is offered, and the sweep may start in
+  // either phase, hence the margin of two cycles. The tick waits until the
+  // partitions have applied the rows, since a step command waits for held
+  // configuration.
+  task automatic dropped_volley(int silent_cycles, bit ready_low);
+    int target;
+    int waited;
+    set_spike_enable(8'h00);
+    volley_rows();
+    wait_port_idle();
+    wait_core_cycles(60);
+    spike_ready_low = ready_low;
+    target = steps_closed + 1;
+    give_tick(14.0);
+    waited = 0;
+    while (steps_closed < target && waited < silent_cycles + DROP_MARGIN + 20) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    spike_ready_low = 0;
+    wait_step(target, step_limit + 100);
+    $display("every spike of %0d neurons dropped, spk_ready %0s: tick to done %0d core cycles, %0d without spikes",
+             PARTITIONS * NEURONS, ready_low ? "low" : "high", last_step_cycles, silent_cycles);
+    if (last_step_spikes != 0)
+      fail($sformatf("%0d spike words taken with every partition disabled", last_step_spikes));
+    if (last_step_cycles > silent_cycles + DROP_MARGIN)
+      fail($sformatf("step with every spike dropped took %0d core cycles, a step without spikes %0d",
+                     last_step_cycles, silent_cycles));
+  endtask
+
+  // Two partitions enabled and all eight firing on every neuron: only the
+  // words of those two may take the spike port.
+  task automatic shared_volley();
+    logic [7:0] enable;
+    int first;
+    int bound;
+    first = random_below(PARTITIONS);
+    enable = (8'h01 << first) | (8'h01 << ((first + 1 + random_below(PARTITIONS - 1)) % PARTITIONS));
+    set_spike_enable(enable);
+    volley_rows();
+    run_steps(1);
+    bound = 550 + int'($ceil(2 * NEURONS * noc_period / core_period));
+    $display("volley of all neurons with spike enable %02h: %0d spike words, tick to done %0d core cycles, expected at most %0d",
+             enable, last_step_spikes, last_step_cycles, bound);
+    if (last_step_spikes != 2 * NEURONS)
+      fail("volley spike count differs with two partitions enabled");
+    if (last_step_cycles > bound)
+      fail($sformatf("volley with two partitions enabled took %0d core cycles, more than the %0d that their words need",
+                     last_step_cycles, bound));
+    for (int n = 0; n < NEURONS; n++)
+      write_row(0, 1, 2, n, silent_state());
+    wait_port_idle();
+  endtask
+
+  // Behind a backlog of weightless events on one partition's bus the enable
+  // packet, taken five core cycles ahead of the tick, is still in the event
+  // FIFO at the tick edge. It is ahead of the mark, so the step uses it.
+  task automatic enable_behind_backlog(int partition);
+    logic [7:0] enable;
+    int target;
+    enable = 8'(random_between(1, 254));
+    arm_enable_round(4);
+    wait_port_idle();
+    for (int i = 0; i < 24; i++)
+      send_event(partition, random_below(NEURONS), random_between(1, 15), 0, 0);
+    set_spike_enable(enable);
+    while (source.queue.size() > 0)
+      @(posedge clk_noc);
+    target = steps_closed + 1;
+    give_tick(5.0);
+    wait_step(target, step_limit + 100);
+    check_enable_words(enable, $sformatf("written behind a backlog on partition %0d", partition));
+    $display("spike enable %02h behind a backlog on partition %0d: %0d spike words", enable, partition,
+             last_step_spikes);
+    wait_port_idle();
+  endtask
+
+  // The enable is written long before the pulse, out of its doubt window.
+  // After a core reset the first step has every partition enabled.
+  task automatic enable_across_reset(bit core, bit noc, logic [7:0] enable);
+    wait_port_idle();
+    set_spike_enable(enable);
+    for (int i = 0; i < DOUBT_PACKETS + 4; i++)
+      send_event(random_below(PARTITIONS), random_below(NEURONS), 1, 0, 0);
+    wait_port_idle();
+    wait_core_cycles(int'(DOUBT_CYCLES) + 20);
+    pulse_run_resets(core, noc, random_below(4));
+    wait_done_high(step_limit);
+    wait_port_idle();
+    if (core) begin
+      write_constants(0, 1, linear_constants(THETA));
+      write_constant(0, 1, C_DE, 16'hFFFF);
+    end
+    enable_round(core ? 8'hFF : enable,
+                 $sformatf("first step after a reset (core pin %0d, NoC pin %0d), spike enable %02h before it",
+                           core, noc, enable), 0);
+  endtask
+
+  // ENABLE WRITTEN IN A SWEEP, OUTSIDE THE RULE
+  // Not a supported use, but its outcome is defined: the write applies from
+  // the cycle after the decoder takes it, so a partition whose bit falls
+  // delivers a prefix of its spikes and one whose bit rises a suffix. The
+  // write comes near the middle of the sweep, between the spikes of eight
+  // neurons 32 apart, so both parts are left non-empty.
+  task automatic enable_in_sweep();
+    logic [7:0] enable_from;
+    logic [7:0] enable_to;
+    int target;
+    do
+      enable_from = 8'(random_word());
+    while ($countones(enable_from) < 2 || $countones(enable_from) > 6);
+    enable_to = enable_from ^ ~(8'h01 << random_below(PARTITIONS));
+    set_spike_enable(enable_from);
+    arm_enable_round(8, 0);
+    wait_port_idle();
+    model.spike_enable_known = ~(enable_from ^ enable_to);
+    target = steps_closed + 1;
+    give_tick(14.0);
+    wait_core_cycles(250);
+    outside_rule = 1;
+    set_spike_enable(enable_to);
+    wait_port_idle();
+    outside_rule = 0;
+    wait_step(target, step_limit + 100);
+
+    for (int p = 0; p < PARTITIONS; p++) begin
+      int seen [$];
+      int part [$];
+      foreach (step_words[i])
+        if (int'(step_words[i][10:8]) == p)
+          seen.push_back(int'(step_words[i][7:0]));
+      if (enable_from[p] == enable_to[p]) begin
+        if (enable_from[p])
+          part = enable_armed[p];
+        if (seen != part)
+          fail($sformatf("spike enable %02h to %02h in a sweep: partition %0d, bit unchanged, gave neurons%s",
+                         enable_from, enable_to, p, neuron_list(seen)));
+        continue;
+      end
+      if (seen.size() == 0 || seen.size() == enable_armed[p].size())
+        fail($sformatf("spike enable %02h to %02h in a sweep: partition %0d gave %0d of its %0d spikes, the write did not apply within the step",
+                       enable_from, enable_to, p, seen.size(), enable_armed[p].size()));
+      for (int i = 0; i < seen.size(); i++)
+        part.push_back(enable_armed[p][enable_from[p] ? i : enable_armed[p].size() - seen.size() + i]);
+      if (seen != part)
+        fail($sformatf("spike enable %02h to %02h in a sweep: partition %0d gave neurons%s, not a %s of%s",
+                       enable_from, enable_to, p, neuron_list(seen), enable_from[p] ? "prefix" : "suffix",
+                       neuron_list(enable_armed[p])));
+    end
+    $display("spike enable %02h to %02h in a sweep: %0d spike words", enable_from, enable_to, last_step_spikes);
+  endtask
+
+  task automatic test_spike_enable();
+    int silent_cycles;
+    logic [7:0] enable;
+
+    power_up();
+    linear_setup(random_below(64));
+    write_constant(0, 1, C_DE, 16'hFFFF);
+    wait_port_idle();
+    step_limit = 6000;
+
+    // First step after the reset, no enable written
+    enable_round(8'hFF, "first step after the reset, no spike enable written", 0, 8);
+
+    run_steps(1);
+    if (last_step_spikes != 0)
+      fail("spike words in a step that should have none");
+    silent_cycles = last_step_cycles;
+
+    // All on, each partition alone off, each alone on, all off
+    enable_round(8'hFF, "all partitions enabled");
+    for (int p = 0; p < PARTITIONS; p++) begin
+      spike_ready_percent = p % 2 == 1 ? 40 : 100;
+      enable_round(~(8'h01 << p), "one partition disabled");
+    end
+    for (int p = 0; p < PARTITIONS; p++) begin
+      spike_ready_percent = p % 2 == 0 ? 40 : 100;
+      enable_round(8'h01 << p, "one partition enabled");
+    end
+    spike_ready_percent = 100;
+    enable_round(8'h00, "all partitions disabled");
+
+    // A new pattern in every step, some written twice or at the shortest lead
+    for (int s = 0; s < 8; s++) begin
+      spike_ready_percent = chance(50) ? 100 : random_between(30, 90);
+      if (s % 3 == 1)
+        set_spike_enable(8'(random_word()));
+      enable_round(8'(random_word()), "pattern changed between steps", 1, 4 + 2 * (s % 3),
+                   s % 2 == 1 ? 5.0 : 14.0);
+    end
+    spike_ready_percent = 100;
+
+    // Engine targets 10 and 11 dropped, target 00 leaves the enable alone
+    for (int round = 0; round < 2; round++) begin
+      enable = round == 0 ? 8'hFF : 8'(random_between(1, 254));
+      set_spike_enable(enable);
+      for (int t = 2; t < 4; t++) begin
+        source.send_engine_byte(t, ~enable);
+        source.send_engine_byte(t, 8'h00);
+        source.send_engine_byte(t, 8'hFF);
+      end
+      source.send_engine_byte(0, ~enable);
+      enable_round(enable, "engine packets of targets 10, 11 and 00 behind the spike enable", 0);
+    end
+
+    dropped_volley(silent_cycles, 0);
+    dropped_volley(silent_cycles, 1);
+    shared_volley();
+
+    enable_behind_backlog(random_below(PARTITIONS));
+    enable_in_sweep();
+    run_steps(1);
+
+    // Resets
+    enable_across_reset(1, 0, 8'h00);
+    enable_across_reset(0, 1, 8'(random_between(1, 254)));
+    enable_across_reset(1, 1, 8'(random_between(1, 254)));
+    run_steps(1);
+  endtask
+
 endmodule
diff --git a/tb/runs.json b/tb/runs.json
index 6351c8b..f12eff1 100644
--- a/tb/runs.json
+++ b/tb/runs.json
@@ -9,6 +9,6 @@
   "+test=reset_noc +seed=8",
   "+test=reset_both +seed=9",
   "+test=random +seed=10",
-  "+test=random +seed=11",
+  "+test=spike_enable +seed=11",
   "+test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
 ]
