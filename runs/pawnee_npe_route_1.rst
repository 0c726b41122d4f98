pawnee_npe route 1: first sign-off of the top
=============================================

Route 1 is the top's first run to GDS (a511abe with the grid of 026214c),
on the views of the partition's sign-off database. Its detailed route took
75 minutes at 8 threads and ended with no router violation. The final stage
read setup +22.3 ps and hold +8.4 ps. ``signoff run signoff/pawnee_npe.toml``
on it gave SIGNOFF FAIL. Most failing checks failed only on the pending list,
whose rows still said that the top was not routed. Three faults of the
layout were left:

- Slew at the inputs of the port buffers, up to 649 ps at SS against 320::

      fail slew/func/SS: 35 pins over; worst wire5070/A 0.6493 ns (at most 0.32), wire5128/A 0.5282 ns (at most 0.32)

- The GDS held the four north partitions 140.4 um too low, on top of the
  south row, which LVS and DRC both reported::

      fail gds/cells: 8 cells differ between the GDS and the database: gen_partition[4].u_partition (npe_partition) is not at its place in the GDS, ...
      fail rule/LIG.LISD.S.9A: 308661 of 'Min. vertical spacing between LIG and GATE (not cut using GCUT) : 14nm' at (286.17, 177.51) ...

- 14 unread inputs, ``ev_data[45:32]``, which no packet format uses.

Everything else passed: setup +23.3 ps and hold +24.9 ps at SS, hold +8.4 ps
over all corners, port registers within 13.8 ps of their mean (clk_core, SS),
clock-pin slew 38.7 ps at TT, no routing violation, IR drop 1.02% on VDD and
0.95% on VSS (2% allowed at the top) at 254.2 mW, the bench on the netlist,
equivalence, crossings and the top's mutant draw (28 of 30, 20 of 20).

Port nets through the channels
------------------------------

The worst pins belong to buffers in the spine that take the event and spike
ports. Their nets ran 240 um from the north edge on M3 and M5 (30 to 40 ohm
a micron after extraction)::

    Net ev_data[9] detailed route wire length: 239.65um
        Layer M3   : 144.29um
        Layer M4   : 90.86um
        Layer M7   :  0.62um

The plan drops these nets to the spine on M7 over the two middle north
partitions. The global router had routed them along the 5 um band above the
partitions and down the central channel instead, and the detailed router
followed. On the top's clock-tree database the router gave M7 958,776 units
of capacity, the share of the die outside the partitions, although the
partition's views obstruct only M1 to M6. The same database with the M6
obstruction taken out of the view gave M7 4,534,727; an M6 obstruction of the
top's own, or a region adjustment of 1.0 on M6, blocked M7 again. The router
leaves the top routing layer no room over an area where the layer under it is
blocked. With M8 in its range at an adjustment of 1.0 (no capacity), M7 over
the partitions came back (1,648,563) and ``ev_data[9]`` went straight down on
M7.

The estimate at global route had not seen the slew: route 1's stage read one
pin over, at 329 ps.

GDS of the mirrored row
-----------------------

flow/stream.py passed the top's LEF list to KLayout, whose DEF reader counts
a relative LEF path from the DEF's folder. The partition's LEF
(``build/abstract/npe_partition.lef``) was not found, KLayout made an empty
cell of no size for it with a warning only, and placed each FS instance at its
DEF corner without the height offset::

    m0 22464,719280 (5.616,39.42;158.22,179.82)     streamed
    m0 22464,1280880                                 with the LEF found

Fix
---

- flow/global_route.tcl routes the top with M8 in range at no capacity, and
  the detailed router keeps to M7 (27c8cc5). The partition's own global
  route is unchanged.
- flow/stream.py makes every LEF path absolute and stops when one is missing.
- ``ev_data[45:32]`` is listed under ``[[allow]]`` with the packet formats as
  reason.

Global route 2 on the same clock tree:

============================== ============ ============
figure                         route 1      route 2
============================== ============ ============
setup WNS at global route      +11.0 ps     +55.8 ps
hold WNS at global route       +15.0 ps     +14.8 ps
slew pins over at global route 1            0
M7 demand, final route         2,032        20,335
M3 and M5 demand, final route  72,918       54,349
overflow                       0            0
============================== ============ ============

The route and sign-off figures of run 2 are in its own record.
