pawnee_npe route 2: M7 over the partitions
==========================================

Route 2 is route 1's clock tree with the global route of 27c8cc5, which opens
M7 over the partitions (pawnee_npe_route_1.rst). Global route read +55.8 ps
setup and +14.8 ps hold with no slew pin over. The detailed route took
85 minutes at 8 threads, 34 of them in 38 iterations that held 1 to 6
violations, and ended clean. The final stage read setup +39.7 ps and hold
+9.1 ps. M7 now carries 11,665 um of signal wire (1,071 um in route 1), and
the total fell from 144,401 to 135,872 um.

Sign-off
--------

``signoff run signoff/pawnee_npe.toml -j 6`` on it (903ee06, with
the pending list still that of the unrouted top):

==================================== ===================== =====================
figure                               route 1               route 2
==================================== ===================== =====================
setup at SS, func                    +23.3 ps              +40.5 ps
hold at FF, func                     +8.4 ps               +9.1 ps
slew pins over at SS                 35 (worst 649 ps)     2 (worst 395 ps)
LVS                                  north row misplaced   passes
DRC rules broken beyond stock        48                    1 (M9.W.5, 60 markers)
IR drop VDD / VSS                    1.02% / 0.95%         1.02% / 0.95%
port registers off their mean, SS    13.8 ps               9.6 ps (clk_core)
clock-pin slew at TT                 38.7 ps               42.4 ps
==================================== ===================== =====================

The two slew pins::

    fail slew/func/SS: 2 pins over; worst input128/A 0.3946 ns (at most 0.32), _10272_/Y 0.3214 ns (at most 0.32)

- ``input128`` takes ``ev_data[60]``, whose pin stood 4.3 um from the
  central channel. Global route took it down the channel on M3 (142 um)
  rather than over the partition on M7. Its wire capacitance was estimated at
  19.9 fF and extracted at 33.0 fF.
- ``_10272_`` (INVx2) drives a partition's ``ev_data[12]`` along 143 um of M4
  in the spine. The global-route estimate gave it 194 ps of slew, so the
  stage's 35% margin did not catch it.

The DRC rule is the widest M9 that the deck allows::

    fail rule/M9.W.5: 60 of 'Max. width of M9 : 2000nm' at (242.14, 162.81) in pawnee_npe, ...

The 4.8 um M9 straps of 026214c break it wherever the deck's windows saw
them.

Flat timing
-----------

The project's flat timing script (``make signoff-flat-timing``) on route 2's
netlists and extractions read setup -26.1 ps at SS in func mode, on three
clock-gate enables inside partitions 0 and 4. Every other session passed
(hold at FF +6.0 ps, the same as the partition alone)::

    flat func slow: FAIL, setup WNS -26.1 ps TNS -70.5 ps, hold WNS 33.4 ps TNS 0.0 ps
    flat func fast: PASS, setup WNS 316.8 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

The path starts at the spine's spike stage, enters the partition at
``spk_ready`` and ends on the partition's worst path of its own run (+7.8 ps).
The top meets the partition's 300 ps input budget with 29 ps to spare, but it
drives the pin through a BUFx2 and a long wire, and the partition's input
buffer then takes 92.1 ps, against 34.7 ps in the partition's run, whose
constraints drive the port from a BUFx4 with a sharp edge::

    flat       92.1   795.7 v gen_partition[4].u_partition/input109/Y (BUFx4_ASAP7_75t_L)
    partition  34.7   593.6 v input109/Y (BUFx4_ASAP7_75t_L)

The views do not carry that slew into the top's own timing, which passed.
The fix is to hold the edge at every partition input to what the partition
was signed off with, by a transition limit on those pins in the top's
constraints. That changes every stage of the top, so it is the next run's.

ECO stage
---------

flow/eco.tcl repairs slew on the extracted routed top and routes the touched
nets again. On route 2 it found 17 nets over a 10% margin and inserted three
buffers. Its first version extracted in the same session, and the detailed
router then routed every net again (347,427 violations after the first pass);
with the extraction in a session of its own the router kept the old wires, but
stopped twice with::

    [ERROR DRT-1231] Pin u_event_fifo.entries\[0\]\[27\]_reg/SE does not have access point

with the nets of the 62 cells beside the new buffers unrouted and the new
buffers padded by two sites. The stage was not made to work, and route 2 was
not repaired by it.

Fix for route 3
---------------

- M9 straps of 2.0 um, two pairs every 21.6 um, each centred where a wide one
  was, so that the bumps of the sign-off configuration stay on their rail.
- Event and spike pins 8 um from the partitions' sides.
- Global-route slew margin of 50% at the top.
