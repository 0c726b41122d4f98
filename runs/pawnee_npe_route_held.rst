pawnee_npe held-wire route
==========================

A change in metal only must route the nets it changes and leave every other
wire of the routed top as it is. The flow's ECO stage runs the detailed
router on the whole database, which may move any net, and on this top it
stops once with DRT-1231 on a kept pin. The held-wire route routes the
changed nets in a scratch session in which every other net is fixed metal,
and copies their new wires into the input database.

How it works
------------

::

    make route-held HELD_INPUT=in.odb HELD_NETS=nets.txt HELD_OUTPUT=out.odb \
      HELD_LAYERS="M2 M6" THREADS=4

===================== =========================================================
variable              meaning
===================== =========================================================
``HELD_INPUT``        routed top whose changed nets have their pins connected
                      and no wires
``HELD_NETS``         the changed nets, one name a line as odb holds it
``HELD_LAYERS``       bottom and top routing layer of the new wires (``M2 M6``)
``HELD_OUTPUT``       the input database with the changed nets routed
``HELD_DIR``          reports and scratch files (the output's folder)
``ROUTE_ITERATIONS``  the router's last pass (64)
===================== =========================================================

flow/eco_route_held.py reads the input database and checks that each listed
net exists, is no supply or special net, has no wire and two pins or more.
It writes the DEF and starts flow/eco_route_scratch.py, which reads the LEFs
and that DEF and then:

- makes every other net special, with its segments, vias and patches as
  special wires of the same shapes;
- drops fill and decap cells farther than 5 um from every pin of a changed
  net;
- global-routes the changed nets on the allowed layers, with the held metal
  and the supply's via arrays as obstructions that are taken out again
  before the detailed route;
- detail-routes them and writes each changed net's wire as the wire decoder
  reads it.

The driver then encodes those wires into the input database with odb's wire
encoder. It fails on a router violation, a changed net without a wire, a
changed net whose pins are not on one piece of its metal or whose metal has
a piece without a pin (flow/net_connect.py), a shape above the top layer, or
a change in the instance count. Its reports are ``route_held_summary.txt``,
``route_held_layers.txt`` (length in um by metal layer and via count by cut
layer, for each net) and the router's report for each pass.

The wires are encoded into the input database rather than spliced into its
DEF and read back. The database then stays as it was read, with its guides,
net and instance attributes, non-default rules, dont_touch marks and stored
access points, none of which a DEF read back would carry. Only the listed
nets gain a wire. Patches are the one part that needs the DEF: the Python
binding of the wire decoder returns no patch offsets, so the scratch session
takes them from the DEF that odb writes, in the decoder's order, and checks
each against the decoder's own patch and point.

Every other net reaches the router as special wiring, which it neither
routes nor rips up, so no kept pin is ever given to its tiles, and no
neighbour or clock wire can move. The held clock nets keep their rule in the
scratch session, so the router may hold new wires to its double spacing from
them; this was not checked.
A changed clock net keeps its rule and its tapered stubs (``_06380_`` in the
first test came back on ``CTS_NDR_38`` with ``TAPER`` at both pins).

Tests
-----

The tests ran on scratch copies of release run 5's 6_final.odb at 4 threads.
scripts/route_held_sample.py strips a mixed sample of 60 routed nets: 20 local
nets under 10 um, 15 nets of 100 to 250 um, 12 nets on partition pins (all on
M5), 6 of 10 to 100 um, three clock leaves (up to 29 pins), one clock net with
its non-default rule, the nets of the two ports below M7 (``done`` of 297 um
and ``tick``) and ``net7668``, the scan enable of bus 0's
``u_cmd_second.skid_data[9]_reg``. scripts/route_held_reconnect.py reconnects
three spares as a metal-only change would: input A of ``spare_sp1_and2_0``,
``spare_sp4_nor2_0`` and ``spare_sp7_xor2_0`` leaves its tie net for a signal
net whose nearest pin is 150.0 um away (``_03506_``, ``_01755_``, ``_01622_``),
and each output drives a new net to input A of ``spare_sp2_inv_0`` (68 um),
``spare_sp4_buf_0`` (3 um) and ``spare_sp8_inv_0`` (68 um). That touches 12
nets: the six tie nets, the three signal nets and the three new ones.

================== ====== ====== ======= ======= ========== ========== ===========
test               nets   layers time    scratch first pass last pass  sign-off
                                         peak    violations violations routing
================== ====== ====== ======= ======= ========== ========== ===========
sample             60     M2-M6  956 s   7.5 GB  245        0 (20th)   pass, 276 s
reconnect          12     M2-M6  315 s   3.8 GB  29         0 (2nd)    pass, 258 s
reconnect          12     M2-M5  323 s   4.3 GB  21         0 (5th)    not run
reconnect          12     M2-M4  297 s   4.2 GB  28         0 (2nd)    pass, 245 s
================== ====== ====== ======= ======= ========== ========== ===========

The sample was run again at 10acc7a, the last change to the scripts, in 910 s
with the same peak. Its last violation went in the 15th pass in place of the
20th, and its DEF equals the first result's net for net. Times are make's, for
the whole rule. The peak is the scratch session's; the session that holds the
input database peaked at 0.3 GB, on the sample and on release run 3's top. The
sample and the first reconnect ran at 9a4fa02, the others at a6099c5 and
701869d, which differ in the reports only. Sign-off's routing check (``signoff
run signoff/pawnee_npe.toml --only routing -D odb=...``) found 0 open nets, 0
shorts and 0 rule violations on each result it read.

scripts/def_net_diff.py, between the DEF of release run 5 and the DEF of
each result::

    sample:     13129 nets before, 13129 after, 59 changed, 0 added
    reconnect:  13129 nets before, 13132 after, 9 changed, 3 added

The 59 are stripped nets; the 60th, ``net7537``, came back with the same
wire. The 9 and 3 are exactly the touched and new nets, at each layer range.
Everything outside the NETS section of the DEF (components with the fill,
pins, special nets, vias) is the same text in the release DEF, the inputs
and the results. Compared in odb, no net changed its signal type, wire type,
rule, dont_touch mark, pins or guide count, and no instance its master,
place, orientation, status or dont_touch mark.

Layers of the 60 rerouted nets against their release wires (um of segments
with their ends, vias by cut layer)::

    rerouted: M2 539  M3 279  M4 1567  M5 75  M6 463        V1 185  V2 661  V3 507  V4 233  V5 320
    release:  M2 600  M3 225  M4 1306  M5 92  M6 648  M7 3  V1 185  V2 512  V3 277  V4 163  V5 260  V6 22

The reconnect test at M2-M4 changes M2 to M4 and V1 to V3 only: 261 um on
M2, 46 on M3 and 332 on M4. At M2-M6 it used 122 um of M6 on ``_01755_``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- Router violations: the reconnect test with ``ROUTE_ITERATIONS=0`` printed
  ``CHECK FAILED route_held: the route ended with 29 router violations``,
  wrote no database and make stopped (2 min 56 s).
- Opens: ``openroad -python flow/net_connect.py`` passes the 12 nets of the
  reconnect result and fails the same database with one VIA56 of
  ``_01755_`` taken out (``_01755_: 2 pieces with pins``).
- Shapes above the top layer: an earlier sample held ``spk_data[27]`` and
  ``spk_data[7]``, whose ports are on M7. Their new wires reach the pins
  through V6, and the splice and checks, run in a copy of the driver without
  the scratch route on that route's wires, failed with ``2 shapes above
  M6``. The sample now takes the two ports on M6.

DRT-1231
--------

DRT-1231 did not appear in any held route: the sample with ``net7668``, the
reconnect tests, and a route of the four nets of
``u_spine.gen_bus[0].u_cmd_second.skid_data[9]_reg`` (``net4106`` with 55
pins among them) on release run 3's 5_4_route.odb, where the ECO stage had
stopped. That route took 2 min with 0 violations, and ``net4106`` came back
on the M2 stub from 231.417 to 231.606 um onto the pin, as in the release
route. The name in the ECO record is right; ``u_spike_first`` has no
``skid_data`` register.

The cause is the router's worker tiles. In its first pass the router's tiles
are 7 global cells of 0.57 um, with edges at multiples of 3.99 um. On release
run 3's top the flop stands at x = 230.202 um, and the SE pin's M2 metal runs
from 230.413 to 231.431 um. Its stored access point is at 231.417 um, 3 nm west
of the tile edge at 231.420 um. The kept wire of ``net4106`` enters the pin
from the east on M2 from 231.420 um. The tile east of the edge finds that wire
on the pin and takes the pin into its route, but it keeps only the access
points inside its own route box (FlexDRWorker::initNet_term_helper) and finds
none, which is DRT-1231. It can only arise for a net that reaches the router
with wires, so it does not arise here. On release run 5's top the same flop
stands at x = 223.830 um, and its pin lies 0.6 um or more inside a tile.
Whether the pin has further access points east of the edge was not read: the
Tcl and Python bindings return the per-pin list as an opaque vector.

Earlier forms
-------------

The first form held the nets and routed, with neither the fill dropped nor the
obstructions. On the first sample (the M7 ports in place of ``done`` and
``tick``) it took 16 min 21 s and ended at 0 violations, with a peak of 10.7
GB. Every pass visits the whole die; the first two took 4 min 51 s and 5 min 35
s, and 15 violations were left after the passes that follow the guides. They
were 13 M3 shorts against the M3 bars of the supply's stacked VIA23 and VIA34
arrays at the rails, which the global router does not count, and only the
stubborn-tile pass cleared them; that pass raised the memory by 6 GB. A window
that blocked the die outside 20 um of the changed nets and dropped what lay
beyond it took 15 min 36 s (13.1 GB), since the sample's nets spread over the
spine where most of the cells are, and was not kept. Dropping the fill took 14
min 4 s (13.1 GB). The obstructions for the global route took the first pass
from 435 to 245 violations and the peak to 7.5 GB.

For comparison, the ECO stage's records give 8 to 13 min for each pass over
the whole top at 8 threads, 17 min for the route of ECO 4 (13 nets, 8
threads) after a first route that stopped on DRT-1231, and a peak of
12.8 GB at 6 threads.

Open points
-----------

- The DRC deck, LVS, the antenna check and timing were not run on any
  result. Sign-off's routing check was run on three of the four.
- The held route is a make rule of its own. The ECO stage does not call it,
  and the rev B change that will use it is not made yet.
- Two passes over the whole die set the time: 2 min each with 12 nets,
  4.5 min with 60.
- A port net cannot be held below M7: the top's ports are on M7 but
  ``done`` and ``tick``, so a changed port net needs V6 and M7.
- The changed nets keep the guides of the input database, which the route
  did not write back.
