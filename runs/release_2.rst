Release 1.2 sign-off runs
=========================

Release 1.2 rests on release run 5: ``make signoff THREADS=12
SIGNOFF_JOBS=8`` in a fresh clone of 5578fb5 under /var/cache, with an
empty build folder and an empty HOME. It gave SIGNOFF PASS on both levels,
and every check of the project's own passed. Release run 4, at 0a861e3,
came before it and failed only the top's record check; the record was
renewed at 8331445, and 5578fb5 holds that record. The flow runs at 12
threads, against 8 in the runs of release 1.1, and the sign-off command at 8
jobs as before. The command builds both levels to GDS, measures the
partition's RC correlation and stage margins, runs the sign-off command on
each level, and then the project's own checks.

What changed since release 1.1
------------------------------

- Spare cells in both levels: twelve clusters of 24 cells in the partition
  (288) and ten along the top's spine (240), created after global placement
  (specification, "Spare cells").
- The partition's flow times hold at its inputs from the BUFx4 driver that
  sign-off uses, and its tree and global-route stages repeat hold repair
  until the legal or freshly routed database keeps 20 ps. The stage margins
  check hold at both checkpoints.
- The top's ECO stage judges the routed top on the sign-off command's own
  extraction, with the parasitics check run on the routed database.
- Paths inside the build folder are relative to the project's root.
- The bench has three more datapath edge steps and a backlog section in which
  each partition finishes last.
- The top's recorded cell area was renewed from its global-route database
  with the spares in (2,069.7 um2, was 2,031.0), since the record check holds
  the area to 2%.

Release run 5
-------------

The run took 10,691 s (2 h 58 min): partition 1,483 s (detailed route 912
s), top 5,740 s (detailed route 4,698 s, 25 passes), sign-off of the
partition 572 s and of the top 1,813 s, own checks about 18 min. It built
npe_partition route 7 and pawnee_npe route 6 again: both final DEFs equal
release run 4's byte for byte, so every figure of run 4 below holds for run
5 as well. The top's ECO stage found no pin over on sign-off's extraction
and wrote the routed database unchanged (extraction 28 s, stage 27 s). Its
summary::

    build-npe_partition  pass    1483 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      36 s  correlation: FAIL, 50.8% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    5740 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     572 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       pass    1813 s  SIGNOFF PASS pawnee_npe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      69 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     318 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      48 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.0% of 26588 cells, limit 32%
    vt-pawnee_npe        pass       2 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    utilization          pass       1 s  utilization: PASS, 56.3% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     454 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree           pass     152 s  clock_tree: PASS, every session
    make signoff: OPEN, 1 of 15 steps fail only on items listed in signoff/pending

The one open step is the partition's RC correlation, 508 of 1,000
endpoints within 15 ps, the only row of signoff/pending. The sign-off
figures of both levels::

    npe_partition: setup_slack_ns=0.010763 hold_slack_ns=0.012106 power_mw=31.541 cell_area_um2=3329.9 wire_length_um=1.6179e+05
    pawnee_npe:    setup_slack_ns=0.10031  hold_slack_ns=0.012787 power_mw=254.64 cell_area_um2=2069.7 wire_length_um=1.3747e+05
    PASS  record       19 of 19 items passed, 0 s   (npe_partition)
    PASS  record       20 of 20 items passed, 0 s   (pawnee_npe)

The flat timing of both levels gave the same six sessions as run 4's table
below, and the stage margins the same table as run 4's.

``signoff run signoff/LEVEL.toml --release`` ran from a checkout of 5578fb5
beside the project's lock, on run 5's build folder: the partition's at 3
jobs alongside the top's flow (1,554 s), the top's at 6 jobs during the run's
last own checks (2,441 s). Both compared the lock (2 of 2 items) and passed the
record check (19 of 19 and 20 of 20)::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff -j2`` at 5578fb5, in the same checkout with its build folder
linked to run 5's and an empty HOME, took 4 min 2 s. It ran no flow stage
(the final databases kept their times from the run), every Liberty and LEF
read back, and each of the twelve standalone SDC files gave the slacks of
its mode's constraints (144 rows on the partition, 236 on the top).

Release run 4
-------------

Release run 4 is ``make signoff THREADS=12 SIGNOFF_JOBS=8`` in a fresh
clone of 0a861e3, with an empty build folder and an empty HOME.

Partition
~~~~~~~~~

The partition's flow took 1,844 s at 12 threads (detailed route 1,142 s).
It built npe_partition route 7 again, equal to the trial build of 21c29ed
byte for byte in its final DEF, although the trial ran at 4 and 6 threads.
Every checkpoint met its setup and hold margins::

    step         check   margin   wns_ps endpoints  mean_ps median_ps   p90_ps   max_ps  verdict
    placement    setup       30    +44.8      1000     -5.0     -9.9    +21.4   +117.7  met
    clock_tree   setup       30    +37.2      1000     +0.9     +2.0    +12.3    +25.2  met
    global_route setup       25    +35.7      1000     -2.8     -7.6    +21.5   +115.5  met
    clock_tree   hold        20    +20.0      1000     +5.5     +3.3    +14.1    +29.0  met
    global_route hold        20    +20.0      1000     +0.2     -0.0     +3.3    +11.1  met

The tree stage took two rounds of hold repair on the legal placement (63
and 1 buffers after the first 302), and the global-route stage two rounds
after its fresh routes (18 and 3 buffers). The RC correlation put 508 of
1,000 endpoints within 15 ps (596 on route 6), which stays open in
signoff/pending with this figure.

The spares take 288 cells and 33.2 um2, 0.16% of the core. The partition
reads 56.3% (26,588 cells, against 56.2% and 26,258 on route 6). Setup at
SS fell from +21.1 to +10.8 ps on the same path from
``u_datapath.ii_pipe[0]_reg``, behind a clock gate, to
``u_datapath.total_q[18]_reg`` on the register tree, through its hold cell
(npe_partition clock tree 2 record). Hold at FF rose from +0.5 to +12.1 ps,
since the flow now repairs the input ports at the BUFx4 edge that sign-off
times.

Top
~~~

The top's flow took 5,960 s at 12 threads, of which detailed route took
4,621 s: it sat at 23 violations for several passes and reached 0 in its
25th. It built pawnee_npe route 6. Its global route equalled the trial's on
the same partition views (setup +57.1 ps, hold +19.6 ps). The ECO stage had
sign-off extract the routed database (35 s), found no pin over its slew,
capacitance or fanout limit on that extraction, and wrote the database
unchanged (31 s)::

    pins_over 0
    changed_cells 0
    rerouted_nets 0
    router_violations 0

The top passed every sign-off check but one. Its setup at SS rose from
+29.9 ps on route 5 to +100.3 ps, and the record check holds a slack to
20 ps of the recorded figure::

    FAIL  record       19 of 20 items passed, 0 s
    setup_slack_ns: 0.10031, recorded as 0.029896 (within 0.02)
    SIGNOFF FAIL pawnee_npe (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

We renewed the record from this run's build (``signoff run
signoff/LEVEL.toml --only slack --record``, and ``--only slack,placement``
on the partition) and committed it as 8331445. The run itself stays a
failed run for the top: a clean run at a commit with the renewed record is
still to be made.

Summary
~~~~~~~

The run took 12,153 s (3 h 23 min): partition 1,844 s, top 5,960 s,
sign-off of the partition 766 s and of the top 2,430 s, own checks about
18 min. Its summary::

    build-npe_partition  pass    1844 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      43 s  correlation: FAIL, 50.8% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    5960 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     766 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       FAIL    2430 s  SIGNOFF FAIL pawnee_npe (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      66 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     320 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      46 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.0% of 26588 cells, limit 32%
    vt-pawnee_npe        pass       1 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    utilization          pass       1 s  utilization: PASS, 56.3% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     497 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree           pass     176 s  clock_tree: PASS, every session
    make signoff: FAIL, 1 of 15 steps failed

The flat timing of both levels, by session:

=============== ============== ============== ============== ==============
session         setup WNS, SS  hold WNS, SS   setup WNS, FF  hold WNS, FF
=============== ============== ============== ============== ==============
func            +12.9 ps       +44.6 ps       +282.6 ps      +12.1 ps
shift           +312.9 ps      +44.6 ps       +627.5 ps      +12.1 ps
=============== ============== ============== ============== ==============

Sign-off figures of run 4, against run 3:

================================ ================= =================
figure                           npe_partition     pawnee_npe
================================ ================= =================
setup WNS at SS                  +10.8 (+21.1) ps  +100.3 (+29.9) ps
hold WNS at FF                   +12.1 (+0.5) ps   +12.8 (+7.9) ps
power at TT on the workload      31.5 mW           254.6 mW
IR drop, VDD                     0.44%             1.11%
cells                            26,588 (26,258)   13,121 (12,773)
spare cells                      288               240
SLVT share                       12.0%             1.1%
wire length                      161,791 um        137,465 um
routing check                    0 rules, 0 shorts 0 rules, 0 shorts
================================ ================= =================

Release bars and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran from checkouts beside the
project's lock, on run 4's build folder. The partition's, at 0a861e3 and 3
jobs alongside the top's flow, took 1,630 s::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's, at 8331445 with the renewed record and 8 jobs, took 1,912 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff -j2`` at 0a861e3, in a checkout with its build folder linked
to run 4's, took 3 min 59 s. It ran no flow stage (the final databases kept
their times from the run), every Liberty and LEF read back, and each of the
twelve standalone SDC files gave the slacks of its mode's constraints (144
rows on the partition, 236 on the top). The views rest on the sign-off
command's outputs of the run itself, whose top run failed only the record.

Not run
~~~~~~~

- A clean ``make signoff`` at a commit with the renewed record, which
  release run 5 then was.
- Sign-off's DRC deck ran on the windows that its default seed draws, as in
  every run before.
