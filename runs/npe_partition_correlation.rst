npe_partition RC correlation and stage margins
==============================================

The specification asks that, on a routed partition, the setup slack at global
route with the flow's layer RC lies within 15 ps of the extracted slack for 90%
of the 1,000 worst setup endpoints. ``make correlate-npe_partition`` measures
it with flow/correlate.tcl: the routed database (``5_4_route.odb``) is
extracted with OpenRCX and the kit's rules (``rcx_patterns.rules``), the SPEF is
read back, and each of the 1,000 worst endpoints by extracted slack at SS is
compared with the slack that the global-route stage wrote for it
(``reports/grt_endpoints.txt``). The netlist is the same in both, since no
stage after global route changes it.

Run 1: the platform's layer RC
------------------------------

Run 1 was the first run through routing, with no setup margins, a hold margin
of 5 ps and the platform's ``setRC.tcl``. It routed with no violations, and
the extracted slack came out far better than the estimate::

    endpoints 1000
    within_15_ps 61
    mean_difference_ps -40.7
    median_difference_ps -34.0
    p90_abs_difference_ps 74.2
    worst_extracted_ps 41.5
    worst_global_route_ps 5.8

The difference is the estimate minus the extracted slack, so the estimate was
pessimistic by 41 ps on average. Three causes showed in the data:

- The global routes are 24% longer than the detailed ones (198,112 um against
  159,466 um).
- The platform's capacitance per micron is above this partition's. A least
  squares fit of each net's extracted capacitance on its routed length by
  layer gives 0.132, 0.156, 0.159, 0.157 and 0.154 fF/um on M2 to M6, where
  the platform has 0.185, 0.154, 0.189, 0.172 and 0.176. Its figures come from
  other designs, whose routing is denser than this partition's 15% of the
  tracks.
- The error differs by path. Split by endpoint, the slot macros' inputs read
  72 ps pessimistic (294 of the 1,000), the scan-enable pins 22 ps (602) and
  the datapath registers 44 ps (95). The capture clock arrived 21 ps later in
  the estimate, with a spread of only 2.6 ps, so the tree adds little.

On one path into slot 12 the estimate was 118 ps late, most of it on the
shared write-data net (57.3 fF estimated against 41.9 fF extracted) and in the
cells that it slows::

    estimate   57.3   68.2   48.1 1102.4 v place3032/Y (BUFx10_ASAP7_75t_L)
    extracted  41.9   53.0   45.3 1014.0 v place3032/Y (BUFx10_ASAP7_75t_L)
    estimate                      1198.2   data arrival time
    extracted                     1080.7   data arrival time

Tuning the layer RC
-------------------

The global routes of run 1 were estimated again with other layer RC and held
to the same extracted slacks (1,000 endpoints):

================================================ ========= ===============
layer RC                                         within 15 mean difference
================================================ ========= ===============
platform                                         83        -38.9 ps
platform x 0.85                                  554       -10.5 ps
platform x 0.80                                  381       -1.5 ps
fitted capacitance and resistance per micron     540       -8.2 ps
per-layer search from platform x 0.85 (chosen)   606       -13.1 ps
================================================ ========= ===============

The chosen scales, on the platform's capacitance and resistance, were M2 0.85
and 1.10, M3 0.80 and 0.90, M4 to M6 0.85 and 0.85. The technology set-up
writes them into ``build/tech/rc.tcl`` (``RC_SCALE`` in flow/tech_setup.py).

Runs 2 and 3 with these scales
------------------------------

On their own checkpoint estimates, runs 2 and 3 read far fewer endpoints
within 15 ps than the search had promised:

========================= ========= ========= ========= =========
run                       within 15 mean      median    p90 abs
========================= ========= ========= ========= =========
2 (incremental routes)    321       -5.0 ps   +8.9 ps   49.9 ps
3 (fresh route, then one  307       -7.1 ps   +0.8 ps   52.7 ps
repair round)
========================= ========= ========= ========= =========

Split by endpoint, run 3's estimate was 46 ps pessimistic on the slot macros'
inputs (315 endpoints) and 16 ps optimistic on the scan-enable pins (563). The
search above had used a fresh global route of the repaired netlist, and so
does a fresh route of run 2's netlist (599 within 15 ps, scan-enable pins
+6 ps). The incremental routes that the repairs leave make the difference, so
the global-route stage now ends on a fresh route (npe_partition_route_1.rst).

A second search, from these scales on run 3's netlist and its extraction,
moved 515 endpoints within 15 ps to 590. The scales on the platform's figures
are now M2 0.68 and 1.10, M3 0.80 and 1.17, M4 0.85 and 0.94, M5 0.85 and 0.85,
M6 0.68 and 1.02 (capacitance, then resistance).

Run 4 with the second scales
----------------------------

Run 4, the sign-off run (npe_partition_route_2.rst), ended its global-route
stage on a fresh route and read::

    endpoints 1000
    within_15_ps 280
    mean_difference_ps +1.7
    median_difference_ps +9.8
    p90_abs_difference_ps 34.7
    worst_extracted_ps 0.4
    worst_global_route_ps 13.4

The slot macros' inputs still read 26 ps pessimistic (354 endpoints), and the
scan-enable and clock-gate enable pins now read 19 ps optimistic (540). The
second scales gained on run 3's routes and lost on run 4's, so the search
fitted that netlist more than the flow. Run 5 put the first scales back
on the same flow and read 224 within 15 ps (mean -2.7 ps, median +9.5 ps), so
neither set of scales gets near 900 on the stage's own estimate.

No layer RC brings 90% within 15 ps, because one scale per layer can't serve
both the long buses into the slot macros and the short enable trees, and each
group spreads by 10 to 12 ps on its own. What is left is the global router's
route length near the macros, not the RC per micron. The miss stands in
``signoff/pending`` as ``rc_correlation``.

Route 4 against its own extraction
----------------------------------

Before changing anything we took route 4's own databases apart. Its
global-route checkpoint (``5_2_grt.odb``) was loaded with the flow's
``rc.tcl`` and estimated again with ``estimate_parasitics -global_routing``,
which gives back the stage's ``grt_endpoints.txt`` to the last digit when the
stage's two corners are loaded. The routed database was extracted as the
correlation run does it. Nets were compared through the global route's
segments (``write_global_route_segments``), the routed lengths
(``report_wire_length -detailed_route``) and the two SPEF files, and paths
stage by stage with ``report_checks``. To tell which nets carry the error, we
read back SPEF files in which one class of nets had its extracted parasitics
and every other net its estimate.

The port budgets
~~~~~~~~~~~~~~~~

The correlation run loaded the slow corner alone, and the global-route stage
loads slow and fast. The partition's port budgets refer to the register whose
clock arrival lies nearest the mean over the loaded corners, so the two runs
timed the ports against different registers
(``u_slot_bank.accumulator[10]_reg`` with the slow corner alone,
``u_datapath.g_gate[1].next_pipe[64]_reg`` with both). On the same extraction
the input delay of ``scan_en`` moved by 14.1 ps::

    slow corner alone     200.00  462.48 v input external delay
    slow and fast         200.00  448.38 v input external delay

So every endpoint fed from an input port read 14 to 15 ps optimistic in the
comparison, whatever the parasitics. This was most of the 19 ps on the
scan-enable and enable pins. The correlation run now loads the global-route
stage's corners (commit 8274424). On route 4, ``make correlate-npe_partition``
now reads::

    endpoints 1000
    within_15_ps 487
    within_pct 48.7
    mean_difference_ps -6.9
    median_difference_ps -3.8
    p90_abs_difference_ps 31.2
    max_abs_difference_ps 61.9
    worst_extracted_ps 14.5
    worst_global_route_ps 13.4

Against the same run with the slow corner alone:

=================== ========= ========= ========= ========= ==============
comparison          within 15 mean      median    p90 abs   worst extracted
=================== ========= ========= ========= ========= ==============
slow corner alone   280       +1.7 ps   +9.8 ps   34.7 ps   +0.4 ps
stage's corners     487       -6.9 ps   -3.8 ps   31.2 ps   +14.5 ps
=================== ========= ========= ========= ========= ==============

The endpoints then split as follows (difference is estimate minus extraction):

========================== ========= ========= ========= =========
endpoints                  count     mean      spread    within 15
========================== ========= ========= ========= =========
slot macros' inputs        399       -24.8 ps  11.5 ps   26
scan-enable pins           441       +4.8 ps   11.3 ps   350
clock-gate enable pins     25        +10.7 ps  14.4 ps   23
register data pins         135       +4.9 ps   15.9 ps   89
========================== ========= ========= ========= =========

The slot macros' inputs (mostly ``wd_in``) stay 25 ps pessimistic. On
``wd_in[22]`` of slot 3 the estimate reads 30.3 ps less slack. The clock is
9.7 ps later at launch and 6.6 ps later at capture, so it nearly cancels. The
data path is 27.2 ps later, spread over some fifteen weak cells that each
drive a short net (cap, slew, delay, time)::

    estimate     1.97   71.35   61.29  405.43 ^ _24347_/Y (XOR2xp5_ASAP7_75t_R)
    extracted    1.80   66.63   59.03  393.06 ^ _24347_/Y (XOR2xp5_ASAP7_75t_R)
    estimate     1.90   97.37   63.10  608.66 ^ _24359_/Y (AOI22xp33_ASAP7_75t_R)
    extracted    1.78   92.00   59.55  585.87 ^ _24359_/Y (AOI22xp33_ASAP7_75t_R)

Which nets carry the error
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row gives the estimate with one class of nets put back to its extracted
parasitics (route 4, stage's corners, 1,000 worst endpoints):

================================= ====== ========= =========== ===========
nets taken from the extraction    nets   within 15 macro mean  scan spread
================================= ====== ========= =========== ===========
none                              0      488       -24.8 ps    11.2 ps
clock nets                        484    483       -25.0 ps    11.6 ps
nets on a macro pin               1,652  492       -24.4 ps    11.2 ps
signal nets under 5 um routed     21,458 830       +2.0 ps     11.2 ps
signal nets of 5 to 20 um         2,507  521       -24.2 ps    10.8 ps
signal nets of 20 um and more     2,171  571       -27.3 ps    2.1 ps
================================= ====== ========= =========== ===========

The macro group's offset lives in the short nets, and the scan-enable group's
spread in the long ones. The clock tree, the macro pins' own nets and their
pin access change next to nothing.

Short nets: the pin stubs
~~~~~~~~~~~~~~~~~~~~~~~~~

The global route's segments are not longer than the detailed route. The 24%
of run 1 came from the route guides (201,023 um in route 4), which the
estimate does not use. The segments that it does use run 2% short of the
routed wire, on nets of every length:

============== ====== ========== ========== ========= ========= ==========
routed length  nets   segments   routed     C est.    C extr.   est./extr.
============== ====== ========== ========== ========= ========= ==========
under 2 um     16,842 14,179 um  13,838 um  3,328 fF  2,256 fF  1.48
2 to 5 um      4,756  14,418 um  14,968 um  2,360 fF  2,426 fF  0.97
5 to 20 um     2,652  24,941 um  25,874 um  3,634 fF  4,249 fF  0.86
20 um and more 2,370  104,256 um 106,916 um 14,875 fF 17,326 fF 0.86
============== ====== ========== ========== ========= ========= ==========

The extracted capacitance is 0.16 fF per routed micron in every row, coupling
included (53% of it). The estimate starts each segment at a gcell centre and
then adds, for every pin, a wire from the pin to its gcell centre on the layer
above the pin (M2 for the cells, through a V1). On a two-pin net of 0.45 um
routed, the 0.57 um segment is joined by two such stubs of 0.32 and 0.30 um::

    *D_NET _09959_ 0.148453
    2 _09959_:2 _09959_:3 0.0289869     (M2 segment, 0.57 um)
    4 _29680_:B _09959_:2 0.0332699     (stub, V1 and 0.32 um of M2)
    5 _29679_:Y _09959_:3 0.0323037     (stub, V1 and 0.30 um of M2)

Over the partition the stubs come to 28,479 um (0.32 um a pin) and 3,574 fF,
15% of the estimated wire capacitance and 47% of it on nets under 2 um. A
least squares fit of each net's extracted capacitance on its segment length
by layer and its stub length gives 0.162, 0.171, 0.160, 0.154 and 0.157 fF/um
on M2 to M6 and 0.026 fF/um on the stubs, so the stub wire is not in the
layout. The layer scales were pulled down to 0.68 to 0.85 of the platform to
pay for the stubs, which leaves the long nets 14% short.

Long nets: the scan-enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan-enable pins hang off a buffer tree whose nets carry 36 to 86 fF and
10 to 40 ps of wire delay to a sink. Their total capacitance agrees within 6%,
but the wire delay to a given sink differs by up to 10 ps either way, because
the detailed route joins the sinks in another order than the global route's
Steiner tree (slew, wire delay, time)::

    estimate   117.43   26.86  842.76 v place4289/A (BUFx10_ASAP7_75t_L)
    extracted  136.93   35.80  844.75 v place4289/A (BUFx10_ASAP7_75t_L)
    estimate   117.97   22.32  939.66 v u_datapath.input_i_pipe[9]_reg/SE
    extracted  135.53   32.48  950.20 v u_datapath.input_i_pipe[9]_reg/SE
    estimate   138.44   15.78  984.60 v u_datapath.ge_next_pipe[4]_reg/SE
    extracted  133.17   10.12  975.69 v u_datapath.ge_next_pipe[4]_reg/SE

Over the 19,201 sinks of the nets of 20 um and more the Elmore wire delay
agrees on average (3.46 ps against 3.51 ps), but for sinks beyond 20 ps the
estimate is 19% low with 8.4 ps of spread. No RC per micron moves one sink of
a net and not its neighbour.

What else was checked
~~~~~~~~~~~~~~~~~~~~~

- Tile size. The gcells are 0.57 um. ``global_route`` builds this grid itself
  and replaces one written into the database beforehand (a 0.285 um grid was
  tried, on the checkpoint and on the tree database), and this OpenROAD build
  has no setting for it.
- Layer assignment. The segments by layer against the routed wire are M2
  38,676 against 33,984 um, M3 54,063 against 56,313, M4 23,068 against
  29,159, M5 14,084 against 14,265 and M6 27,903 against 27,874 um.
- Via resistance. The detailed route has 247,477 vias against the global
  route's 147,216. Via resistance raised by that ratio (1.7 times the
  platform's) moves the scan-enable group by 8.6 ps and leaves its spread
  alone.

Projections on route 4's checkpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row re-estimates route 4's checkpoint and compares it with route 4's
extraction by the correlation run's rule, at the stage's corners. The last
column shifts each of the four endpoint groups by its own mean first, which no
layer RC can do, and so bounds what any scale could reach. Fitted C is the fit
above. Fitted R comes from the same kind of fit on each net's extracted
resistance, 0.0387, 0.0354, 0.0189, 0.0155 and 0.0095 kOhm/um on M2 to M6.

=================================== ========= ========= ========== ========== ==========
estimate                            within 15 mean      macro mean scan mean  groups centred
=================================== ========= ========= ========== ========== ==========
platform layer RC                   210       -42.3 ps  -73.3 ps   -13.7 ps   831
first scales                        453       -16.7 ps  -42.8 ps   +5.6 ps    813
second scales (the flow's)          487       -6.9 ps   -24.8 ps   +4.8 ps    832
second scales, via R x 1.7          456       -12.0 ps  -27.5 ps   -3.8 ps    840
fitted C                            142       -39.2 ps  -63.7 ps   -18.7 ps   824
fitted C, stub C taken out          585       -6.2 ps   -16.4 ps   -0.9 ps    850
fitted C and R, stub C taken out    587       +1.0 ps   -14.0 ps   +12.6 ps   869
=================================== ========= ========= ========== ========== ==========

The stub capacitance was taken out of the estimate's own SPEF
(``estimate_parasitics -spef_file``), which the stage can't do with layer RC
alone. Note that this SPEF leaves out the pin side of each stub's capacitance,
which was put back in the mixed files of the table above. With the long nets
as extracted the centred bound is 952, so the scan-enable tree's wire delays
are what stops the estimate short of 900.

Outcome
~~~~~~~

No change that the data supports reaches 900 of 1,000. The best figure on the
stage's own estimate is 487 (route 4, correlation run at the stage's corners),
and the best projection 587 with a stub-free estimate that the flow's layer RC
can't form. The cause of the miss is in two parts:

- The estimate adds a pin-to-gcell stub of 0.32 um a pin, which the layout
  does not have, and the short nets of the slot banks' accumulate paths read
  25 ps slow through it.
- The long nets of the scan-enable tree reach their sinks in another order
  than the global route, which spreads those endpoints by 11 ps.

The flow keeps the second scales, and route 4 stays the sign-off database,
since nothing in the partition changed. The only flow change is the
correlation run's corners. Shorter nets in the scan-enable tree would cut its
wire delays and their spread, but they change the netlist and can't be judged
on route 4's checkpoint, so they were not tried. No flow stage was rerun for
this section, and the figures above are re-estimates on route 4's netlist.

Fourth attempt
--------------

The fourth attempt takes the pin stubs out of the nets that they dominate.
After the global-route estimate, every signal net whose pins span less than
5 um (half perimeter of the pin boxes) is estimated again from its Steiner
tree, as at placement, with the wire RC of ``rc.tcl`` (0.173 fF/um and
0.0323 kOhm/um). Such a net lies within a gcell or two, so the stubs make
up a large share of its global-route estimate. Longer nets and the clock
nets keep the global route and the second scales. On route 4 the rule takes
21,664 of the 26,620 routed nets. OpenROAD does it net by net with
``est::set_parasitics_src placement`` and ``est::estimate_parasitic_net``.

The other remedies for the stubs were read in the global router's source and
not run. This release has no setting for the tile size (see What else was
checked), and the stub runs from the pin to the gcell centre whether the pin
position is the shape's or an access point from ``pin_access``, so access
points would not remove it.

The functional-mode baseline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route 4's endpoint tables predate the functional mode, so we estimated route
4 again in a scratch session. Its global-route checkpoint (``5_2_grt.odb``)
was routed afresh with the stage's settings (clock nets on M4 to M6,
adjustment 0.25 on M2 to M6, 50 congestion iterations) at the stage's
corners, and ``write_endpoint_slack`` wrote the table. The fresh route came
to 201,023 um like the stage's, and its table matches the one estimated from
the checkpoint's saved guides to the last digit. flow/correlate.tcl,
unchanged, then held route 4's routed database to that table and to the
attempt's. Both runs use the current constraints, so the figures differ from
the section above, and route 4's worst extracted endpoint reads -1.3 ps (a
clock-gate enable) against +14.5 ps there. The baseline reads::

    endpoints 1000
    within_15_ps 377
    within_pct 37.7
    mean_difference_ps -10.8
    median_difference_ps -16.1
    p90_abs_difference_ps 32.2
    max_abs_difference_ps 86.5
    worst_extracted_ps -1.3
    worst_global_route_ps 0.1

Without the scan-enable pins, the slot macros' inputs and the register data
pins fill the 1,000 endpoints, and the macro group's 23 ps of pessimism
decides the figure.

Results on route 4
~~~~~~~~~~~~~~~~~~

Both estimates against route 4's extraction, on the same 1,000 endpoints:

=================================== ========= ========= ========= ========= =========
estimate                            within 15 mean      median    p90 abs   max abs
=================================== ========= ========= ========= ========= =========
global route (the flow's)           377       -10.8 ps  -16.1 ps  32.2 ps   86.5 ps
short nets from their Steiner tree  769       +3.2 ps   +0.4 ps   21.7 ps   90.3 ps
=================================== ========= ========= ========= ========= =========

By endpoint group (spread is the standard deviation of the difference):

============ ====================== ===== ========= ========= ======= =======
estimate     endpoints              count within 15 mean      spread  p90 abs
============ ====================== ===== ========= ========= ======= =======
global route slot macros' inputs    528   51        -22.9 ps  12.9 ps 33.1 ps
global route register data pins     432   295       +1.7 ps   17.5 ps 26.1 ps
global route clock-gate enable pins 40    31        +14.2 ps  16.1 ps 39.9 ps
short nets   slot macros' inputs    528   466       -5.0 ps   10.9 ps 15.6 ps
short nets   register data pins     432   271       +12.2 ps  14.4 ps 25.6 ps
short nets   clock-gate enable pins 40    32        +13.1 ps  15.1 ps 38.5 ps
============ ====================== ===== ========= ========= ======= =======

On ``wd_in[22]`` of slot 7 the estimate moves from 25.3 ps pessimistic to
8.5 ps. The nets agree with the endpoints. Their total capacitance, with the
estimates at SS and the extraction with its coupling, is as follows:

============== ====== ============ ========= ========= ================ ===========
pins span      nets   global route Steiner   extracted global/extracted Steiner/ext.
============== ====== ============ ========= ========= ================ ===========
under 5 um     21,664 5,778 fF     5,066 fF  4,821 fF  1.20             1.05
5 um and more  4,956  18,419 fF    21,763 fF 21,435 fF 0.86             1.02
============== ====== ============ ========= ========= ================ ===========

On the short nets the Steiner estimate also errs less net by net (0.059 fF of
spread against 0.089 fF).

What is left
~~~~~~~~~~~~

The rest of the error lies in the nets of 5 um and more. With the short nets
from their Steiner tree and every other net from route 4's extraction, read
back as SPEF at the stage's corners, 997 of the 1,000 endpoints lie within
15 ps (mean -4.1 ps, register data pins +0.1 ps with 5.0 ps of spread). Those
nets read 14% light in the global-route estimate, because the second scales
were pulled down to pay for stubs that the short nets no longer carry, and
the register data pins now read 12 ps optimistic through them. This figure
was counted against the extracted slacks of the correlation run's table,
which are rounded to 0.1 ps. Note that the SPEF that OpenROAD writes for the
global-route estimate leaves out the pin half of each stub's capacitance
(1,787 fF of 24,197 fF at SS), so a mix read back from it reads optimistic
(725 within 15 ps against 769 in the session).

The stage with the change
~~~~~~~~~~~~~~~~~~~~~~~~~

The change calls the short-net estimate after each fresh route at the end of
the global-route stage, so the margin check, the reports and
``grt_endpoints.txt`` all see it. The stage was run in scratch with and
without it from route 4's tree database (``5_1_cts.odb``) under the current
constraints:

=================================== ========== ==========
global-route stage                  unchanged  with change
=================================== ========== ==========
cells added in the margin round     80         102
cells                               26,627     26,649
global route                        203,303 um 203,567 um
setup WNS at the checkpoint         +16.9 ps   +41.5 ps
hold WNS at the checkpoint          +14.1 ps   +16.3 ps
=================================== ========== ==========

Both took the extra repair round, and neither meets the 20 ps hold margin at
the checkpoint from this database. The two WNS figures come from
different estimates, so only the cells compare directly. The layouts differ
from the margin round on, and these stage runs were not routed or extracted.

Outcome
~~~~~~~

Taking the short nets from their Steiner tree doubles the endpoints within
15 ps on route 4 (377 to 769) and removes most of the macro group's
pessimism, but it stays short of 900. It isn't worth a rebuild on its own.
The figure on route 4 needs none, since the stage's estimate is reproduced
exactly from its checkpoint, and the same scratch re-estimate can be run on
the databases of the next clean build. What stops it now is the long nets'
capacitance under the second scales. A layer fit on those nets alone, with
the stub capacitance out of the short nets, is the next step, and it can be
judged the same way before the flow is rebuilt.

What was not checked:

- The 5 um limit was chosen from the net classes above and not varied.
- Hold at FF was not compared against extraction.
- The estimate for a netlist repaired under the change was not routed, so
  its correlation rests on route 4's netlist.
- The CUGR router (``global_route -use_cugr``) and ``pin_access`` were not
  run.

Stage margins
-------------

Each checkpoint's margin covers the setup slack that the 1,000 worst endpoints
lose between it and the next point at which the flow can repair, at the 90th
percentile (a loss is the earlier slack minus the later one). The figures are
from run 1, with the chosen layer RC for the global-route estimate.

================================ ======== ======== ======== ========
from, to                         mean     median   p90      margin
================================ ======== ======== ======== ========
placement, clock tree            -3.7     -15.0    +20.2    20 ps
clock tree, global route         +21.0    +20.8    +31.7    30 ps
global route, extracted          -13.1    -7.0     +10.4    10 ps
================================ ======== ======== ======== ========

The placement step compares ideal clocks with the built tree before any
repair. The margins are the p90 figures rounded to 5 ps, and they are set in
flow/flow.mk (``SETUP_MARGIN``, ``CTS_SETUP_MARGIN``, ``GRT_SETUP_MARGIN``).
``make margins-npe_partition`` gives the same table for a run
(``reports/margins.txt``). Run 4 met every margin:

=============== ====== ============ =================== ====================
checkpoint      margin WNS in run 4 run 4 loss, p90     run 4 loss, mean
=============== ====== ============ =================== ====================
placement       20     +38.1        +26.0               -2.2
clock tree      30     +30.9        +28.4               +10.5
global route    10     +13.4        +20.6               -6.9
=============== ====== ============ =================== ====================

The losses of run 4 are its own, from its checkpoint files, and the
global-route row compares at the stage's corners (+28.4 and +1.7 ps with the
slow corner alone). Its global-route loss is above the margin at the 90th
percentile, on the scan-enable tree, whose extracted slack is still positive
(+7.8 ps at sign-off). A flow that keeps these scales needs a global-route
margin of 20 ps.
Hold is repaired at FF to a margin of 15 ps, at the tree and at global route.
Run 1, repaired to 5 ps, read +2.4 ps at global route, -4.1 ps extracted in the
final stage and -8.0 ps in sign-off's timing (``hold/func/FF``, 18 endpoints,
all on slot macro write data). A partition also reads a few ps worse inside the
top than alone.

Route 6, the release partition
------------------------------

Route 6 is the partition of both release runs, built by the clean ``make
signoff`` at 0b89c16 with the functional-mode endpoint tables and the margins
of the stage margins record. ``make correlate-npe_partition`` on it, in the
functional mode at the global-route stage's corners, gives::

    mode func (scan_en low), corners slow fast, worst setup endpoints of clk_core by extracted slack
    endpoints 1000
    within_15_ps 596
    within_pct 59.6
    mean_difference_ps -0.2
    median_difference_ps -2.3
    p90_abs_difference_ps 26.5
    max_abs_difference_ps 108.2
    worst_extracted_ps 21.1
    worst_global_route_ps 35.7
    # group endpoints within_15_ps mean_ps p90_abs_ps
    group clock_gate_enable 27 15 +22.2 62.7
    group flop_D 409 301 +6.2 24.1
    group macro_input 564 280 -6.0 26.5

The slot macros' inputs are the largest group and the least well estimated,
and the clock-gate enables read 22 ps optimistic on average.

The fourth attempt on route 6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's estimate was not changed for route 6. ``make
correlate-short-npe_partition`` measures the fourth attempt on it without a
rebuild: flow/short_nets.tcl reads the global-route checkpoint, estimates
every net from its saved guides as the stage does, and then estimates the
signal nets whose pins span under 5 um again from their Steiner tree;
flow/correlate.tcl then holds the routed database to that table. The target
stops unless the saved guides give the stage's own table byte for byte; with
one slack of the stage's table changed, it stopped there. On a copy of the
partition folder of release run 3 (route 6, built at f09ade5 from an empty
build folder), with the target at 488f849, the saved guides gave the stage's table, 22,005 nets were estimated again,
and the worst estimated slack moved from +35.7 to +43.3 ps::

    mode func (scan_en low), corners slow fast, worst setup endpoints of clk_core by extracted slack
    endpoints 1000
    within_15_ps 752
    within_pct 75.2
    mean_difference_ps +9.2
    median_difference_ps +6.6
    p90_abs_difference_ps 28.8
    max_abs_difference_ps 110.3
    worst_extracted_ps 21.1
    worst_global_route_ps 43.3
    # group endpoints within_15_ps mean_ps p90_abs_ps
    group clock_gate_enable 27 14 +24.4 60.0
    group flop_D 409 246 +15.1 31.5
    group macro_input 564 492 +4.2 18.0

As on route 4, the short nets take most of the slot macros' pessimism away
(280 to 492 of 564 endpoints within 15 ps, mean -6.0 to +4.2 ps), and the
register data pins read more optimistic (301 to 246 within 15 ps, mean +6.2
to +15.1 ps), through the long nets' layer capacitance that the second
scales set low. The figure, 752 of 1,000, stays short of 900, so the flow
keeps its estimate and the requirement stays open in signoff/pending with
the flow's figure, 596. The clock-gate enables are not moved by either
estimate.

Route 7
-------

Release run 4 built route 7, with the spare cells and the hold repair that
repeats until the legal or freshly routed database keeps 20 ps. Its flow
estimate puts 508 of the 1,000 worst endpoints within 15 ps, against 596 on
route 6, and the slot macros' inputs lost the most (193 of 566 against 280
of 564, mean -10.5 against -6.0 ps). Why they moved was not studied. The
short-net estimate, run in the trial build of route 7, whose final DEF equals
the release run's byte for byte (``make correlate-short-npe_partition``),
reads::

    within_15_ps 751
    mean_difference_ps +6.7
    group clock_gate_enable 23 12 +21.2 55.8
    group flop_D 411 248 +15.0 31.5
    group macro_input 566 491 +0.1 17.2

which is route 6's figure again (752). The requirement stays open with the
flow's figure, 508.
