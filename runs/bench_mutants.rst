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

Draws on seeds 2 and 3
----------------------

The default draws left the partition on its bar, so we drew again with seeds
2 and 3 on both levels, at af22373, from the worktree's root and with two
threads::

    signoff run signoff/npe_partition.toml --only bench,mutants --seed 2 --out build/mutants-partition-2 -j 2
    signoff run signoff/pawnee_npe.toml --only bench,mutants --seed 2 --out build/mutants-top-2 -j 2

and the same with ``--seed 3``. All four passed both bars. The partition's
draws took 361 s and 428 s, the top's 1,211 s and 1,006 s, on a shared
machine.

========================== ============== ============== =============================
draw                       all (bar 26)   control (14)   survivors
========================== ============== ============== =============================
partition, seed 2          29 of 30       19 of 20       16, 91
partition, seed 3          28 of 30       19 of 20       2, 5, 103
top, seed 2                26 of 30       17 of 20       13, 17, 18, 25, 91, 92, 94
top, seed 3                26 of 30       19 of 20       5, 18, 24, 28, 98
========================== ============== ============== =============================

Both top draws sat on the bar of 26. Six survivors change what a port shows,
and four new tests in two existing runs answer them. The run list is
unchanged.

- Partition survivor 2 (seed 3) clears bit 6 of the magnitude in Booth row 7
  of multiplier 7, which forms the gE decay product and IE. Row 7 reads bits
  15 to 13 of the B operand. In the eight edge steps IE sat at a clamp, was
  zero, or took gE' under 0x0800 (a zero digit in row 7), and the decay
  product came from dE = 0xFFFF or, in step 7, from one random dE. Edge
  steps 8 and 9 now take IE, then II, anywhere between their clamps, with
  the conductance over its whole range, a driving term of either sign under
  0x0C00 and a random decay factor. The other conductance is searched.
- Partition survivor 16 (seed 2) holds bit 8 of one carry-save row of
  multiplier 2 at one. Multiplier 2 forms n' and n'^2, and the extra 256 in
  the product moves the kept half only when the dropped half is 0xFF00 or
  more. Edge step 10 is step 4 with all three gates and their steady states
  near full scale, each gate chosen so that its decay product drops a low
  half within 256 codes of a carry, from above or from below. A one-code
  change in n' then moves n'^4, and V', by a few codes.
- Top survivor 24 (seed 3) inverts bit 4 at the input of the staging
  register of lane 0 in partition 1. While the register holds, that bit
  toggles in every cycle, so the lane reaches its commit intact only after
  an odd number of cycles. Lanes that come back to back at the port reach
  the partition two cycles apart, and the bench sent every row that way.
  Edge steps 8 to 10 now send their state rows with up to three idle NoC
  cycles ahead of each lane after the first, and the placed neurons show
  any error in V, gE or gI.
- Top survivors 13 and 17 (seed 2) and 18 (seed 3) lose the finish of one
  partition in step control: ``finished[6]`` inverted in
  ``finished | step_done``, and the spine's ``step_done`` of partition 3
  inverted at its output and of partition 2 at its input. done then rises
  once the other seven have finished. That changes done only when one
  partition finishes after the others with no spike word in flight, which
  the twelve runs never arranged. The backlog run now ends with a round for
  each partition in which it takes the step command behind 24 weightless
  events on its own bus and only its neuron 255 fires. done must wait for
  that spike, which leaves after the other seven partitions are done.

Each test was seen to fail on a copy of the RTL with the mutant put in by
hand, outside the repository, in the instance the draw named. The copy holds
all of them, each switched on by a plusarg, and with none switched on all
twelve runs passed on it. The real RTL passed all twelve runs with the new
bench.

===================== ========== =========================================
survivor              run        first failure, spike words of the step
===================== ========== =========================================
partition 2, seed 3   corners    step 20 (edge step 8)
partition 16, seed 2  corners    step 22 (edge step 10)
top 24, seed 3        corners    step 20 (edge step 8)
top 13, seed 2        backlog    step 24 (partition 6 finishing last)
top 17, seed 2        backlog    step 21 (partition 3 finishing last)
top 18, seed 3        backlog    step 20 (partition 2 finishing last)
===================== ========== =========================================

The two new checks of the bench itself were seen to fail once on a copy of
the bench: the count of edge rows with all steady states near full scale
(with no such row allowed) and the single spike word of each last-partition
round (with neuron 255 armed one code short).

The other survivors change nothing at a port that the bench can hold to a
rule. For each we read the mutant in ``mutants.csv`` and its run's command,
and all but one were run on the hand-made copy, in all twelve runs. The
copy also folds every port at every edge into a hash (``ev_valid``,
``ev_ready``, ``spk_valid``, ``spk_ready`` and ``spk_data`` at each NoC
edge, ``tick`` and ``done`` at each core edge), so a run with a mutant can
be compared cycle by cycle with the same run without one. No proof was run
for any of them.

- A lost reset of the slot bank's pipeline valid bits: partition seed 2
  survivor 91 (``capture_valid``), partition seed 3 survivor 103 and top
  seed 3 survivors 28 and 98 (``write_valid``), and top seed 2 survivor 91
  (``read_valid``). Every partition reset also restarts the clear, which
  writes zero into all 256 rows of the sixteen slot macros and keeps the
  command queue from taking anything. During the clear the macro strobes do
  not depend on the valid bits, and ``rmw_busy`` only gates a step command,
  which cannot be waiting. The bits run out of the pipeline within three
  cycles, long before the clear ends. On a copy with all three reset values
  inverted in all eight partitions, with a shadow of the bits reset as in
  the RTL, the two differed in 27 to 650 cycles a run, always in reset or
  clear, with no event taken and no command waiting in those cycles. All
  twelve runs passed and every port hash equalled the unmutated copy's.
- Partition seed 3 survivor 5 holds bit 103 of the state memory's write data
  at zero for configuration writes. Bits 127 to 96 of the state word are
  reserved. The datapath reads bits 95 to 0 of the state memory and writes
  the reserved bits back as zero, and the memory's read data goes nowhere
  else, so the bit is never read. We read this in the RTL and did not put
  the mutant in the copy.
- Top survivors 18 (seed 2) and 5 (seed 3) hold one slot macro's clock gate
  open, through its test pin or its enable. The macro is then clocked in
  idle cycles with ``ce_in`` low, which neither reads nor writes, and the
  slot bank uses read data only in the cycle after its read. With the test
  pin of all 128 slot gates high, all twelve runs passed and every port
  hash equalled the unmutated copy's.
- Top seed 2 survivors 25 and 92 hold ``ev_slot == slot`` at one in a
  partition's slot read strobes, so a slot macro that is not current is also
  read at every event taken. The extra read data is never selected, and the
  read never meets a write of the same macro, since events are taken in the
  even phase and written in the odd one. The partition's seed 2 draw set
  the same change aside by the memory rule (its mutant 12). With all sixteen
  compares held in all eight partitions and the single-port assertions on,
  all twelve runs passed and every port hash equalled the unmutated copy's.
- Top seed 2 survivor 94 holds ``!out_valid`` at zero in the first command
  stage of partition 5's bus. A word that reaches the stage while it is
  empty and the second stage is full then goes into the skid register, and
  the stage takes no further word until the second stage has room, so the
  bus holds three words instead of four. No word is lost or reordered and
  the partition still takes one command every two cycles. The port shows
  it only in time. In the copy the case arose up to 1,549 times a run, all
  twelve runs passed, and the port hashes equalled the unmutated copy's in
  nine runs. They differed in the three
  runs with core resets. In reset_core ``ev_ready`` fell two packets earlier
  at 25,176.5 ns, while the partitions cleared after the core reset of
  25,125 ns and the event FIFO filled. The later packets and reset pulses
  then fell at other points of their steps, and the run took 596 spike
  words against 585. No interface rule fixes how many packets the port
  takes before it stalls or when ``ev_ready`` rises, and the port rate
  checks of the workload run passed with the mutant, so the bench does not
  test it.

The same draws on the new bench (acaac92), with each ``--out`` folder of its
own::

    signoff run signoff/npe_partition.toml --only bench,mutants --seed 2 --out build/mutants-partition-2-after -j 2

The draws were the same mutant for mutant as before.

========================== ============ ============ ============ ============
draw                       all, before  all, after   control,     control,
                                                     before       after
========================== ============ ============ ============ ============
partition, seed 2          29 of 30     30 of 30     19 of 20     19 of 20
partition, seed 3          28 of 30     29 of 30     19 of 20     19 of 20
top, seed 2                26 of 30     28 of 30     17 of 20     17 of 20
top, seed 3                26 of 30     28 of 30     19 of 20     19 of 20
========================== ============ ============ ============ ============

The six survivors answered above are caught where the copy failed, as
``mutants.csv`` lists them::

    partition, seed 2:  16,all,caught,"test=corners,seed=3",rtl/npe_multiplier.sv:93: ...
    partition, seed 3:   2,all,caught,"test=corners,seed=3",rtl/npe_multiplier.sv:53: ...
    top, seed 2:        13,all,caught,"test=backlog,seed=4",rtl/npe_step_ctrl.sv:28: ...
    top, seed 2:        17,all,caught,"test=backlog,seed=4",rtl/npe_spine.sv:97: ...
    top, seed 3:        18,all,caught,"test=backlog,seed=4",rtl/npe_spine.sv:99: ...
    top, seed 3:        24,all,caught,"test=corners,seed=3",rtl/npe_cmd_queue.sv:174: ...

The survivors left are the ones given a reason above. The reruns took
326 s and 374 s on the partition and 1,086 s and 883 s on the top. The
default-seed draws were not run again on the new bench. The new steps come
after the old ones in their runs, and the old steps draw the same random
values as before.

The corners run grew from 46 us to 58 us of simulated time, and the backlog
run from 20 us to 25 us. With ``make bench`` on this machine,
under a load of about ten, the wall times of the twelve runs add up to
16.6 s, within the 40 s that sign-off allows. ``make test`` passed on
ea2e4ff, with the twelve bench runs, the unit benches and the 15 model
tests.
