pawnee_npe ECO stage on a database with work
============================================

The top's ECO stage (flow/eco.tcl) reads the extraction of the routed top,
repairs slew and capacitance with no margin, and routes the touched nets
again. It was exercised on route 3's routed top (5_4_route.odb) with
partition views that carry the 80 ps input transition and 15 fF output load
limits, so that it has real work. Both runs below used the same input, views
and settings as the make rule (64 router iterations, ``M2-M7 0.25``), with 4
threads for the stage and 3 for the final stage. In both, repair_design
found 231 slew and 38 capacitance violations, almost all on partition input
pins, and inserted 421 buffers in 247 nets.

- Flow stage: eco.tcl as in the flow of release 1.0 (unchanged since
  0b89c16), which also strips the nets of every cell within 2 um of a new,
  resized or moved cell.
- Variant: a copy of that script which strips only the nets of the new,
  resized or moved cells. It is not in the flow, since the release runs'
  ECO stage had no work and a change to the script would rerun the top's
  last stages.

What the router routes again
----------------------------

The flow stage seemed to reroute the whole top. A per-net comparison of
wire length between 5_4_route.odb and its 5_5_eco.odb found only 14 of
11,553 nets unchanged. That comparison printed ``dbWire getLength``, which
the Tcl binding returns as a fresh pointer string for every call
(``_e080f55d91550000_p_uint64_t``). Every routed net therefore compared as
changed, and the 14 that matched are the nets with no wire in either
database.

We compared the databases again by geometry, with every wire segment and
via of each net listed by layer and box through the odb Python API. The
flow stage changed 997 of the 11,553 old nets, not all of them.

The guides are not the cause. 5_4_route.odb already holds 109,608 guides on
all 11,539 routed nets, kept from the global route stage, and the
incremental global route only adds those of the new nets (112,985 in the
result). The detailed router reads every guide, but its source shows that a
net which reaches it with ROUTED wires is taken as initial routing. Its
first three passes then route only the nets without wires, and later passes
rip up only the nets at a violation. So what is routed again is set by which
nets eco.tcl strips, plus what the router's repair passes move.

The flow stage stripped the nets of 924 cells beside the 422 changed ones,
1,243 nets in all, and 110 of them came back with the same wires. The
variant strips only the nets of the changed cells, and its route still ended
at 0 violations without the neighbours. It writes the nets that reach the
detailed router without wires to ``reports/eco_nets.txt``. The DRT-1231
retry is the same in both.

Results
-------

From the variant's log::

    eco: 422 cells new, resized or moved, 667 nets to route again
    eco: 667 nets reach the detailed router without wires
    [INFO DRT-0199]   Number of violations = 1841.
    ...
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:17:04, elapsed time = 01:06:44, memory = 11426.89 (MB), peak = 12365.97 (MB)
    changed_cells 422
    rerouted_nets 667
    access_retries 0
    router_violations 0

=========================================== ================ ================
figure                                      flow stage       variant   
=========================================== ================ ================
nets stripped (old / new)                   1,243 (822/421)  667 (246/421)
old nets with changed wires, of 11,553      997              517
changed and stripped by the stage           712              246
changed by the router's repair passes       285              271
stripped old nets that came back unchanged  110              0
router violations after the first pass      2,336            1,841
router passes to 0 violations               9                7
detailed route, elapsed at 4 threads        83 min           67 min
stage, with its extraction                  86 min           69 min
router violations at the end                0                0
check_drc violations (route 3 has 80)       88 (11 added)    82 (5 added)
antenna violations (check_antennas)         0                0
=========================================== ================ ================

The 271 nets that the repair passes moved are 174 clock nets and 97 signal
nets. Only 91 of them have a changed shape within 2 um of a stripped net's
wire. 155 are clock nets with a non-default rule, the same 155 of the 206
such nets in both stages, and most of their changes are at a pin, where the
connection moved to another access point.

Many of these moves do not come from the ECO. Both stages changed the same
155 clock nets, although they stripped different sets of nets. On the
unchanged 5_4_route.odb, with nothing stripped and the same router options,
the first pass reports 364 violations (110 metal spacing on M1 and 254 on
M2), where route 3's own route ended at 0, and both ECO runs show the same
110 on M1 after their first pass. That run was stopped by its 45 min
time-out in its second pass, so the nets that its repair passes would move
were not measured. Keeping these nets would need the untouched wiring
marked FIXED for the route, which risks a route that does not converge.
That was not tried.

The 5 violations that check_drc adds are on two new nets (net5712 against
``u_spine.gen_bus[0].u_spike_first.in_data[7]`` on M6, net5578 against
``u_spine.gen_bus[4].u_cmd_second.out_ready`` on M4). The other 77 are
route 3's own and 3 of route 3's are gone. check_drc took about 3 min per
database at 4 threads.

Timing
------

flow/final.tcl was run on each result. For the column before the stage, the
same extraction and reports were made on 5_4_route.odb read with the new
views. Slacks are in ps, and a pin count is followed by its worst slack.

=================================== ============== ============== ==============
figure                              route 3        flow stage     variant   
=================================== ============== ============== ==============
setup WNS at SS                     34.8           34.3           35.0
setup WNS at TT                     261.9          267.6          268.2
setup WNS at FF                     282.5          287.9          288.5
hold WNS at SS                      20.3           20.3           20.1
hold WNS at TT                      13.5           13.7           13.4
hold WNS at FF                      4.2            4.4            4.1
partition input pins over 80 ps     238 (-327.4)   0              0
partition output pins over 15 fF    36 (-22.5)     4 (-4.6)       5 (-4.5)
other pins over 320 ps slew         0              2 (-12.9)      2 (-6.7)
=================================== ============== ============== ==============

TNS is 0.0 in every corner. The clock-pin slew of both stages is 43.2, 39.9
and 39.0 ps at SS, TT and FF.

Open points
-----------

- The variant exited with code 1 after it had written 5_5_eco.odb and its
  reports. flow/eco.tcl was edited while the session ran (a comment, and a
  line of the DRT-1231 retry that no longer had a use), and OpenROAD reads
  its command file as it runs, so the tail of the new file was read as a
  command (``invalid command name "PUT)"``). The run executed the version
  before that edit, which differs only in comments and the untaken retry
  branch. The variant was not run again.
- Both stages leave pins over their limits after the route (5 capacitance
  and 2 slew above), because the repair is judged on the extraction before
  the new wires. This run does not change that.
- The router's own report reads 0 while check_drc finds 80 violations on
  route 3 and 82 on this result, so the stage's violation check does not
  see them. Whether the sign-off DRC flags the 5 added ones was not checked,
  and the sign-off command was not run on the result.
- The first three passes visit the whole die however few nets are
  stripped, so the first pass alone takes 24 min.

Repair on sign-off's parasitics
-------------------------------

The stage above planned its repair on repair_design, which estimates again
every net that it reads. In an earlier run a partition output extracted at
16.07 fF against its 15 fF budget after an estimate of 14.4 fF, and the stage
inserted nothing for it. The stage now judges the routed top on sign-off's
own extraction and mends each pin over its limit by hand:

- The make rule runs ``signoff run signoff/pawnee_npe.toml --only parasitics``
  on 5_4_route.odb (``-D odb=``, the new entry of ``[vars]``, whose default
  is still 6_final.odb) into ``eco_signoff/`` of the level. The parasitics
  check must pass, and its ``parasitics/SS.spef``, ``TT.spef`` and
  ``FF.spef`` are read with ``read_spef -corner`` at slow, typical and fast.
- Every pin over its slew, capacitance or fanout limit at any corner is
  listed from ``report_check_types -violators`` at each corner
  (``reports/eco_drv_before.txt``).
- Each net with a pin over is mended once. A driving cell is upsized within
  its own Vt, each size judged on the net's extracted parasitics, which a
  new driver keeps. Where no size serves, or the driver is a partition or a
  port, a BUFx4f goes beside the driver for a capacitance, fanout or driver
  slew miss, and beside the loads for a slew miss at a load.
- Only the new and resized cells are legalized, the rest being locked for
  detailed_placement, and the incremental route follows as before.
- With nothing over, the stage writes the routed database unchanged. The
  stage's stamp now also hashes the sign-off configuration.

The DRT-1231 retry had no use in the release runs, and stopped on its first
use here: the router prints the top's names with their escaped brackets, as
the database holds them, and the retry looked the cell up with the brackets
unescaped. It now tries the printed name first.

Demonstration
~~~~~~~~~~~~~

The release run 3 views and routed top have no pin over, so a scratch build
folder was made from release run 3: its 5_4_route.odb, 1_synth.v and the
partition's views, with ``max_capacitance`` on the partition's 15 output pins
lowered from 15 to 11.2 fF in all three Liberty views. Nothing else was
changed, and none of these files are in the repository. At 11.2 fF sign-off's
extraction has two pins over, which the global-route estimate of the same
database reads at or under the budget (capacitance at FF, fF):

============================================== ========= ============ =========
pin                                            extracted global route placement
============================================== ========= ============ =========
``gen_partition[6].u_partition/spk_neuron[3]`` 13.89     11.20        11.93
``gen_partition[0].u_partition/ev_ready``      13.86     10.22        11.55
============================================== ========= ============ =========

The stage was run through its make rule at 255fc25, with the scratch folder
as the build folder, 5 threads and sign-off at ``-j 5``::

    make -o build/pawnee_npe/5_4_route.odb eco-pawnee_npe THREADS=5 SIGNOFF_JOBS=5

Sign-off's extraction took 53 s and passed its parasitics check (21.42 pF
of wire at each corner). From the stage's log::

    Found 14 unannotated drivers.
    eco: 2 pins over their slew, capacitance or fanout limit on sign-off's parasitics
    u_spine.gen_bus\[6\].u_spike_first.in_data\[3\] buffered by eco_buffer_0 beside its driver at 238.668 179.862
    u_spine.gen_bus\[0\].u_cmd_second.out_ready buffered by eco_buffer_1 beside its driver at 86.22 145.758
    eco: 2 nets mended, 0 drivers upsized, 2 buffers
    eco: 2 cells new, resized or moved, 37 cells beside them, 75 nets to route again
    eco: DRT-1231 on u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg/SE, 221 nets around it routed again (retry 1)

The 14 unannotated drivers are the ports ``ev_data[45:32]``, which drive
nothing. Both pins over are partition outputs, so neither driver can be
upsized, and each net got a buffer at the partition's pin. Legalization moved
the two buffers by 0.9 um at most and no other cell. The DRT-1231 stop came 2
min into the first route, on a scan-enable pin in bus 0's ``u_cmd_second``,
whose ``out_ready`` net got the second buffer.

The detailed route after the retry went as follows (router violations at the
end of each pass, 5 threads):

====== ============ ==========================
pass   violations   elapsed
====== ============ ==========================
0      6,099        19 min
1      1,590        24 min
2      1,429        9 min
3      139          7 min
4      35           4 min
5-8    30 to 28     under 1 min each
9      17 at 90%    over 19 min, 23 GB
10-63  14 at 63     about 4 min in all
====== ============ ==========================

The route ended after its 64 passes with 14 violations, so the stage wrote
``eco_failed.odb``, printed ``CHECK FAILED eco: 14 router violations`` and
exited 1, and make stopped after 97 min 31 s::

    pins_over 2
    changed_cells 2
    rerouted_nets 296
    access_retries 1
    router_violations 14

Eight of them (5 shorts and 3 end-of-line keep-outs on M2 to M4) lie
between signal nets at x 83.4 to 87.9 um and y 146.3 to 147.4 um, beside
the ``ev_ready`` buffer at (86.2, 145.8) um. The other
six are metal spacing on M1 and M2 between VDD and clk_core's west trunk
(``clk_core_west4447`` at the clock pins of ``done_reg`` and
``u_step_ctrl.tick_registered_reg``, ``clk_core_trunk_west4441``), away
from both buffers.

Sign-off's ``electrical``, ``routing`` and ``timing`` checks were run on
that database with the scratch views::

    signoff run signoff/pawnee_npe.toml --only electrical,routing,timing \
      -D odb=build/pawnee_npe/eco_failed.odb --out build/signoff_eco -j 5

    PASS  parasitics   3 of 3 items passed, 59 s
    FAIL  electrical   7 of 13 items passed, 59 s
            fail capacitance/func/SS: 1 pins over; worst gen_partition[6].u_partition/spk_neuron[2] 13.97 fF (at most 11.2)
            fail capacitance/shift/FF: 1 pins over; worst gen_partition[6].u_partition/spk_neuron[2] 14.14 fF (at most 11.2)
    PASS  corners      11 of 11 items passed, 59 s
    PASS  slack        30 of 30 items passed, 59 s
    PASS  constrained  19 of 19 items passed, 108 s
    PASS  clocks       16 of 16 items passed, 108 s
    PASS  exceptions   3 of 3 items passed, 108 s
    PASS  sdc          23 of 23 items passed, 108 s
    PASS  routing      6 of 6 items passed, 277 s
    SIGNOFF FAIL pawnee_npe (not signed off): 8 passed; failed: electrical; ...

The run took 4 min 38 s. Setup slack is +34.8 ps at SS and hold +7.3 ps at
FF in the functional mode. Sign-off's routing check finds 0 shorts and 0
rule violations where the router reports 14. The DRC deck was not run, so
whether those 14 are in the layout was not checked.

Both pins that the stage buffered are no longer over. A third partition
output is over instead at every corner in both modes:
``gen_partition[6].u_partition/spk_neuron[2]``, which extracted at 9.27 fF
on 5_4_route.odb and 13.97 fF after the stage, both at SS. It was not
buffered. It is probably one of the nets of the cells within 2 um of the
first buffer, which sits at partition 6's pins and whose neighbours' nets
the stage strips and routes again, but the list of stripped nets was not
written, so this was not checked.

========================================= ============== ===============
sign-off's extraction, SS                 5_4_route.odb  after the stage
========================================= ============== ===============
``gen_partition[6]`` ``spk_neuron[3]``    13.73 fF       not over
``gen_partition[0]`` ``ev_ready``         13.43 fF       not over
``gen_partition[6]`` ``spk_neuron[2]``    9.27 fF        13.97 fF
pins over 11.2 fF                         2              1
router violations                         0              14
========================================= ============== ===============

The other two paths of the repair were run on a copy of the stage's script
cut before the route, on the same database and SPEF, with the partition's
input ``max_transition`` lowered from 80 to 30 ps in a second scratch copy
of the views. It found 12 partition input pins over (worst 36.5 ps at SS),
upsized 10 drivers (INVx1 to INVx2, BUFx2 to BUFx3, BUFx3 to BUFx4f, each
the smallest size that the extracted net passed) and put one buffer beside a
load, in 36 s. With 45 ps no pin was over, and the session wrote the
database unchanged in 28 s.

Open points
~~~~~~~~~~~

- The demonstration's route did not converge: 14 violations remain, 8 beside
  the ``ev_ready`` buffer and 6 on the clock trunk. The first pass took 19 min for 296 stripped nets, and 6,099
  violations after it is three times the variant's 1,841 above. A second
  round of the retry's idea (strip the nets at each violation and route
  again) was not tried.
- The stage runs once. A net that it strips and routes again can come back
  over its limit, as ``spk_neuron[2]`` did, and only sign-off then sees it.
  Stripping only the changed cells' nets, as the variant above does, would
  narrow this, and was not tried with the new repair.
- The upsizing and load-side buffering were not routed or judged by sign-off.
- ``report_check_types -violators`` listed 2 pins at 11.2 fF, while the same
  command with ``-verbose -net`` reports other partition outputs over too
  (``gen_partition[4].u_partition/spk_valid`` at 11.92 fF at FF,
  ``gen_partition[6].u_partition/spk_neuron[1]`` at 11.58 fF). The stage
  repairs the pins of the first list, which is the form that sign-off's
  electrical check reads. Which of the two is right was not settled, and
  sign-off's electrical check was not run on 5_4_route.odb with the scratch
  views.
- The stage lists pins with the flow's SDC, in which ``scan_en`` is free. A
  slew miss that only shift or functional mode's case analysis removes
  would be repaired although sign-off would pass it.

Rounds and a converging route
-----------------------------

The demonstration left two faults: the route ended with 14 router
violations, and a partition output that the stage had not touched came out
over its budget. We read the router's report and compared 5_4_route.odb with
the demonstration's eco_failed.odb net by net, segment by segment and via by
via.

Cause
~~~~~

The stage handed the router 296 nets. Four were the nets of the two
buffers, 71 were the nets of the cells within 2 um of them, and 221 were the
nets of the cells within 2 um of the scan-enable pin where the first route
stopped with DRT-1231 (``skid_data[9]_reg/SE`` of bus 0's ``u_cmd_second``
at (230.2, 154.2) um). That pin is 25 um from the nearer buffer, so the stop
was on wiring that the stage had not touched.

The 71 neighbour nets include the port nets on partition 0's north edge
(``ev_data[*]``, ``spk_ready``). They run from a row of port buffers into
the partition's pins, between VSS via stacks from M7 at x 83.3 and 88.7 um.
The 8 violations beside the ``ev_ready`` buffer are two M3 shorts of these
nets with the via stack at 83.3 um, and shorts and end-of-line keep-outs
between pairs of them on M2 and M4, seven nets in all. The release route had
laid the same nets there without a violation.

The other 6 violations are on wiring that neither route changed.
``clk_core_west4447`` and ``clk_core_trunk_west4441`` have the same segments
and vias at all 6 markers in both databases. Each marker is a clock pin's
stub on M1 or M2, drawn at the default width, 0.027 um from a VDD rail or
the register's own M1. That is over the LEF's 0.018 um spacing and under the
0.036 um of the tree's rule (CTS_NDR_0), which the router applies to the
stub when it reads it back. Sign-off's routing check holds these nets to the
LEF's spacing and found none of them.

The router did not keep to the nets that it was given. Of the 12,971 signal
and clock nets, 6,572 have other wires in the result, and 6,372 of these
were never stripped (267 of them clock nets). ``spk_neuron[2]`` of
partition 6 is one of them. Its net, bus 6's ``in_data[2]``, was not
stripped and its length went from 60.7 to 60.3 um, but the router laid
``in_data[0]`` and ``in_data[1]`` beside it. In sign-off's SS SPEF its
coupling rose from 5.1 to 10.2 fF (5.4 fF to ``in_data[1]``, 3.8 fF to
``in_data[0]``). The stripping did not cause this miss, so narrower
stripping alone does not prevent one. Only a new extraction of the result
shows it.

Fix
~~~

- Only the nets of new, resized or moved cells lose their wires. The
  neighbours' nets are no longer stripped.
- A DRT-1231 stop strips the net of that pin alone, where it stripped the
  nets of every cell within 2 um of it.
- A route that ends with violations runs again after the nets named in the
  router's report have lost their wires, power and ground excepted. The
  clock nets of the 6 markers above are routed again in this way. After
  ``ECO_ROUTE_RETRIES`` (2) new routes, or with no net to strip, the stage
  fails, keeping ``eco_failed.odb``.
- The stage runs in rounds. Each round has sign-off extract the database of
  the round before (``eco_signoff/roundN``), in a run of its parasitics
  check alone, and reads that SPEF. With nothing over, the round writes the
  database unchanged as 5_5_eco.odb. Otherwise it mends the pins and routes
  the touched nets, and writes ``5_5_eco_roundN.odb`` for the next round. If
  pins are still over in the round after the last of ``ECO_ROUNDS`` (3)
  repairs, the stage fails.
- Each round writes ``eco_roundN_drv.txt`` (pins over), ``_repairs.txt``,
  ``_stripped.txt`` (each stripped net with its reason: the changed cell, the
  DRT-1231 pin or the router violation, and the retry),
  ``_drc.rpt`` and ``_summary.txt``. The stamp includes both new settings.

Checks of the stage's own verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ran on the scratch folder at 1 thread each, before the route below.

- Pins still over after the last repair: round 2 of a stage limited to one
  repair, on 5_4_route.odb and its SPEF, printed ``CHECK FAILED eco: 2 pins
  over their limits after 1 rounds of repair`` and exited 1 in 38 s.
- The route's verdicts were run on a copy of the script in which
  ``detailed_route`` was replaced by a stand-in. Its first call printed the
  demonstration's DRT-1231 line and failed, its second wrote the
  demonstration's report of 14 violations, and its third wrote an empty one.
  With 2 retries the stage stripped ``net4106`` (the scan enable of that
  pin), then the 9 nets named in the report (the two clock nets and seven
  port nets), and wrote its round database. With 1 retry it printed
  ``CHECK FAILED eco: route ended with 14 router violations after 1
  retries`` and wrote eco_failed.odb. With none it failed on the DRT-1231
  stop. The real router was not run in these checks.
- A router report that is missing, or that names a net which the database
  does not hold, stops the stage with an error. An empty report counts 0.
- Nothing over: the make rule run with release run 3's own views (15 fF
  budgets), 3 threads and sign-off at ``-j 3``, took 1 min 26 s (extraction
  53 s, stage 33 s), and its 5_5_eco.odb is byte for byte 5_4_route.odb.

Run on the scratch folder
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was run again at ff0bfe3 on the same scratch folder, once the
release run's top-level route had ended, with 6 threads and sign-off at
``-j 6``::

    make -o build/pawnee_npe/5_4_route.odb eco-pawnee_npe THREADS=6 SIGNOFF_JOBS=6

It started at 16:33 UTC. Round 1's extraction took 34 s and found the same
two pins over, which got the same two buffers, and legalization moved only
them. The stage stripped 4 nets, the two nets of each buffer. The first
route stopped with DRT-1231 1 min 38 s into its first pass, on the same
scan-enable pin as in the demonstration, although only these 4 nets had
lost their wires. The retry stripped that pin's net (``net4106``, 55 pins)
and routed again::

    eco: 2 cells new, resized or moved, 4 nets to route again
    [ERROR DRT-1231] Pin u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg/SE does not have access point
    eco: DRT-1231 u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg/SE, retry 1, 1 nets routed again
    [INFO DRT-0199]   Number of violations = 6091.
    [INFO DRT-0267] cpu time = 01:33:28, elapsed time = 00:16:16, memory = 11425.67 (MB), peak = 12753.13 (MB)

With 5 nets stripped, the first pass ended with 6,091 violations, where the
demonstration's, with 296, ended with 6,099. Both match the first pass of a
route of the whole top from its global route, and the counts by type and
layer are alike too:

==================================== ============= ============================
route                                nets stripped first pass, violations
==================================== ============= ============================
release run 3, 5_4_route             (all)         6,098
release run 4, 5_4_route             (all)         6,109
demonstration, stage at 255fc25      296           6,099
this run, stage at ff0bfe3           5             6,091
==================================== ============= ============================

These figures, and the 6,372 nets that the demonstration's router changed
without being given them, point to a detailed route that lays the whole top
again rather than the stripped nets alone. Every net of 5_4_route.odb that
has a wire is marked ROUTED in the database. Why the router does not start
from those wires was not found. Narrower stripping therefore does not
shorten the route, and its end state depends on the whole top, not only on
the ECO's nets.

The next two passes ended at 1,582 and 1,421 violations (18 and 8 min),
against the demonstration's 1,590 and 1,429. The run was stopped at 17:27
UTC, in the fourth pass, 54 min after the start, to leave the machine to the
release run's last checks. Round 2's extraction, the stage's verdict and
sign-off's ``electrical``, ``routing`` and ``timing`` checks on its result
did not run.

Open points
~~~~~~~~~~~

- The detailed router lays the whole top again on every ECO route, as the
  first-pass counts above show. Until that is understood, each route of the
  stage and each of its retries costs about as much as the top's own route
  (66 min at 8 threads in release run 3, 77 min at 12 in release run 4), and may move any net. Finding
  why the router does not take the ROUTED wires as its starting point is
  the next step, for example on a small block with one buffer added.
- The DRT-1231 stop on bus 0's ``skid_data[9]_reg/SE`` comes with 4 nets
  stripped as with 296, so it is the router's reading of the database and
  not the ECO. Whether routing ``net4106`` again clears it was not seen,
  since the run was stopped.
- The 6 clock-stub markers of the demonstration come from the router's
  double spacing on wires that sign-off's routing check passes. If they
  return at the end of a route, the stage strips those clock nets and
  routes them again. Whether that clears them was not checked.
- The repair report gives each buffer the name passed to
  ``insert_buffer`` (``eco_buffer_0``), while the tool adds a number to it
  (``eco_buffer_07968``), so the report and the database name the buffer
  differently.
- The make rule's rounds after the first were not run: the stand-in checks
  ran the script's verdicts in one session, and the no-op run ended in
  round 1.

What the router keeps
---------------------

This section answers the open points above: why the routes laid the whole
top again, and whether the clock-stub markers clear.

The router's source marks a net that reaches it with ROUTED or FIXED wires
as initial routing, and its first three passes then route only the nets
without wires. scripts/route_keep.tcl runs the router on a routed database
with the stage's options, optionally after stripping every Nth signal net
and taking the tree's rule off the nets that keep their wires, and writes
the DEF before and after; scripts/def_net_diff.py compares the two net by
net (``--geometry`` leaves out the NONDEFAULTRULE and TAPER keywords). Three
runs on npe_partition route 7 (release run 4's 5_4_route.odb, 27,185 nets,
3 threads)::

    TECH_SETUP=build/tech/tech.tcl TOP=npe_partition LEVEL_DIR=OUT THREADS=3 \
      FLOW_SDC=constraints/npe_partition.sdc CORNERS=slow INPUT=.../5_4_route.odb \
      STRIP_EVERY=N RELEASE_RULES=R ITERATIONS=I openroad -no_init -no_splash -exit scripts/route_keep.tcl

========================================= ============ ================= =================
run                                       violations,  nets with other   elapsed
                                          first pass   shapes or vias
========================================= ============ ================= =================
nothing stripped (N 0, R 0, I 1)          177          0                 25 min (2 passes)
tree's rule taken off (N 0, R 1, I 64)    0            0                 9 min (1 pass)
and 10 nets stripped (N 2500, R 1, I 64)  0            8                 10 min (1 pass)
========================================= ============ ================= =================

- With nothing stripped, the router kept every wire and still reported 177
  metal-spacing violations, 48 on M1 and 129 on M2, each between a net of
  the tree and VDD. The tree's nets carry its non-default rule (CTS_NDR_0,
  the default width at double spacing), and the level's route drew their
  pin stubs TAPER, at the default rule. Read back, the stubs are held to the
  double spacing. From the fourth pass on, the repair passes rip up nets at
  such markers; the demonstration's 6 clock-stub markers are of this kind.
  The router also wrote the kept wires back with 294 of their 1,117 TAPER
  keywords, the shapes unchanged.
- With the rule taken off the 115 routed nets that carry it, the first pass
  found nothing and the route ended there. Only those nets' NONDEFAULTRULE
  and TAPER keywords differ in the DEF.
- With 10 signal nets stripped as well, the route also ended after its first
  pass with 0 violations. 8 nets have other shapes or vias, all of them
  stripped; the other 2 stripped nets came back with the same wires.

Every pass visits the whole level, so a pass costs about as much as the
level's own first pass (9 to 11 min here at 3 threads; the level's own
route's first pass took 4 min at 12 threads) however few nets are stripped.

Why the ECO routes laid the whole top again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demonstration's and ECO 2's routes were both routes after a DRT-1231
stop. The stage's first route of ECO 2 reached 10% of its first pass with 6
violations before the stop, as a route that keeps its wires does. The
router takes the wires out of the database when it starts and writes them
back only at its end, so the stop leaves the session's database with no
wire at all: the database that the stage wrote after such a stop, in a run
described below, held 0 of the 12,959 routed nets' wires, where
5_4_route.odb holds 12,957. The route after the stop, in the same session or
in a new one on that database, therefore began from the global route, and
its first pass ended at 6,091 violations. In a new session on the database
as the router had got it, the route kept the wires (ECO 3 below).

The DRT-1231 stop itself comes on a kept pin (bus 0's
``skid_data[9]_reg/SE``) in every run, with or without fill and whatever
was stripped, and a route with that pin's net stripped passes it. Its cause
in the router was not found.

Changes to the stage
~~~~~~~~~~~~~~~~~~~~

- Before each route the stage writes the database as the router gets it
  (``eco_roundN_resume.odb``). After a DRT-1231 stop, a new session of
  flow/eco.tcl reads that file, strips the pin's net and routes, and the
  stage ends with that session's status. A route after router violations
  stays in the session, which holds the wires that the router wrote back.
  The repair moved to flow/eco_repair.tcl, which flow/eco.tcl sources, so
  that the new session starts at the route.
- The rows are filled again after the changed nets are stripped and before
  the route, as in the level's own flow, and not after the route. The
  router's pin access then scans the same 85,940 instances as the level's
  own route (85,935), against 14,679 without fill.
- Before each route, every net that keeps its wires loses the tree's
  non-default rule. Its geometry stays as drawn, and sign-off's routing
  check holds it to the technology's spacing. A stripped clock net keeps
  the rule for its new wire. The count is in the round's summary
  (``rules_released``).
- The repair report names each buffer as the database holds it.

ECO 3: a route that keeps the wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was run on the same scratch folder (release run 3's routed top,
partition outputs held to 11.2 fF), through its make rule, with 5 threads
and sign-off at ``-j 5``::

    make -o build/pawnee_npe/5_4_route.odb eco-pawnee_npe THREADS=5 SIGNOFF_JOBS=5

Two earlier forms of the change were stopped by hand in their first pass,
once its count showed a route from the global route (787 violations at 20%,
against 1,077 in the level's own route): the retry in the same session, with
fill and the rule taken off, and then a new session on the database written
after the stop, which held no wire. The form above writes the database
before each route. From its log::

    eco: round 1, 2 pins over their slew, capacitance or fanout limit on sign-off's parasitics
    u_spine.gen_bus\[6\].u_spike_first.in_data\[3\] buffered by eco_buffer_07968 beside its driver at 238.668 179.862
    u_spine.gen_bus\[0\].u_cmd_second.out_ready buffered by eco_buffer_17969 beside its driver at 86.22 145.758
    eco: 2 cells new, resized or moved, 4 nets to route again
    [INFO DPL-0001] Placed 71261 filler instances.
    eco: non-default rule taken off 207 kept nets
    [ERROR DRT-1231] Pin u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg/SE does not have access point
    eco: DRT-1231 u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg/SE, retry 1 in a new session
    eco: route resumed after retry 1, 5 nets stripped

====== ============ ==========================
pass   violations   elapsed, 5 threads
====== ============ ==========================
0      29           13 min 11 s
1      1            12 min 45 s
2      6            5 s
3      0            1 s
====== ============ ==========================

The route took 26 min in all, and the stage 1,944 s with its extraction.
Round 2 had sign-off extract the result (51 s) and listed no pin over, so
the stage wrote 5_5_eco.odb (make 2,072 s)::

    round 1
    pins_over 2
    nets_mended 2
    changed_cells 2
    stripped_nets 5
    rules_released 207
    route_retries 1
    router_violations 0

The DEFs of 5_4_route.odb and the result, compared by
scripts/def_net_diff.py ``--geometry``, differ in 3 nets and add 2, all five
of them stripped: the two buffered nets, the DRT-1231 pin's ``net4106``
(55 pins) and the two buffers' output nets. No other net of the 12,971
changed a shape or a via.

Sign-off's ``electrical``, ``routing`` and ``timing`` checks on the result
(4 min 2 s at 5 jobs)::

    FAIL  electrical   7 of 13 items passed, 50 s
            fail capacitance/func/SS: 1 pins over; worst gen_partition[4].u_partition/spk_valid 11.81 fF (at most 11.2)
    PASS  slack        30 of 30 items passed, 50 s
    PASS  routing      6 of 6 items passed, 241 s
    figures: wire_length_um=1.3724e+05 period_ns=1 setup_slack_ns=0.030254 hold_slack_ns=0.007831

The routing check passes, and setup is +30.3 ps at SS and hold +7.8 ps at
FF. The two pins that the stage buffered are no longer over, and no net
that the stage did not strip moved.

Pins that the stage did not list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``spk_valid`` of partition 4 was over before the stage as well: on the
result, ``report_check_types -max_capacitance`` in a session of the stage's
own gives it at 11.81 fF at SS, and with ``-violators`` it prints no line at
all, in the same session, at one corner or three, with or without
``-scenes``. The full list marks three pins VIOLATED at SS
(``spk_valid`` of partition 4 at 11.81 fF, ``spk_neuron[6]`` of partition 1
at 11.57 and ``spk_neuron[1]`` of partition 6 at 11.42). The stage took its
pins from the ``-violators`` form, so it saw none of these. It now reads
the full list of every pin with a limit and takes the lines marked
VIOLATED; on ECO 3's result, with its SPEF, that lists the three pins at all
three corners (30 s). The flow's other drive reports (placement, tree,
global route, final) still use ``-violators``; they are reports, on which
nothing is decided.

Sign-off's electrical check on the result named ``spk_valid``, its worst
pin, and counted 1 pin over.

ECO 4: every pin over, and sign-off on the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage with the full pin list was run again on the same scratch folder
at 8 threads and sign-off at ``-j 8``. Round 1 listed 6 partition outputs
over at one corner or more on sign-off's extraction of 5_4_route.odb
(capacitance, fF, against 11.2):

=============================================== ====== ====== ======
pin                                             SS     TT     FF
=============================================== ====== ====== ======
``gen_partition[6].u_partition/spk_neuron[3]``  13.73  13.79  13.89
``gen_partition[0].u_partition/ev_ready``       13.43  13.60  13.86
``gen_partition[4].u_partition/spk_valid``      11.81  11.86  11.93
``gen_partition[1].u_partition/spk_neuron[6]``  11.57  11.64  11.75
``gen_partition[6].u_partition/spk_neuron[1]``  11.42  11.48  11.58
``gen_partition[6].u_partition/spk_valid``      met    11.20  11.32
=============================================== ====== ====== ======

Each got a BUFx4f beside the partition's pin. The first route stopped on
the same DRT-1231 pin, and the new session routed the 13 stripped nets (the
six mended nets, the six buffers' outputs and ``net4106``):

====== ============ ==========================
pass   violations   elapsed, 8 threads
====== ============ ==========================
0      23           8 min 32 s
1      2            8 min 16 s
2      16           under 1 min
3      0            under 1 min
====== ============ ==========================

The route took 17 min, the stage 1,333 s, and round 2 found no pin over on
the new extraction, so the make rule ended after 1,426 s::

    round 1
    pins_over 6
    nets_mended 6
    changed_cells 6
    stripped_nets 13
    rules_released 207
    route_retries 1
    router_violations 0

The DEF comparison with 5_4_route.odb finds 7 nets changed and 6 added,
exactly the 13 stripped; no other net changed a shape or a via. Sign-off's
``electrical``, ``routing`` and ``timing`` checks on the result, with the
scratch views, took 3 min 39 s::

    PASS  parasitics   3 of 3 items passed, 29 s
    PASS  electrical   13 of 13 items passed, 30 s
    PASS  slack        30 of 30 items passed, 30 s
    PASS  corners      11 of 11 items passed, 30 s
    PASS  constrained  19 of 19 items passed, 56 s
    PASS  clocks       16 of 16 items passed, 56 s
    PASS  sdc          23 of 23 items passed, 56 s
    PASS  exceptions   3 of 3 items passed, 56 s
    PASS  routing      6 of 6 items passed, 218 s
    figures: wire_length_um=1.3724e+05 period_ns=1 setup_slack_ns=0.030254 hold_slack_ns=0.007833

Setup is +30.3 ps at SS and hold +7.8 ps at FF, against +34.8 and +4.2 ps
on route 3 read with the release 1.1 views. The DRC deck, LVS and the rest
of sign-off were not run on the result, and the frozen check, which a
metal-only change will need, was not set up.

Open points
~~~~~~~~~~~

- The DRT-1231 stop on bus 0's ``skid_data[9]_reg/SE`` comes in every ECO
  route of this top and costs a first route that stops early in its first
  pass, and a new session. Its cause in the router was not found.
- Each pass of the router visits the whole top, so a route of a few nets
  still takes two passes of 8 to 13 min.
- The stage buffers a partition output beside the partition's pin, on new
  cells. A change in metal only will have to reconnect spare cells instead;
  the stage does not do that yet.
- The rule taken off the kept clock nets stays off in the database that the
  stage writes. The geometry is unchanged, and sign-off's routing check
  passed on it.
