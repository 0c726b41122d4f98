pawnee-npe integration notes
============================

The engine, ``pawnee_npe``, is a hard block of 651.132 x 325.62 um on ASAP7.
It holds eight instances of one hardened partition, ``npe_partition``
(152.604 x 140.4 um, 18 SRAM macros each), in two rows of four, with the
engine's own logic in a 34.02 um spine between the rows. It takes packets
from the NoC and returns spike words to it on ``clk_noc`` (800 MHz), and runs
the neurons on ``clk_core`` (1.0 GHz). The chip places 64 engines.

Port behaviour is given in the interface notes (pawnee-npe interface), and
formats and budgets in the specification (pawnee-npe specification). The
figures here come from release run 4, a clean ``make signoff`` at 0a861e3
from an empty build folder, which built npe_partition route 7 and
pawnee_npe route 6, both with their spare cells.

Outline and pins
----------------

We place the partitions on a 162.432 um pitch, which leaves 9.828 um
channels between them. The south row holds partitions 0 to 3 from west to
east in R0, and the north row holds partitions 4 to 7 from east to west,
mirrored about x (MX), so that every partition's pins face the spine. The
die has no standard-cell rows outside the spine.

The engine's signal pins are on three edges:

- The north edge holds the event port over partition 6, the spike port over
  partition 5, and both clocks and resets between them over the central
  channel, all on M7.
- The west edge holds ``tick`` and ``done`` on M6, at the spine beside their
  registers.
- The south edge holds the scan ports under partition 0 and ``scan_en`` under
  the central channel, on M7.

The engine routes signals on M1 to M7 and carries its supply mesh on M8 and
M9 over the whole die. M7 crosses the partitions where the port wires drop to
the spine. We expect no chip routing over the engine.

The tables below are read from the final database by ``make doc-pins``, and
the centre of every pin is listed in `Pin positions`_.

.. include:: generated/pins_pawnee_npe.rst

.. image:: generated/pawnee_npe_layout.png
   :width: 100%
   :alt: pawnee_npe route 6, cell area and track use per 2.7 um tile

The picture shows pawnee_npe route 6 of release run 4. The upper panel
gives the standard-cell area of each tile, with the partitions as grey
blocks and the spare cells in green. The lower panel gives the track use of each tile on its busiest
routing layer. The spine is densest where the event and spike buses meet
it, over the two middle columns. The M7 wires from the north pins cross
partitions 5 and 6, and the scan wires cross partition 0.

The partition
~~~~~~~~~~~~~

Inside the engine, each partition is a hard macro with all of its signal pins
on the north edge, on M5, between its state and table macros. Its supply pins
are M6 straps across the whole core, which the engine's M7 straps join.

.. include:: generated/pins_npe_partition.rst

.. image:: generated/npe_partition_layout.png
   :width: 100%
   :alt: npe_partition route 7, cell area and track use per 2.16 um tile

The picture shows npe_partition route 7 of release run 4, with the spare
cells in green. The state and
table macros stand at the west and east edges, and the sixteen slot macros
form two rows of facing pairs. Most of the logic sits between the state and
table macros, under the pins. The busiest tracks run down the channel
between slots 10 and 11 to the south row of slot macros.

Port budgets
------------

Every port delay counts from the clock as it reaches the engine's registers,
at the mean arrival of their clock pins. The chip's register at the other end
of a port must see the same clock edge, so the chip's tree must balance
against the engine's insertion delays in `Clocks`_. The outside share is the
input or output delay, the part of the period that is left to the chip.
Minimum delays are zero on every port.

Functional mode, from the engine's constraints and its sign-off configuration:

=============== ==== ===== ======== ================== ====================================
port            dir  width clock    outside share (ps) notes
=============== ==== ===== ======== ================== ====================================
ev_valid        in   1     clk_noc  560                of 1,250
ev_data         in   64    clk_noc  560                bits 45 to 32 are not read
ev_ready        out  1     clk_noc  500
spk_valid       out  1     clk_noc  600
spk_data        out  32    clk_noc  600
spk_ready       in   1     clk_noc  560
tick            in   1     clk_core 400                of 1,000
done            out  1     clk_core 450
scan_in[4:0]    in   5     clk_core 200                20% of the period
scan_out[4:0]   out  5     clk_core 200
scan_in[5]      in   1     clk_noc  250
scan_out[5]     out  1     clk_noc  250
scan_en         in   1     clk_core 200                constant in both sign-off modes,
                                                       two cycles in the flow
rst_core_n      in   1     none     0                  asynchronous, at most 1,000 ps
                                                       to its synchronizers
rst_noc_n       in   1     none     0                  asynchronous, at most 1,000 ps
                                                       to its synchronizers
clk_core        in   1                                 BUFx4 driver
clk_noc         in   1                                 BUFx4 driver
=============== ==== ===== ======== ================== ====================================

The bound on each reset pin runs to the first stages of its four
synchronizers and keeps the pin's skew between the two clock domains under
one core period. The reset pins have no hold relation to either clock.

In shift mode both clocks run at 10 ns and every port but the clocks and
resets takes 20% of it (2 ns). Every input is driven by a
BUFx4_ASAP7_75t_R, every output drives 4 fF, and the engine sets no
transition limit of its own on its ports. Timing uses 5% on-chip variation
on cells and wires, and the uncertainties of `Clocks`_.

Partition pins
~~~~~~~~~~~~~~

The partition's ports meet registered spine stages just outside it. The
budgets below hold for every instance and are carried by the partition's
views (pawnee-npe specification, "Partition pin budgets").

======================================== ==== ======== ============ =================
pins                                     dir  share    edge at SS   load
======================================== ==== ======== ============ =================
rst_n, ev_valid, ev_data[47:0],          in   300 ps   80 ps at     n/a
spk_ready                                              most
ev_ready, spk_valid, spk_neuron[7:0],    out  300 ps   n/a          15 fF at most
step_done
scan_en, scan_in[3:0]                    in   200 ps   80 ps at     n/a
                                                       most
scan_out[3:0]                            out  200 ps   n/a          15 fF at most
clk_core                                 in   clock    BUFx4 driver n/a
======================================== ==== ======== ============ =================

The views carry the edge as Liberty ``max_transition`` (80 ps) on every input
but the clock, in all three corners, and the load as ``max_capacitance``
(15 fF) on every output. The partition's flow times its inputs with that edge
and no driver, and its outputs into 15 fF. Its sign-off modes keep a BUFx4
driver at the inputs. The setup and hold figures of a view are scalars taken
at the 80 ps edge, so the view is right only while the limits hold.

Both levels of release run 4 hold these limits. npe_partition route 7 was
built and timed with them. pawnee_npe route 6 ends its flow with no pin over
its slew, capacitance or fanout limit on sign-off's extraction, and
sign-off's electrical check passes in both modes at every corner, with no
partition pin over its limit. The heaviest partition output is
``spk_neuron[4]`` of partition 6, at 12.34 fF at SS and 12.5 fF at FF, and
the slowest partition input edge is ``rst_n`` of partition 2, at 44.9 ps at
SS.

Clocks
------

=========== ========= ========= ============ ============ ===================== =====================
clock       func      shift     setup        hold         engine arrival        partition arrival
                                uncertainty  uncertainty  SS / TT / FF (ps)     SS / TT / FF (ps)
=========== ========= ========= ============ ============ ===================== =====================
clk_core    1.00 ns   10 ns     30 ps        10 ps        403.8 / 305.6 / 250.3 234.3 / 175.0 / 142.4
clk_noc     1.25 ns   10 ns     25 ps        10 ps        199.3 / 148.6 / 121.3 n/a
=========== ========= ========= ============ ============ ===================== =====================

The arrivals are the mean clock arrival at the registers from the clock pin,
as sign-off reported them for pawnee_npe route 6 and npe_partition route 7 in
release run 4. They are the same in both modes. The engine's ``clk_core``
arrival includes the partitions' own trees. Sign-off gives the skew and the
clock-pin slew for one corner each. The skew is read at SS, as the spread of
the ``clk_core`` register arrivals, and is 23.0 ps in the engine and 50.4 ps
in the partition. The worst clock-pin slew is read at TT, and is 41.7 ps in
the engine and 55.3 ps in the partition.

The two clocks are asynchronous and need no balancing against each other.
Every path between them ends on a two-stage synchronizer or on a FIFO word
held for two reader cycles, and the constraints bound such paths to one core
period with no hold check. In shift mode the scan chains never mix domains.

Resets
------

``rst_core_n`` and ``rst_noc_n`` are asynchronous and active low. Each pin is
sampled in both clock domains by a two-stage synchronizer, which sees both
assertion and release, so no flop sees the pin change between edges.

Each pin must be held low for at least 16 ``clk_noc`` cycles (20 ns) with
both clocks running. The design needs 4.5 ns, set by the time in which each
side must see the other side's cleared FIFO pointers before its ready flag
(pawnee-npe specification, "Resets"). The two pins can be asserted in any
cycle and released in either order.

Each domain counts its own sequence from the edge s at which its
synchronizer first shows a pin low, one to three of its cycles after the pin:

======== ================================ ================================
edge     clk_core                         clk_noc
======== ================================ ================================
s + 1    handshakes closed, ``done`` low  handshakes closed
         for the core pin
s + 2                                     logic and FIFO side in reset
s + 4    logic in reset for the core pin,
         FIFO side for either pin
release  out of reset 4 cycles after the  out of reset 2 cycles after the
         synchronizer shows the pin high  synchronizer shows the pin high
======== ================================ ================================

At the ports, ``ev_ready`` falls within 4 ``clk_noc`` cycles of either pin
and rises within 16 ``clk_noc`` cycles of the later release, once each side
has seen the other out of reset. ``done`` rises within 300 ``clk_core``
cycles of the release of ``rst_core_n``, when every partition has cleared its
slots.

The partition's ``rst_n`` is synchronous and active low, and is driven by the
spine, so the partitions enter and leave reset in the same cycle as the
engine's core logic. On its own a partition needs ``rst_n`` low at one rising
edge of ``clk_core``. After release it holds ``ev_ready`` low for the 256
cycles of its slot clear and then pulses ``step_done`` once.

The state and table memories are not reset. After power-up every table row,
every state row and all twelve constants of each partition must be loaded
before the first ``tick``.

Scan
----

The engine has six chains. Chains 0 to 3 each run through the same chain of
all eight partitions in turn, and chains 4 and 5 hold the engine's own flops.

===== ======== ====== ========= ========================================
chain clock    flops  inverting path
===== ======== ====== ========= ========================================
0     clk_core 6,488  no        partitions 0 to 7, 811 flops in each
1     clk_core 6,496  no        partitions 0 to 7, 812 flops in each
2     clk_core 6,496  no        partitions 0 to 7, 812 flops in each
3     clk_core 6,496  no        partitions 0 to 7, 812 flops in each
4     clk_core 2,293  yes       engine clk_core flops
5     clk_noc  461    yes       engine clk_noc flops
===== ======== ====== ========= ========================================

The counts are those of the scan-shift bench on the final netlists of
pawnee_npe route 6 and npe_partition route 7 in release run 4, in which
every bit arrived after its chain's length. Within a partition, chain 0
inverts and chains 1 to 3 do not.

Both clocks shift at 10 ns (100 MHz), so a full load of the longest chain
takes 6,496 cycles, or 65.0 us. While ``scan_en`` is high the SRAMs are
disabled and every clock gate is open.

Rev B's spike enable (pawnee-npe specification, "Spike enable") adds eight
bits on spare flops of the spine clusters, which are on no chain, so the chains above
are unchanged and scan does not test the bits. The bits are set to ones in
every core cycle with ``scan_en`` high, so the captures behind them are known,
and their faults are seen at the spike port in functional test.

The rules at the scan ports are these:

- ``scan_en`` is held low in functional operation.
- ``scan_en`` changes only while both clocks run at the 10 ns shift period or
  are stopped, and at least 2 ns ahead of the next rising edge of either
  clock. Paths from ``scan_en`` are timed over two core cycles on this rule,
  and the scan-shift bench fails on any change closer to an edge.
- ``scan_in`` and ``scan_out`` change after a falling edge of their chain's
  clock and are sampled at the rising edge.

Spare cells
-----------

Both levels carry clusters of spare cells for a functional change in metal
only (specification, "Spare cells"). The partition's twelve clusters lie over
the datapath and the accumulate channel, and the top's ten along the middle of
the spine. The layout pictures above mark each spare in green.

Every spare is named ``spare_`` with its region, cluster and cell, for
example ``spare_dp3_nand2_1``. Its inputs, and a spare flop's clock pin,
are tied low through the cluster's ``TIELOx1`` cells, eight inputs at most
to a tie, and its output is open. A change disconnects the inputs it needs
from their tie and connects the spare's output. The logic cells and ties are
``dont_touch``, and the flops are not, so that the tree builder accepts them.
The flops are on no scan chain and no clock tree, so a flop put to use needs
its clock from the nearest leaf of the register tree with no clock gate above
it. A flop behind a gate gets no edge while the gate is closed and can keep
its power-up value.

The tables below are written by scripts/spare_table.tcl from each level's
final database (``make doc-pins``), and list a spare that a change has used.
Rev B makes the spike enable from spares of the top's spine clusters, so the
top's table for rev B is written from the patched top's final database. Rev B
leaves every tie cell's connections as they were: an input that a gate does
not use stays on its tie-low or is joined to one of the gate's own signals,
and no tie-high is connected.

.. include:: generated/spares_npe_partition.rst

.. include:: generated/spares_pawnee_npe.rst

.. include:: generated/spares_pawnee_npe_spike_enable.rst

Power
-----

The engine has one supply domain, with the rails VDD and VSS. Its M9 straps
are the supply pins, fed from flip-chip bumps.

============= ======== =============================== ================
level         layer    straps                          role
============= ======== =============================== ================
npe_partition M1, M2   0.018 um rails every 0.54 um    cell rails
npe_partition M5       0.12 um pairs every 2.7 um      core and macro
                                                       straps
npe_partition M6       0.288 um pairs every 5.4 um     supply pins
pawnee_npe    M1, M2   0.018 um on every spine row     cell rails
pawnee_npe    M7       0.544 um pairs every 5.4 um     joins the
                                                       partitions' M6
pawnee_npe    M8       2.0 um pairs every 7.2 um       mesh
pawnee_npe    M9       2.0 um, each rail every 10.8 um supply pins
============= ======== =============================== ================

The SRAM macros have their rails on M4, which the partition's M5 straps cross.

The bumps are 16 um wide on a 43.2 x 25 um grid, with the two rails in a
checkerboard, so that the bumps of one rail stand 50 um apart. Each bump
lies over an M9 strap of its own rail. The sign-off configuration of the
engine feeds each bump at five points, 3 um apart along the strap.

===== ===== ================================= ================================
rail  bumps first column x (um), pitch        centres y (um)
===== ===== ================================= ================================
VDD   98    32.54, every 43.2 um, 15 columns  12.5 to 312.5 every 50 um in
                                              even columns, 37.5 to 287.5 in
                                              odd columns
VSS   97    26.14, every 43.2 um, 15 columns  37.5 to 287.5 every 50 um in
                                              even columns, 12.5 to 312.5 in
                                              odd columns
===== ===== ================================= ================================

Power is taken at TT on the sign-off workload, 64.5 us of the bench on the
final netlist, and the static drop at that power. Every figure is from
release run 4:

============= ================= ========= ================ ================ =====
level         run               power     VDD drop         VSS drop         limit
============= ================= ========= ================ ================ =====
npe_partition route 7           31.5 mW   0.44% (3.07 mV)  0.42% (2.93 mV)  1%
pawnee_npe    route 6           254.6 mW  1.11% (7.74 mV)  1.04% (7.31 mV)  2%
both levels   sum of the above            1.54%            1.46%            3%
============= ================= ========= ================ ================ =====

The engine's figure counts each partition at its own 31.5 mW, so 252.3 mW is
the partitions' and 2.3 mW the spine's. The SRAM macros draw 22.5 mW of each
partition's 31.5 mW. At the engine level the worst drops lie inside the
north partitions 4 and 7. Inside the partition they lie at (61.0, 89.9) um,
near the north end of the channel between slots 10 and 11.

Views
-----

``make handoff`` writes the views of both levels from their final databases
and their sign-off outputs.

=============== ========================== ==============================================
view            corners and modes          notes
=============== ========================== ==============================================
GDS             n/a                        the engine's with the partitions' layouts
                                           merged in
LEF abstract    n/a                        pins and obstructions
Liberty         SS, TT, FF                 functional clocks, one view a corner
Verilog netlist n/a                        with and without supply pins
SPEF            SS, TT, FF                 sign-off's extraction
SDC             func and shift, each at    port budgets written out as figures, so that
                SS, TT and FF              a file needs no project script
=============== ========================== ==============================================

The engine's Liberty views are written from its final database with the
extraction of their corner. The partition's LEF and Liberty views are those
that the engine was built and signed off with, written from the partition's
final database and its own extraction. Each written SDC is timed alone on the
database and must give the slacks of the mode's own constraints.

The corners are SS (0.63 V, 100 C), TT and FF. ASAP7 has a single set of
extraction rules, so the three SPEF files of a level carry the same RC and
the corners differ in their cell libraries only.

Estimates
---------

The fakeram Liberty has a typical view only. The flow and sign-off use it at
every corner, derated by 10% (0.90 early, 1.10 late). These figures rest on
it and are estimates:

- Every setup and hold figure of a path that starts or ends at an SRAM macro,
  at every corner, and so the partition's views and every engine figure
  taken on them.
- The SRAM share of power, 22.5 mW of each partition's 31.5 mW, which also
  includes the sign-off configuration's own figures of 2.0 mW a state or
  table macro and 0.8 mW a slot macro.
- The IR drops, which follow that power.

The engine's timing, power and drop come from the partition's views, not
from a flat database, so they are estimates too.

Open items
----------

One item stands in the project's pending list, and the flat timing has left
it:

- **RC correlation.** In npe_partition route 7, 508 of the 1,000 worst setup
  endpoints (50.8%) of the functional mode lie within 15 ps of their
  extracted slack at global route, against the 90% required. The slot macros'
  short input nets read pessimistic in the estimate. The best of four
  attempts at the estimate, which takes the nets under 5 um from their
  Steiner tree, put 769 of route 4's endpoints and 751 of route 7's within
  15 ps. Sign-off
  times the extracted database, so this concerns the flow's own estimates
  only.
- **Flat timing, closed.** The project's timing of both levels together
  (``make signoff-flat-timing``) passes in all six sessions of every release
  run, where pawnee_npe route 3 with npe_partition route 4 missed setup by
  34.3 ps at SS. The partition pin budgets above closed it. The worst paths
  in func mode lie inside the partitions:

  ============= ========== ============= ============= ============
  run           pawnee_npe npe_partition setup WNS, SS hold WNS, FF
  ============= ========== ============= ============= ============
  release run 1 route 4    route 6       +23.2 ps      +5.7 ps
  release run 2 route 5    route 6       +23.2 ps      +5.7 ps
  release run 3 route 5    route 6       +23.2 ps      +5.7 ps
  release run 4 route 6    route 7       +12.9 ps      +12.1 ps
  ============= ========== ============= ============= ============

Pin positions
-------------

.. include:: generated/pin_positions_pawnee_npe.rst

.. include:: generated/pin_positions_npe_partition.rst
