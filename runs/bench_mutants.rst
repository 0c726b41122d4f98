Bench coverage and mutants
==========================

The first mutant run of the top level passed the bars but left five
survivors::

    signoff run signoff/pawnee_npe.toml --only mutants,coverage
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  mutants      2 of 2 items passed, 392 s
    survivor 15 (all): rtl/npe_sram_256x32.sv:16: ...u_sram.read stuck at 1 in 'read | write'
    survivor 20 (all): rtl/npe_decoder.sv:117: bit 5 of '~cmd_ready' stuck at 1 in 'cmd_valid & ~cmd_ready'
    survivor 26 (all): rtl/npe_decoder.sv:185: u_reset_ctrl.core_reset stuck at 0 as the condition of 'engine_pending <= '0;'
    survivor 31 (all): rtl/npe_decoder.sv:106: '!fifo_open' stuck at 0, in the logic of u_decoder.mark_now
    survivor 93 (control): rtl/npe_cmd_queue.sv:148: ...hold_valid[2] stuck at 0

Three of them showed gaps in the bench, which were closed with new tests in
existing runs (the run list is unchanged):

- Survivor 20 holds the decoder's command register one cycle longer after
  partition 5 takes a command. Saturating partition 5 does not show it, since
  the partition's own limit of one event every two cycles still binds. The
  workload run now also sends each partition a stream with every other packet
  to it, which the port must take at one packet per NoC cycle. The mutant
  reads 1.476 core cycles a packet against 1.250.
- Survivor 26 keeps a pending engine number across a core reset. The reset
  runs now send an engine packet with no tick after it, pulse the reset, and
  check that the spike words carry engine 0 after a core reset and the new
  number after a NoC reset alone.
- Survivor 93 loses the third entry of a partition's configuration holding
  buffer, which legal traffic never fills. The backlog run has a marked
  section outside the interface rule that sends nine configuration packets a
  partition during a sweep and checks, through the spikes, that the step in
  progress kept the old values and the next step used all of them. The
  bench's port assertion is lifted only inside that section.

Each new test was seen to fail on a copy of the RTL with the mutant put in by
hand and to pass on the real RTL. The rerun on the same draw
(``--only bench,mutants``) caught 28 of 30 mutants and 20 of 20 control
mutants, with the bench at 12 runs in 22.9 s.

Two survivors remain, and no test at the ports can see them:

- Survivor 15 reads an idle slot macro in cycles whose read data nothing
  uses. Writes and used reads are unchanged, so it costs only power. Forcing
  it on all 128 slot macros still passes all twelve runs.
- Survivor 31 delays the step command by one cycle for a tick taken in the
  three or four cycles between a NoC reset closing the event FIFO and the
  flush. In an instrumented build five ticks landed in that window, and
  tick-to-done was the same with and without the mutant (546, 544, 544, 542
  and 542 cycles). No interface rule fixes the timing that closely.

Partition draw
--------------

The partition's own draw puts each mutant into partition 0 of the top-level
bench (``dut.gen_partition[0].u_partition``) and leaves the other seven as
they are. On the bench of 59e5018 it stayed under the bar::

    signoff run signoff/npe_partition.toml --only lock,design,bench,mutants
    OPEN  mutants      1 of 2 items passed, 260 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)

Three of the seven survivors move V' by one code or a few, and only for
operands that no run gave partition 0:

- Survivor 2 sets bit 4 of IE when IE clamps at -65536, so V' comes out 16
  codes high. With the table's constants (kEE = 0) IE reaches that clamp only
  above V = 0xC000, where every other term is negative as well, so V' ends at
  zero or within 16 codes of it, far from theta.
- Survivor 18 sets bit 0 of a_h on its way into multiplier 1 for the h
  product. With an even a_h this moves h' by one code when h lies far from
  h_inf, and that reaches V' only through m'^3 h', by one code at most when
  m' is near full scale and P is large. No run had such a neuron within a
  code of theta.
- Survivor 23 inverts bit 10 of Booth row 2 in multiplier 6 whenever bit 5 of
  its B operand is zero. Multiplier 6 forms u, so at the table's k (0x4000)
  the product gains 2^14 and u one code for a quarter of the voltages. With
  the table's conductances that moves V' by a code at most, and the linear
  constants have k = 0.

The corners run now ends with eight datapath edge steps. Each step writes its
constants and state rows to all eight partitions, and we place every neuron
with the model so that V' is exactly theta (a spike) or theta - 1 (none). One
state field is searched for that, with the others random, so a one-code error
in V' changes the spike of the neurons on its side of theta. The table rows
are random, with m_inf near full scale.

===== ============================================== ==============
step  operating point                                 field searched
===== ============================================== ==============
0, 1  IE and IL at opposite clamps                    gI
2, 3  II and IL at opposite clamps                    gE
4, 5  P and Q at opposite clamps, m near full scale,  gI
      h and n mostly far from h_inf and n_inf
6     k = 0x4000, IL = -u                             V
7     random k, dE and dI                             V
===== ============================================== ==============

On hand-made copies of the RTL with the change in partition 0 alone, the
corners run failed in step 0 on survivor 2, step 4 on survivor 18 and step 6
on survivor 23, and the other eleven runs passed. In every step at least 250
of the 256 neurons were placed, and the step fails below 90%. A copy of the
bench with the searched term of step 0 switched off failed that check.

Four survivors change nothing that a port can see:

- Survivors 30 and 32 invert the output of the fifth register of the gI'
  pipe (bit 15) and of the h' pipe (bit 12). Such a register holds its value
  by loading its own output, so with the output inverted the stored bit
  toggles in every cycle that does not load it. Its only reader, the sixth
  register, loads two cycles after it, once the bit has toggled once, and
  reads it inverted, which gives the value that was loaded. Neurons issue on
  a fixed grid, so the distance is always two cycles. On hand-made copies
  with a shadow of the fifth register beside the mutated one, the sixth
  register took the shadow's value in all its loads of the twelve runs
  (14,592 in workload, 24,832 in reset_noc).
- Survivor 22 clears bit 3 of the credit sum in its compare with 32, which
  then also matches 40. The sum is the credit count plus at most two
  returns, and the count never exceeds 32 (the sweep control asserts this in
  every run), so the sum stays at 34 or below and the compare never changes.
  A hand-made copy passed all twelve runs.
- Survivor 3 leaves the slot bank's phase bit out of the reset. After a core
  reset partition 0 then takes its events in cycles of the other parity than
  the other seven in about half the resets (11 of the 28 in reset_core, 12
  and 14 of 28 in the two reset_both runs). The slot pipeline works the same in
  either phase, and the slot pipeline model takes the phase bit as not reset
  and starts from both phases (pawnee-npe specification, section "Slot
  pipeline model check"). What changes is the cycle in which partition 0
  takes an event, so a step that waits for its slot pipeline ends one cycle
  earlier or later. In an instrumented build the mutant gave the same spike
  words in every run, and changed tick-to-done of steps that ran to the end
  by 1 to 4 cycles (541 against 542 in reset_core, for example). After the
  first such change the later reset pulses of a run land at other points of
  their steps. No interface rule fixes tick-to-done to the cycle, so the
  bench does not test it.

The rerun on the new bench (e1c4c7f), with the partition's open item
removed from the pending list::

    signoff run signoff/npe_partition.toml --only lock,design,bench,mutants
    PASS  bench        15 of 15 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 223 s
    figures: bench_timestep_cycles=548 ... bench_event_cycles=1.987 bench_event_latency_cycles=3

====================== ============= ==================== ==================
draw                   bar           59e5018              e1c4c7f
====================== ============= ==================== ==================
partition, all         26 of 30      23 of 30 (76.7%)     26 of 30 (86.7%)
partition, control     14 of 20      20 of 20             20 of 20
====================== ============= ==================== ==================

The top's draw on the same commit still caught 28 of 30 (93.3%) and 20 of
20 control mutants, with survivors 15 and 31 of the section above, and
coverage passed::

    signoff run signoff/pawnee_npe.toml --only lock,design,bench,coverage,mutants
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 520 s

The three new catches are all in the corners run, as mutants.csv lists
them::

    2,all,caught,"test=corners,seed=3",rtl/npe_neuron_datapath.sv:281: ...
    18,all,caught,"test=corners,seed=3",rtl/npe_neuron_datapath.sv:255: ...
    23,all,caught,"test=corners,seed=3",rtl/npe_multiplier.sv:54: ...

The draw leaves no margin, since one more survivor would put it under the
bar again, and the four survivors above are counted against it. The corners
run grew from 17 us to 46 us of simulated time (0.47 s to 1.33 s of wall
time). The wall times of the twelve runs add up to 15.3 s with ``make bench``
on this machine, against 13.9 s before.
