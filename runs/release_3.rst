Release 1.3 sign-off runs
=========================

Release 1.3 is release 1.2's base with the partition spike enable made in
metal on its spare cells (rev B; specification, "Spike enable"). Its
sign-off runs are release runs 6 and 7, each ``make signoff THREADS=12
SIGNOFF_JOBS=8`` in a fresh clone under /var/cache, with an empty build
folder and an empty HOME. The command builds both levels of release 1.2 to GDS, measures the partition's
RC correlation and stage margins, runs the sign-off command on each level
and the project's own checks, and then builds the change on the rebuilt top,
runs its sign-off and the project's own checks on the patched top.

What changed since release 1.2
------------------------------

- The spike enable: an engine packet with target 01 loads it, a core reset
  or ``scan_en`` sets it to all ones, and a partition whose bit is 0 has its
  spikes taken and dropped at the partition end of its spine link.
- The ECO stage (eco/eco.mk): the rebuilt base checked against release 1.2's
  DEF digests, rev B's synthesis as the equivalence reference, the patch
  mapped onto 80 of the top's 240 spares, the changed nets routed on M2 to
  M5 with every other wire held, then fill, the final database and GDS.
- The change's own sign-off configuration, with a frozen table against the
  rebuilt base and goals of no cell added, removed, moved or resized.
- The project's own checks on the patched top, among them a four-state shift
  and capture (scripts/xshift.sh).
- The stage's drive reports use the full check list; the ECO stage restores
  the non-default rules of kept clock wires after its route.

Release run 6
-------------

The run took 15,974 s (4 h 26 min) until it was stopped during the
change's sign-off. The partition took 2,225 s and the top 7,428 s (detailed
route 5,860 s), longer than in release run 5 (1,483 and 5,740 s) since
``signoff run --release`` of the partition ran alongside at 3 jobs. Both
final DEFs equal release 1.2's digests (the ECO stage's base check passed on
both), and the patched top's final DEF equals trial 9's byte for byte. The
summary up to the change's sign-off::

    build-npe_partition  pass    2225 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      55 s  correlation: FAIL, 50.8% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    7428 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     708 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       pass    2248 s  SIGNOFF PASS pawnee_npe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      84 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     378 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      68 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.0% of 26588 cells, limit 32%
    vt-pawnee_npe        pass       2 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    utilization          pass       0 s  utilization: PASS, 56.3% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     540 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree           pass     183 s  clock_tree: PASS, every session
    build-pawnee_npe_spike_enable pass     696 s  build pawnee_npe_spike_enable: PASS, build/pawnee_npe_spike_enable/6_final.gds
    eco-spares-refusal   pass      14 s  eco-spares-refusal: PASS, the mapping refused the patch and named the spare and its cluster

Both levels of the base gave SIGNOFF PASS, with their record checks passed
(19 of 19 and 20 of 20) and the same figures as release run 5. The change's
own build step passed, but it had not synthesized rev B: the ECO stage's
targets did not name rev B's synthesis or its sources, which the trials had
from earlier steps. The change's sign-off then failed its design check (22
named rev B sources missing) and stopped with errors in every check that
reads the sources or the equivalence reference (bench, coverage, size,
gatesim, mutants, power, ir, rtl, equiv, macros), while parasitics,
electrical, slack, placement, corners, structure, frozen, crossings,
constrained, clocks, exceptions, sdc, grid, routing and lvs passed. The run
was stopped there.

26e5132 makes rev B's synthesis a prerequisite of the patch and fails the
build step without it. At that commit, in the same build folder, the
change's steps of ``make signoff`` ran again (``SIGNOFF_STEPS`` set to the
change's eleven steps): the build step then synthesized rev B (10 s; the
netlist equals trial 9's) and remade nothing else.

The change's steps at 26e5132 took 3,921 s (65 min), the sign-off run 2,586 s of it at 8 jobs beside
the release run::

    build-pawnee_npe_spike_enable pass       4 s  build pawnee_npe_spike_enable: PASS, build/pawnee_npe_spike_enable/6_final.gds
    eco-spares-refusal   pass      13 s  eco-spares-refusal: PASS, the mapping refused the patch and named the spare and its cluster
    run-pawnee_npe_spike_enable pass    2586 s  SIGNOFF PASS pawnee_npe_spike_enable: 30 passed; not applicable: lock, antenna, rebuilt, faults
    paths-pawnee_npe_spike_enable pass      53 s  paths: PASS, build/pawnee_npe_spike_enable/reports/paths_{base,patched}_{SS,FF}.txt
    scan-pawnee_npe_spike_enable pass     410 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe_spike_enable/layout/final.v)
    xshift-pawnee_npe_spike_enable pass      58 s  xshift: PASS, the 8 enable bits at one from the shift's first core edge, 48 captures behind them known after the capture (build/signoff/pawnee_npe_spike_enable/layout/final.v)
    xcheck-pawnee_npe_spike_enable pass      60 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-pawnee_npe_spike_enable pass       1 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    flat-timing-pawnee_npe_spike_enable pass     640 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total-pawnee_npe_spike_enable pass       0 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree-pawnee_npe_spike_enable pass      96 s  clock_tree: PASS, every session
    make signoff: PASS, all 11 steps

The flat timing of the partition with the patched top met in all six
sessions: func setup +12.9 ps at SS and hold +12.1 ps at FF, as on the
base. The change's figures, with the record check passed (20 of 20 against the
rows that trial 9 wrote)::

    pawnee_npe_spike_enable: setup_slack_ns=0.068806 hold_slack_ns=0.014578 power_mw=254.68 cell_area_um2=2069.7 wire_length_um=1.4132e+05 synth_cells=7539
    PASS  frozen       16 of 16 items passed
    PASS  goals        9 of 9 items passed   (cells added, removed, moved, resized 0; nets rerouted 147 of 150)
    PASS  record       20 of 20 items passed

``make handoff -j2`` at 26e5132, in the checkout with its build folder
linked to run 6's, took 4 min 49 s. It ran no flow stage, and wrote the
patched top's views (its netlist holds the enable's nets); every SDC file
gave the slacks of its mode's constraints (144 rows on the partition, 236 on
the top).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran from a checkout beside the
project's lock, on run 6's build folder. The partition's, at 5ae669d and 3
jobs alongside the top's flow, took 1,996 s; the top's, at 5ae669d and 4
jobs alongside the sign-off runs of ``make signoff``, took 4,207 s. Both
compared the lock (2 of 2 items) and passed the record check (19 of 19 and
20 of 20)::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The patched top's, at 26e5132 and 5 jobs alongside the change's steps of
``make signoff``, took 3,975 s, compared the lock (1 of 1 item) and passed
the record check (20 of 20)::

    SIGNOFF PASS pawnee_npe_spike_enable: 31 passed; not applicable: antenna, rebuilt, faults

Not done
--------

- No single ``make signoff`` from a clean clone has passed through all three
  configurations at one commit: the base's steps ran at 5ae669d and the
  change's at 26e5132 in the same build folder. Release 1.3 was therefore
  not declared on run 6.
- The top's own build took 7,428 s against 5,740 in release run 5, with the
  partition's release run beside it, so the wall time of a whole run with
  the change is not measured alone.

Release run 7
-------------

Release run 7 ran in a fresh clone of 82841bd. That commit adds the
floorplan, pin and scan targets to ``make signoff``: the steps
``targets-npe_partition``, ``targets-pawnee_npe`` and
``targets-pawnee_npe_spike_enable`` run scripts/check_targets.tcl on each
level's final database and fail when it is absent, and ``targets-refusal``
passes only if the script fails on a copy of the final top with
``spk_data[0]`` moved to the south edge. It also corrects the comment above
``done`` in rtl/npe_step_ctrl.sv to the four-cycle bound, on the same lines.

The run had a host with 15 cores at 2.0 GHz, on which each stage ran 2 to 3
times longer than in release runs 5 and 6. The partition took 3,894 s
(detailed route 2,646 s, against 912 s in run 5) and the top 13,925 s
(detailed route 11,591 s, against 4,698 s). The run was stopped at about
20,300 s, during the top's sign-off. Its first part gave::

    build-npe_partition  pass    3894 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      70 s  correlation: FAIL, 50.8% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass   13925 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass    1165 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both final DEFs equal release 1.2's digests (``sha256sum -c
eco/spike_enable/base.sha256``). The top's synthesized netlist is identical
to that of a scratch synthesis at 94680bd, the commit before the comment
change, and so is rev B's, so the comment changed no netlist.

Beside the first part, from a checkout of 82841bd with its build folder
linked to the run's, the patched top was built with ``make
final-pawnee_npe_spike_enable THREADS=12`` (1,641 s: base check passed,
rev B synthesized, patch 27 s, held route 1,230 s in one try with 0
violations, final 336 s). Its final stage reads setup +68.8 ps at SS and
hold +14.6 ps at FF, as trial 9 and release run 6 did.

``make signoff THREADS=12 SIGNOFF_JOBS=8`` then ran again in the run's
folder, with the same empty HOME. Its build steps found every stage's
content stamp current, the patched top's included, and ran no stage (2 to
7 s each), so this second part judged the databases of the first. It took
16,182 s::

    build-npe_partition  pass       2 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open       2 s  correlation: FAIL, 50.8% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass       6 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass    1257 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       pass    4637 s  SIGNOFF PASS pawnee_npe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass     146 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     637 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    targets-npe_partition pass      13 s  check_targets npe_partition: PASS, 6 groups met on build/npe_partition/6_final.odb
    targets-pawnee_npe   pass       5 s  check_targets pawnee_npe: PASS, 5 groups met on build/pawnee_npe/6_final.odb
    targets-refusal      pass      10 s  targets-refusal: PASS, the check refuses spk_data[0] on the south edge
    xcheck               pass     124 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       3 s  vt_mix npe_partition: PASS, SLVT 12.0% of 26588 cells, limit 32%
    vt-pawnee_npe        pass       2 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    utilization          pass       1 s  utilization: PASS, 56.3% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass    1211 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree           pass     431 s  clock_tree: PASS, every session
    build-pawnee_npe_spike_enable pass       7 s  build pawnee_npe_spike_enable: PASS, build/pawnee_npe_spike_enable/6_final.gds
    eco-spares-refusal   pass      29 s  eco-spares-refusal: PASS, the mapping refused the patch and named the spare and its cluster
    run-pawnee_npe_spike_enable pass    5198 s  SIGNOFF PASS pawnee_npe_spike_enable: 30 passed; not applicable: lock, antenna, rebuilt, faults
    paths-pawnee_npe_spike_enable pass     126 s  paths: PASS, build/pawnee_npe_spike_enable/reports/paths_{base,patched}_{SS,FF}.txt
    scan-pawnee_npe_spike_enable pass     772 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe_spike_enable/layout/final.v)
    targets-pawnee_npe_spike_enable pass       6 s  check_targets pawnee_npe: PASS, 5 groups met on build/pawnee_npe_spike_enable/6_final.odb
    xshift-pawnee_npe_spike_enable pass      96 s  xshift: PASS, the 8 enable bits at one from the shift's first core edge, 48 captures behind them known after the capture (build/signoff/pawnee_npe_spike_enable/layout/final.v)
    xcheck-pawnee_npe_spike_enable pass     123 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-pawnee_npe_spike_enable pass       2 s  vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    flat-timing-pawnee_npe_spike_enable pass    1191 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total-pawnee_npe_spike_enable pass       1 s  ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock-tree-pawnee_npe_spike_enable pass     142 s  clock_tree: PASS, every session
    make signoff: OPEN, 1 of 30 steps fail only on items listed in signoff/pending

The top's sign-off read setup +100.3 ps at SS and hold +12.8 ps at FF, 29
checks with the record met (20 of 20), as release run 5. The patched top's
read setup +68.8 ps and hold +14.6 ps in 30 checks, among them the frozen
check, the goals (no cell added, removed, moved or resized, 147 nets
rerouted against 150) and the record (20 of 20). Flat timing of the
partition with each top met in all six sessions (func setup +12.9 ps at SS,
hold +12.1 ps at FF), and the IR sum was 1.544% on VDD.

The partition's target groups are the routing layers, pin sides, macro
orientation and keep-outs, the slot macros' facing pairs, utilization
(56.3% without fill) and the four chains (811 to 812 flops). The top's are
the layers, pin sides, the eight partitions in two rows of four with
channels of 10 um at most and the north row mirrored, the 2:1 outline, and
the six chains (four through the eight partitions, 2,293 and 461 top
flops), the same on release 1.2's top and the patched top. No target was
missed, so the floorplan and pin scripts are unchanged. On the refusal copy
the script reported exactly one problem::

    FAIL pins: spk_data[0] is on the south side, expected north
    check_targets pawnee_npe: FAIL, 1 problems in 5 groups of build/checks/targets_refusal/pawnee_npe.odb

``make doc-pins-check`` on the run's databases found the committed pin and
spare tables of all three equal to those that the databases give.

Release bars
~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` ran from a checkout of
82841bd beside the project's lock, on run 7's build folder, alongside the
run's steps. The partition's took 3,075 s at 3 jobs, the top's 9,023 s at 4
jobs and the patched top's 5,881 s at 7 jobs. Each compared the lock (2 of
2 items on each level, 1 of 1 on the patched top) and passed the record
check (19 of 19, 20 of 20 and 20 of 20)::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pawnee_npe_spike_enable: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff -j2`` at 82841bd, in the run's folder with the same empty
HOME, took 577 s beside the run's last own checks. It ran no flow stage and
wrote the patched top's views. Every Liberty and LEF view read back, and
each of the twelve standalone SDC files gave the slacks of its mode's
constraints (144 rows on the partition, 236 on the top).

Notes on run 7
~~~~~~~~~~~~~~

- The run was stopped once and started again, and the patched top was
  built outside ``make signoff``, in the run's folder and at the same
  commit. The second part's build step for it found that build current.
  The wall time of one unbroken run on this host is not measured, and the
  parts add to about 10 h.
- The clone has no lock beside it, so the sign-off runs inside ``make
  signoff`` compared none (lock not applicable). The release runs compared
  it.
- The mutant check passed on release 1.2's top at 28 of 30, with survivors
  15 and 31 of the default draw, which run record "Bench coverage and
  mutants" lists. On the patched top it passed at 28 of 30 with survivors
  15 and 18, where the change's bench record lists 29 of 30 with 15 alone.
  Survivor 18 holds bit 62 of the event FIFO's head word (the packet type's
  low bit) at 0 in the OR of rtl/npe_event_fifo.sv line 88. It was not
  analysed in this run and has no test yet.
