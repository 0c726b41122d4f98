pawnee_npe rev B: the spike enable in metal
===========================================

Rev B adds the partition spike enable to release 1.2's top as a metal-only
change on the top's spare cells (specification, "Spike enable"). The ECO
stage (eco/eco.mk) checks the rebuilt base against release 1.2's DEF
digests, synthesizes rev B as the equivalence reference, maps the patch
(eco/spike_enable/patch.tcl) onto the free spares with flow/eco_spares.tcl,
routes only the changed nets with every other wire held, and fills and
writes the final database and GDS. The partition is not touched.

These trials ran in a scratch build on a copy of release run 5's final
databases (both DEFs equal to release 1.2's digests), with make told not to
remake the base. Release run 6 then built trial 9's patch from a clean clone
(run record "Release 1.3 sign-off runs").

Where the change went
---------------------

Release 1.2's layout put every top register and both spine stages of every
spike bus at the centre of the spine (x = 217 to 432 um). The link gates sit
at the partition end of each bus as planned, within 38 um of the partition
pins. The flops could not: the query that hangs each flop on an ungated
``clk_core`` register leaf found no leaf driver within 50 um of ``sp1`` or
``sp8``, and a flop at the far end of a leaf (trial 1, 14 um from the leaf's
nearest flop but 82 um from its driver) had 70.5 ps of clock-pin slew at SS
against the kit's 60 ps. The flops of pairs 0/7 and 3/4 therefore sit at
``sp4`` and ``sp5``, beside the decoder, and drive their link gates 200 um
away through a buffer in the cluster midway.

The head mux drives the data bits from xp33 cells. In trials 1 to 3 the
patch read those nets where its gates happened to land, up to 89 um away, and
the flow's own report gave slews up to 1,276 ps against the kit's 320. The
patch now puts a buffer beside the mux for each bit without a strong copy,
maps the hold muxes first (a cluster holds two, exactly its two bits' need),
then the link gates, then the data and the decode, so that each lands beside
what it reads.

Trials
------

All on release run 5's top, routed on M2 to M5 with M6 and above held.
Setup and hold are the final stage's own figures on its own extraction
(ps), and "over" counts the pins over their slew limit there.

===== ============================================ ====== ===== ======= ======== ======= =====
trial patch                                        spares nets  route   SS setup FF hold over
===== ============================================ ====== ===== ======= ======== ======= =====
1     first form                                   67     136   1 try   -145.1   +17.9   36
2     write buffered, set per pair, far bits       79     144   2 tries -124.0   +17.5   20
      buffered, flops by their leaf's driver
3     every data bit buffered                      84     151   2 tries -289.0   +17.4   25
4     decode in sp5, write through a BUF4, data    81     148   2 tries +51.9    +17.5   1
      beside the head mux
5     one set for all bits through one BUF4        79     143   2 tries +53.8    +14.5   5
6     one set, through a BUF4 on each side         80     144   2 tries +61.9    +14.3   3
7     bit 7's NOR2 on its xp5 term, unused inputs  80     138   1 try   +84.3    +16.5   4
      joined to the gate's signals, no tie-high
8     each pair's write inverter mapped first,     80     139   1 try   +7.5     +14.6   0
      lighter inverters first
9     bit 4's inverted keep on an INVx4            80     139   1 try   +68.8    +14.6   0
===== ============================================ ====== ===== ======= ======== ======= =====

- Trial 1 read the head mux's xp33 nets wherever its gates landed (slews up
  to 1,276 ps), and a flop at a leaf's far end had 70.5 ps of clock-pin
  slew. Trial 2 chose each flop's leaf by the distance to its driver (45.6
  ps at the worst clock pin since).
- Trials 2 and 3 lost 120 to 290 ps on the write: the decode gates went back
  and forth between sp4 and sp5 and a BUFx2 drove the write to twelve pins
  (310 ps of slew). Trial 4 keeps the decode in sp5 on the buffered copies
  of the type and target bits and drives the write through a BUF4.
- Trial 4's one pin is the set gate of pair 1/6, which landed in sp2 and
  read the core reset 150 um away (349 ps). Trial 5 made the set once with
  one BUF4 for all eight bits, which put 498 ps on the far pins; trial 6
  drives each side through its own BUF4.
- Trial 6's three pins are one net: the head mux's partial term of bit 7 for
  entries 3 and 7 (``_05142_``, an OAI22xp33), which now also reaches the
  data gate 23.6 um away in sp4, at 330.7 ps against 320 at SS. In trial 4
  the same tap read under the limit with another route. Its sign-off also
  counted the 5 spare tie-highs that the patch connected as added cells
  (below).
- Trial 7 puts bit 7's NOR2x2 (1.9 fF an input, four times an OR2's) on the
  one xp5 term, ``_05146_``, and the OR2 on the two xp33 terms, and maps bit
  7 ahead of bit 6. A gate's unused inputs are now joined to its own
  signals (an AO22 with A1 = A2 and B1 = B2 is an OR; a NOR2 or NAND2 with
  both inputs joined an inverter) instead of a tie-high, and the XOR2 with
  one input high is no longer an inverter form. The four pins over were the
  write net's far end in sp3 (332.6 ps), where pair 1/6's write inverter had
  become a joined NOR2x2 (3.9 fF) in place of trial 6's XOR2 (0.9 fF).
- Trial 8 maps each pair's write inverter ahead of its other inverters and
  orders the inverter forms by input load (INVx2, XNOR2x2, INVx4, then the
  joined gates). No pin was over, but setup fell to +7.5 ps on the write to
  bit 4: its inverted keep, now an XNOR2x2, drove the 132 um to its NAND2 in
  sp7 (22 fF, 117 ps of slew).
- Trial 9 drives bit 4's inverted keep with an INVx4 (+68.8 ps).

In trials 1 to 6 every route's first try ended with one short on M2 at
(294.0, 162.6) um between a changed net and the held ``cmd_data[21]``, which
passes over a pin of ``spare_sp4_mux_0``, and 24 to 64 passes did not clear
it. The stage now releases a held net that the router's report names against
a changed net and routes again with it (flow/eco_route_blockers.tcl). The
second try ended with 0 violations in every one of those trials, in 7 to 11
minutes at 8 to 12 threads. In trials 7 to 9 that AO22 serves bit 6's OR
with all four inputs joined, and the first try ended with 0 violations (6.5
to 8.6 minutes at 12 threads).

Trial 9
-------

The patch of trial 9 is the committed one. It uses 80 spares: 8 flops, 16
gates in each of sp3 and sp6 (a pair's bits and its link gates), 17 in sp4
(bits 0 and 7 and the data), 14 in sp5 (bits 3 and 4 and the decode), 6 in
each of sp1 and sp8 (link gates), 2 in sp2 and 3 in sp7 (the far bits'
buffers and bit 4's last NAND2). The integration notes list them by name.
No tie cell gains or loses a connection.

======= ================== ================================ ==================
bit     flop               clock leaf                       from its driver
======= ================== ================================ ==================
0       spare_sp4_flop_0   clknet_leaf_1_clk_core_regs      8.5 um
1       spare_sp3_flop_1   clknet_leaf_2_clk_core_regs      40.7 um
2       spare_sp6_flop_0   clknet_leaf_8_clk_core_regs      26.1 um
3       spare_sp5_flop_1   clknet_leaf_7_clk_core_regs      24.3 um
4       spare_sp5_flop_0   clknet_leaf_7_clk_core_regs      23.2 um
5       spare_sp6_flop_1   clknet_leaf_8_clk_core_regs      27.3 um
6       spare_sp3_flop_0   clknet_leaf_2_clk_core_regs      41.9 um
7       spare_sp4_flop_1   clknet_leaf_1_clk_core_regs      9.7 um
======= ================== ================================ ==================

The patch changed the pins of 148 nets: 80 new, 59 of the base routed again
whole (20 of them spare tie-low nets that keep a load), and 9 spare tie-low
nets left with no load, which keep their ties and have nothing to route. The
route took one try: 139 nets on M2 to M5 (1,674.5 um of M2, 812.2 of M3,
2,111.5 of M4 and 202.3 of M5, with 453 V1, 1,310 V2, 942 V3 and 216 V4
cuts), 0 violations, in 513 s at 12 threads. The masks that change are M1
(the bottom enclosures of the new V1 cuts), V1 to V4 and M2 to M5; V5 and
M6 to M9 with their vias are held, and the frozen check confirmed them.

The worst paths through the change, on sign-off's extraction of each
database (make paths-pawnee_npe_spike_enable):

=================================== =============== ===============
path                                release run 5   trial 9
=================================== =============== ===============
valid links, setup at SS            +513.7 (bus 7)  +467.3 (bus 7)
ready links, setup at SS            +165.3 (bus 4)  +119.3 (bus 4)
valid links, hold at FF             +50.0 (bus 1)   +88.6 (bus 1)
ready links, hold at FF             +114.9 (bus 5)  +89.4 (bus 5)
write, setup at SS                  +511.8 (engine  +246.1 (bit 4)
                                    number)
write, hold at FF                   +43.8 (engine   +37.5 (bit 2)
                                    number)
from the bits, setup at SS          none            +151.6 (to
                                                    partition 7)
=================================== =============== ===============

Bit 4's write is the worst because its last NAND2 sits in sp7, 132 um from
its flop: sp5's two NAND2s serve bit 3 and the decode. Trial 6 had +239.7
ps there, and +119.9, +466.4 and +37.3 ps on the ready links, the valid
links and the write hold. The worst slew of the change is bit 6's partial
term ``_05148_`` on the joined AO22, 299.8 ps against 320 at SS.

.. image:: img/pawnee_npe_spike_enable_trial9.png
   :width: 640
   :alt: rev B trial 9: the spares in use in magenta, the free ones in green

Sign-off of trial 6
-------------------

``signoff run signoff/pawnee_npe_spike_enable.toml -j 10`` on trial 6, in 31
min 39 s, ended ``SIGNOFF FAIL``: 27 checks passed and three failed.

::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst spare_sp4_nor2_1/B 0.3307 ns (at most 0.32)
    FAIL  goals        6 of 9 items passed
            fail cells_added: 5 (at most 0)
            fail cells_removed: 9 (at most 0)
            fail nets_rerouted: 153 (at most 136)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pawnee_npe_spike_enable

Its figures: setup +61.9 ps at SS and hold +14.3 ps at FF in the functional
mode, 254.7 mW, IR drop 1.11%. The frozen check found the ports, placement,
base layers, pins, pin order, outline and clock tree kept, with the eight
flops as its only exception, and M6 to M9 with V5 to V8 unchanged.

- The three pins over are the one net described under the trials; trial 7
  moved that tap.
- The start and final DEFs of the frozen check hold the same 86,214
  components byte for byte, yet the goals count 5 cells added and 9
  removed. The 5 are the spare tie-high cells that the patch connects, open
  in release 1.2, and the 9 the spare tie-low cells whose emptied nets the
  stage removed, so the count treats a cell with no connection as absent.
  The stage now keeps the emptied tie nets, and since trial 7 no spare
  input is moved onto a tie-high, so no tie cell gains or loses a
  connection.
- The ceiling of 136 rerouted nets was the first trial's. It is now derived
  from the patch: 152 nets whose pins change and one held net for each of
  the route's two further tries, 154 (153 measured). Trial 9's patch
  changes 148 nets, so the ceiling is now 150.
- The record row was missing.

Sign-off of trial 9
-------------------

``signoff run signoff/pawnee_npe_spike_enable.toml -j 12 --record`` on trial
9, in 29 min 31 s, ended::

    SIGNOFF PASS pawnee_npe_spike_enable: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

    PASS  electrical   13 of 13 items passed
    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        9 of 9 items passed
    figures: ... setup_slack_ns=0.068806 hold_slack_ns=0.014578 power_mw=254.68 wire_length_um=1.4132e+05 synth_cells=7539

The goals: cells added, removed, moved and resized 0 each, nets rerouted 147
against 150. The worst slew, 299.8 ps at SS (``spare_sp4_mux_0/A2``). The
run wrote the change's 18 rows of runs/signoff.csv, which the clean-clone
run compares with. The lock was not compared in that scratch folder.

A check of the stage was seen to fail once on a bad input: the committed
patch with one tie-low cell moved to a new net stopped with ``CHECK FAILED
eco_patch: tie cell spare_sp5_tielo_0 is no longer on its release 1.2 net``.

A run on trial 4 had passed the same checks up to its DRC, which was stopped,
but for one pin over its slew limit: the set gate of pair 1/6, which landed
in sp2 and read the core reset 150 um away (349 ps at SS).

The project's own checks on trial 6 all passed:

::

    scan_shift pawnee_npe: PASS, 6 chains, every bit arrived after its chain's length
    xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core cycles
    vt_mix pawnee_npe: PASS, SLVT 1.1% of 13121 cells, limit 32%
    flat_timing: PASS, setup and hold met in 6 sessions
      (func SS setup +12.9 ps, func FF hold +9.6 ps)
    ir_total: PASS, worst rail 1.544% of the supply, limit 3%
    clock_tree: PASS, every session

Not run or not met
------------------

- Release run 6 (run record "Release 1.3 sign-off runs") built the change
  from a clean clone equal byte for byte to trial 9, but without rev B's
  synthesis, which the stage now makes first; the change's steps passed
  when run again at that fix in the same build folder. No single clean-clone
  `make signoff` at one commit has yet passed through the change.
- The mapping could not keep every gate beside what it reads: bit 4's last
  NAND2 sits 132 um from its flop, since sp5's two NAND2s serve bit 3 and
  the decode.
- The four-state shift and capture models the partitions by their ports
  (every output known, a spike offered on every cycle), so it judges the
  top's captures and the partition pins behind the bits, not the
  partitions' own registers.
- The project's own checks ran on trial 9's databases in release run 6
  (run record "Release 1.3 sign-off runs"), not in the scratch folder.
- The trials ran with make told not to remake release run 5's databases,
  and the second route tries of trials 2, 3 and 5 were started by hand with
  the script that the stage now runs.
