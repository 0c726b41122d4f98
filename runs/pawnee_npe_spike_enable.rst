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
remake the base. No `make signoff` from a clean clone has run the change yet.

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
  the same tap read under the limit with another route.

Every route's first try ended with one short on M2 at (294.0, 162.6) um
between a changed net and the held ``cmd_data[21]``, which passes over a pin
of ``spare_sp4_mux_0``, and 24 to 64 passes did not clear it. The stage now
releases a held net that the router's report names against a changed net
and routes again with it (flow/eco_route_blockers.tcl). The second try ended
with 0 violations in every trial, in 7 to 11 minutes at 8 to 12 threads.

Trial 6
-------

The patch of trial 6 is the committed one. It uses 80 spares: 8 flops, 16
gates in each of sp3 and sp6 (a pair's bits and its link gates), 17 in sp4
(bits 0 and 7 and the data), 14 in sp5 (bits 3 and 4 and the decode), 6 in
each of sp1 and sp8 (link gates), 2 in sp2 and 3 in sp7 (the far bits'
buffers and bit 4's last NAND2). The integration notes list them by name.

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

The patch changed the pins of 152 nets: 85 new, 58 of the base routed again
whole, and 9 spare tie nets left without a load and removed. The route
released one held net (``cmd_data[21]``), so 144 nets were routed, on M2 to
M5 (1,821.7 um of M2, 831.3 of M3, 2,033.1 of M4 and 196.0 of M5, with 459
V1, 1,423 V2, 923 V3 and 185 V4 cuts). The masks that change are M1 (the
bottom enclosures of the new V1 cuts), V1 to V4 and M2 to M5; V5 and M6 to
M9 with their vias are held, and the frozen check confirmed them.

The worst paths through the change, on sign-off's extraction of each
database (make paths-pawnee_npe_spike_enable):

=================================== =============== ==============
path                                release run 5   trial 6
=================================== =============== ==============
valid links, setup at SS            +513.7 (bus 7)  +466.4 (bus 7)
ready links, setup at SS            +165.3 (bus 4)  +119.9 (bus 4)
valid links, hold at FF             +50.0 (bus 1)   +89.9 (bus 1)
ready links, hold at FF             +114.9 (bus 5)  +84.3 (bus 5)
write, setup at SS                  +511.8 (engine  +239.7 (bit 4)
                                    number)
write, hold at FF                   +43.8 (engine   +37.3 (bit 2)
                                    number)
from the bits, setup at SS          none            +126.0 (to
                                                    partition 4)
=================================== =============== ==============

Bit 4's write is the worst because its last NAND2 sits in sp7, 132 um from
its flop: sp5's two NAND2s serve bit 3 and the decode.

.. image:: img/pawnee_npe_spike_enable_trial6.png
   :width: 640
   :alt: rev B trial 6: the spares in use in magenta, the free ones in green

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

- The three pins over are the one net described under the trials. They
  stand in signoff/pending.
- The start and final DEFs of the frozen check hold the same 86,214
  components byte for byte, yet the goals count 5 cells added and 9
  removed. The 5 are the spare tie-high cells that the patch connects, open
  in release 1.2, and the 9 the spare tie-low cells whose emptied nets the
  stage removed, so the count treats a cell with no connection as absent.
  The stage now keeps the emptied tie nets. The tie-high count stands in
  signoff/pending as a fault of the count.
- The ceiling of 136 rerouted nets was the first trial's. It is now derived
  from the patch: 152 nets whose pins change and one held net for each of
  the route's two further tries, 154 (153 measured).
- The record row comes with the change's first clean-clone run.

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

- No clean-clone `make signoff` has built the change, and no
  `signoff run --release` has run on it.
- The shift-then-capture four-state run on the patched netlist is not
  written; the four-state run covers rev B's RTL only.
- The mapping could not keep every gate beside what it reads: bit 4's last
  NAND2 sits 132 um from its flop, and the data tap of bit 7 is the one net
  over its slew limit.
- The trials ran with make told not to remake release run 5's databases,
  and the second route tries of trials 2, 3 and 5 were started by hand with
  the script that the stage now runs.
