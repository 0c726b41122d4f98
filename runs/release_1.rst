Release sign-off runs
=====================

Each run is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone
under /var/cache, with an empty HOME. The command builds both levels to GDS,
measures the partition's RC correlation and stage margins, runs the sign-off
command on each level, and then the project's own checks.

Run 1: clean build at 0b89c16
-----------------------------

Run 1 started from an empty build folder and took 3 h 11 min of wall time
(partition 35 min, top 91 min, sign-off of the partition 10 min and of the
top 38 min, own checks 18 min). It built npe_partition route 6 and
pawnee_npe route 4. Its summary::

    build-npe_partition  pass    2117 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      38 s  correlation: FAIL, 59.6% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    5440 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     583 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       FAIL    2259 s  SIGNOFF FAIL pawnee_npe (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      61 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     331 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      28 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.2% of 26258 cells, limit 32%
    vt-pawnee_npe        pass       1 s  vt_mix pawnee_npe: PASS, SLVT 0.8% of 12748 cells, limit 32%
    utilization          pass       1 s  utilization: PASS, 56.2% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     462 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.547% of the supply, limit 3%
    clock-tree           pass     170 s  clock_tree: PASS, every session
    make signoff: FAIL, 1 of 15 steps failed

The partition signs off. The flat timing of both levels now passes in every
corner and mode, where route 3 with route 4 missed setup by 34.3 ps:

=============== ============== ============== ============== ==============
session         setup WNS, SS  hold WNS, SS   setup WNS, FF  hold WNS, FF
=============== ============== ============== ============== ==============
func            +23.2 ps       +44.3 ps       +355.0 ps      +5.7 ps
shift           +364.3 ps      +44.3 ps       +636.5 ps      +5.7 ps
=============== ============== ============== ============== ==============

The top failed sign-off on two checks:

- electrical: one partition output over its load budget at every corner
  (``gen_partition[7].u_partition/spk_neuron[5]``, 15.95 fF at SS and
  16.07 fF at FF, against 15 fF). The top's repair had left that net at
  14.4 fF on its estimate, and the ECO stage found the pin over on the
  extraction but inserted nothing, because its repair plans on the estimate,
  which was under the limit. The tree stage of the top now repairs
  capacitance with 20% in hand (bc83fe3).
- record: the top's cell area came to 2,026.9 um2 against 1,874.4 um2
  recorded, after 489 buffers at the tree stage brought the partition inputs
  under their 80 ps edge budget. The figures of the size, placement and
  routing checks were recorded from this run's top, one
  ``signoff run signoff/pawnee_npe.toml --only CHECK --record`` each
  (9c01676).

Partition figures (npe_partition route 6, sign-off): setup +21.1 ps at SS,
hold +0.5 ps at FF on ``rst_n`` into ``rst_reg`` (an input path, timed from
the mean clock arrival with no outside delay), 31.5 mW, IR 0.44% on VDD,
26,258 cells, mutants 26 of 30. The flat timing, which launches that input
from the spine's register, reads +5.7 ps of hold at FF.

Top figures (pawnee_npe route 4, sign-off): setup +33.3 ps at SS, hold
+2.0 ps at FF, 254.6 mW, IR 1.11% on VDD, 12,748 cells, mutants 28 of 30.

Run 2: the top from its tree stage, at bc83fe3
----------------------------------------------

Release run 2 is ``make signoff`` in a fresh clone of bc83fe3 whose build
folder was a copy of run 1's, without its sign-off outputs. The only flow
change from 0b89c16 is the top's tree stage, which now repairs capacitance
with 20% in hand, so the content stamps left the partition, its views and the
top through placement as run 1 built them, and make rebuilt the top from the
tree stage. The partition database is therefore run 1's route 6, from an
empty build folder. Before the sign-off steps began, the clone was brought to
8a80175, which changes only runs/signoff.csv (the top's recorded figures of
run 1), signoff/pending and documents, so the sign-off command and the
project's checks ran at 8a80175. The run took 2 h 27 min (top 89 min, sign-off of the partition 9 min and
of the top 31 min, own checks 17 min).

Its summary::

    build-npe_partition  pass       2 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      36 s  correlation: FAIL, 59.6% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    5346 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     567 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       pass    1848 s  SIGNOFF PASS pawnee_npe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      60 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     303 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      46 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.2% of 26258 cells, limit 32%
    vt-pawnee_npe        pass       1 s  vt_mix pawnee_npe: PASS, SLVT 0.8% of 12773 cells, limit 32%
    utilization          pass       0 s  utilization: PASS, 56.2% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     464 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.547% of the supply, limit 3%
    clock-tree           pass     162 s  clock_tree: PASS, every session
    make signoff: OPEN, 1 of 15 steps fail only on items listed in signoff/pending

The partition and the top give SIGNOFF PASS, and the only step left open is
the RC correlation, which stands in signoff/pending. The flat timing of both
levels:

=============== ============== ============== ============== ==============
session         setup WNS, SS  hold WNS, SS   setup WNS, FF  hold WNS, FF
=============== ============== ============== ============== ==============
func            +23.2 ps       +43.7 ps       +359.1 ps      +5.7 ps
shift           +362.1 ps      +43.7 ps       +633.9 ps      +5.7 ps
=============== ============== ============== ============== ==============


The tree stage of the top repaired 30 capacitance violations with 31
buffers, and the final stage of route 5 reads no slew or capacitance pin over
its limit. The ECO stage found nothing to repair in either run.

============================ ============ ============ ============
figure                       route 4      route 5      limit
============================ ============ ============ ============
setup WNS at SS              +33.3 ps     +29.9 ps     0
hold WNS at FF               +2.0 ps      +7.9 ps      0
partition outputs over 15 fF 1            0            0
cells                        12,748       12,773
cell area                    2,026.9 um2  2,031.0 um2
power at TT                  254.6 mW     254.6 mW
IR drop, VDD                 1.11%        1.11%        2%
============================ ============ ============ ============

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` was run from the project's
checkout at 72efa7e, with the README and specification edits of 1382904 in
its work tree, on run 2's build folder, where the lock is compared. Its flow,
constraints, RTL and sign-off files equal 8a80175's::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars pass on both levels. The sign-off command does not judge
the flow's RC correlation, the one item in signoff/pending, so it does not
hold the release back; ``make signoff`` reports it as open.

Hand-off views
--------------

``make handoff`` at 1382904, in a fresh clone given a copy of run 2's build
folder without the release outputs, took 3 min 15 s at ``-j2``. It ran no
flow stage (the stages' time logs were unchanged), every Liberty and LEF read
back, and each of the twelve standalone SDC files gave the slacks of its
mode's constraints (144 rows on the partition, 236 on the top).

Run 3: clean build at f09ade5, release 1.1
------------------------------------------

Run 3 started from a fresh clone of f09ade5 with no build folder and took
2 h 57 min of wall time (10,652 s: partition 34 min, top 84 min, sign-off of
the partition 9 min and of the top 32 min, own checks 18 min). Apart from
documents and layout pictures, f09ade5 differs from 8a80175 in two files:
runs/signoff.csv, which records run 2's figures for the sign-off command's
record check, and the partition's sign-off load entry, which now holds the
SDC to the 15 fF output load budget where it held it to 4 fF. The flow,
constraints and RTL are the same. Its
summary::

    build-npe_partition  pass    2060 s  build npe_partition: PASS, build/npe_partition/6_final.gds
    correlation          open      38 s  correlation: FAIL, 59.6% of the endpoints within 15 ps
    margins              pass       2 s  margins: PASS, each margin met at its checkpoint and above the 90th percentile of the loss after it
    build-pawnee_npe     pass    5035 s  build pawnee_npe: PASS, build/pawnee_npe/6_final.gds
    run-npe_partition    pass     538 s  SIGNOFF PASS npe_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    run-pawnee_npe       pass    1909 s  SIGNOFF PASS pawnee_npe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-npe_partition   pass      67 s  scan_shift npe_partition: PASS, 4 chains, every bit arrived after its chain's length (build/signoff/npe_partition/layout/final.v)
    scan-pawnee_npe      pass     318 s  scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length (build/signoff/pawnee_npe/layout/final.v)
    xcheck               pass      59 s  xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles, step of 537 cycles; 6 register fills gave the same 2853-line port and memory trace
    vt-npe_partition     pass       1 s  vt_mix npe_partition: PASS, SLVT 12.2% of 26258 cells, limit 32%
    vt-pawnee_npe        pass       2 s  vt_mix pawnee_npe: PASS, SLVT 0.8% of 12773 cells, limit 32%
    utilization          pass       0 s  utilization: PASS, 56.2% of the core in 6_final.odb, target 56% (52% to 57%)
    flat-timing          pass     471 s  flat_timing: PASS, setup and hold met in 6 sessions
    ir-total             pass       0 s  ir_total: PASS, worst rail 1.547% of the supply, limit 3%
    clock-tree           pass     152 s  clock_tree: PASS, every session
    make signoff: OPEN, 1 of 15 steps fail only on items listed in signoff/pending

Both levels give SIGNOFF PASS from an empty build folder at one commit, every
own check passes, every stage margin is met at its checkpoint, and the only
open step is the RC correlation, which stands in signoff/pending.

The run rebuilt the same two databases as runs 1 and 2. The partition's
final DEF, netlist and SPEF equal route 6's line for line apart from the
SPEF's date line, and the top's final DEF and netlist equal route 5's. The
stage reports of the top's tree and global-route stages are the same files.
Every figure of both sign-off reports equals run 2's but the bench's
simulation time, and the flat timing reads as in run 2:

=============== ============== ============== ============== ==============
session         setup WNS, SS  hold WNS, SS   setup WNS, FF  hold WNS, FF
=============== ============== ============== ============== ==============
func            +23.2 ps       +43.7 ps       +359.1 ps      +5.7 ps
shift           +362.1 ps      +43.7 ps       +633.9 ps      +5.7 ps
=============== ============== ============== ============== ==============

At TT the flat timing reads +264.5 ps of setup and +26.1 ps of hold in func.
So the databases of release 1.0 are those of a clean build, and npe_partition
route 6 and pawnee_npe route 5 keep their names. Sign-off figures of run 3:

================================ ================= =================
figure                           npe_partition     pawnee_npe
================================ ================= =================
setup WNS at SS                  +21.1 ps          +29.9 ps
hold WNS at FF                   +0.5 ps           +7.9 ps
power at TT on the workload      31.5 mW           254.6 mW
IR drop, VDD                     0.44%             1.11%
cells                            26,258            12,773
SLVT share                       12.2%             0.8%
outline                          21,425.6 um2      212,021.6 um2
wire length                      161,509 um        137,240 um
================================ ================= =================

Run 2's flow stages read the Liberty files of run 1's build folder: the
build's tech.tcl names its libraries by absolute path, and run 2's build
folder was a copy of run 1's. The content was the same, and run 3 needed no
such copy.

Release bars and hand-off views of run 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --release`` was run from the project's
checkout at 578c700 on run 3's build folder, where the lock is compared.
From f09ade5 that checkout adds only documents, the measuring targets
``make correlate-short-LEVEL``, a count of the router's own DRC markers
that was later removed, and the text of
the row in signoff/pending. The partition's run took 812 s at 6 jobs and the
top's 1,928 s at 8, side by side::

    SIGNOFF PASS npe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pawnee_npe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff -j2`` at 578c700, in the project's checkout with its build
folder linked to run 3's, took 4 min 11 s. It ran no flow stage (the
databases and the partition's views kept their times from the run), every
Liberty and LEF read back, and each of the twelve standalone SDC files gave
the slacks of its mode's constraints (144 rows on the partition, 236 on the
top).
