Runs
====

Each row is one flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties, setup
and hold in ps, on the commit named. Placement runs use ideal clocks, so their
hold figures only show the data paths. Area is the standard-cell area without
macros. The records beside this file give the tool lines, the diagnosis and
the fix of each run.

============================ ======== ============= ======== ======== ======= ======== ===== ==========
run                          commit   stage         WNS      TNS      hold    overflow DRC   area (um2)
============================ ======== ============= ======== ======== ======= ======== ===== ==========
npe_partition place 1        e95bd9a  placement     -7.5     -7.5     n/a     n/a      n/a   2,743.2
npe_partition place 2        a713e3a  placement     +12.3    0.0      +18.4   n/a      n/a   2,777.5
npe_partition place 3        ec74a53  placement     +44.1    0.0      n/a     n/a      n/a   not kept
npe_partition route 1        f132979  GDS, final    +41.5    0.0      -8.0    0        0     n/a
npe_partition route 2        914ae39  GDS, sign-off +42.1    0.0      +0.2    0        0     n/a
npe_partition route 3        27b92ad* GDS, sign-off +44.1    0.0      +1.1    0        0     3,239.7
npe_partition route 4        27b92ad  GDS, sign-off +7.8     0.0      +6.0    0        0     3,248.6
npe_partition route 5        940d7d8* GDS, sign-off +39.4    0.0      -0.7    0        n/a   3,239.4
pawnee_npe place 1           9b51dd1  placement     +14.5    0.0      n/a     n/a      n/a   n/a
pawnee_npe place 2           d90cc3e  placement     +22.9    0.0      n/a     n/a      n/a   1,465
pawnee_npe grt 1             a511abe  global route  +11.0    0.0      +15.0   0        n/a   n/a
pawnee_npe route 1           026214c  GDS, sign-off +23.3    0.0      +8.4    0        n/a   1,830.3
pawnee_npe grt 2             27c8cc5  global route  +55.8    0.0      +14.8   0        n/a   1,826.6
pawnee_npe route 2           27c8cc5  GDS, sign-off +40.5    0.0      +9.1    0        1     1,826.6
pawnee_npe route 3           0a1e0bf  GDS, sign-off +34.8    0.0      +4.2    0        0     1,874.4
npe_partition route 6        0b89c16  GDS, sign-off +21.1    0.0      +0.5    0        0     3,292.5
pawnee_npe route 4           0b89c16  GDS, sign-off +33.3    0.0      +2.0    0        0     2,026.9
pawnee_npe route 5           bc83fe3  GDS, sign-off +29.9    0.0      +7.9    0        0     2,031.0
npe_partition route 6, run 3 f09ade5  GDS, sign-off +21.1    0.0      +0.5    0        0     3,292.5
pawnee_npe route 5, run 3    f09ade5  GDS, sign-off +29.9    0.0      +7.9    0        0     2,031.0
npe_partition cts 2          c762f9b  global route  +25.3    0.0      +17.5   0        n/a   3,253.3
npe_partition route 7        21c29ed  GDS, sign-off +10.8    0.0      +12.1   0        0     3,329.9
npe_partition route 7, run 4 0a861e3  GDS, sign-off +10.8    0.0      +12.1   0        0     3,329.9
pawnee_npe route 6, run 4    0a861e3  GDS, sign-off +100.3   0.0      +12.8   0        0     2,069.7
npe_partition route 7, run 5 5578fb5  GDS, sign-off +10.8    0.0      +12.1   0        0     3,329.9
pawnee_npe route 6, run 5    5578fb5  GDS, sign-off +100.3   0.0      +12.8   0        0     2,069.7
pawnee_npe ECO 1             255fc25  ECO, scratch  +34.8    0.0      +7.3    n/a      14    n/a
pawnee_npe ECO 2             ff0bfe3  ECO, scratch  n/a      n/a      n/a     n/a      n/a   n/a
pawnee_npe ECO 3             538d31f* ECO, scratch  +30.3    0.0      +7.8    n/a      0     n/a
pawnee_npe ECO 4             538d31f  ECO, scratch  +30.3    0.0      +7.8    n/a      0     n/a
pawnee_npe held route 1      9a4fa02  held route    n/a      n/a      n/a     n/a      0     n/a
pawnee_npe held route 2      9a4fa02  held route    n/a      n/a      n/a     n/a      0     n/a
rev B trial 1                67e495b* ECO, final    -145.1   -678.6   +34.3   0        0     n/a
rev B trial 2                863839b* ECO, final    -124.0   -455.5   +44.6   0        0     n/a
rev B trial 3                d4125a5* ECO, final    -289.0   -779.7   +34.0   0        0     n/a
rev B trial 4                76a2e70* ECO, final    +51.9    0.0      +34.9   0        0     n/a
rev B trial 5                ef1b028* ECO, final    +53.8    0.0      +37.4   0        0     n/a
rev B trial 6                ef1b028  ECO, final    +61.9    0.0      +38.9   0        0     n/a
rev B trial 7                13747ed* ECO, final    +84.3    0.0      +41.5   0        0     n/a
rev B trial 8                13747ed* ECO, final    +7.5     0.0      n/a     0        0     n/a
rev B trial 9                2c2e0e6  ECO, sign-off +68.8    0.0      +39.1   0        0     2,069.7
rev B, run 6                 26e5132  ECO, sign-off +68.8    0.0      +39.1   0        0     2,069.7
npe_partition, run 7         82841bd  GDS, sign-off +10.8    0.0      +12.1   0        0     3,329.9
pawnee_npe, run 7            82841bd  GDS, sign-off +100.3   0.0      +12.8   0        0     2,069.7
rev B, run 7                 82841bd  ECO, sign-off +68.8    0.0      +14.6   0        0     2,069.7
============================ ======== ============= ======== ======== ======= ======== ===== ==========

Notes on the rows:

- npe_partition place 1 used a trial outline of 156.006 x 140.4 um and gave
  the growth from synthesis to placement from which the final outline was
  derived ("npe_partition placement 1: outline").
- npe_partition place 2 is the Kogge-Stone carry map on the final outline of
  152.604 x 140.4 um ("npe_partition placement 2: adder architecture").
- npe_partition place 3 is the same flow with the routing layers of each level
  set from flow/layers.tcl, on the RTL of that commit. Its summary reads 53.7%
  utilization and 14.6% SLVT cells.
- The partition route rows give sign-off's setup slack at SS and hold slack
  at FF with extracted parasitics, the router's violation count and the DRC
  check's count. Each run routed with no router violation or antenna net,
  and sign-off's DRC, LVS, grid, IR and clock checks passed; run 3 fails only
  two slew pins and the partition's mutant bar ("npe_partition route 1 to 3: hold and slew at sign-off").
  Run 3 reads 55.9% utilization and 0.36% IR drop at 31.5 mW. Route 1's setup
  figure is the final stage's own, as its record says. Run 3 ran on the working tree that 27b92ad then committed with the
  35% slew margin of the next run added (marked with an asterisk).
- npe_partition route 4 fails only the partition's mutant bar once the slew
  row of run 3 is off the pending list. Its setup slack is thinner than run
  3's, because the second layer RC reads the enable paths optimistic at global
  route ("npe_partition route 4 and 5: the sign-off run", "npe_partition RC correlation and stage margins").
- npe_partition route 5 ran on 940d7d8 with the first layer RC scales put
  back (marked with an asterisk), and failed hold at FF by 0.7 ps on one
  endpoint. Its sign-off was stopped there, before the DRC deck. The flow
  keeps the second scales, and the sign-off database is route 4, rebuilt
  ("npe_partition route 4 and 5: the sign-off run").
- pawnee_npe route 1 is the top's first sign-off run. Its DRC count is left
  out, because the GDS put the north row of partitions on the south row, and
  the run failed slew at the port buffers by 329 ps; global route 2 moves the
  port nets onto M7 over the partitions ("pawnee_npe route 1: first sign-off of the top").
- pawnee_npe route 2 failed sign-off on two slew pins and one DRC rule
  (M9.W.5, the 4.8 um M9 straps), and the project's flat timing read
  -26.1 ps at SS on clock-gate enables inside two partitions
  ("pawnee_npe route 2: M7 over the partitions").
- pawnee_npe route 3 is the top's sign-off database. Its first run failed
  only on pending rows that no longer failed, and the second gave SIGNOFF
  PASS; the project's flat timing of both levels still misses by 34.3 ps at
  SS ("pawnee_npe route 3: the top's sign-off database").
- npe_partition route 6 and pawnee_npe route 4 are release run 1, a clean
  ``make signoff`` from an empty build folder at 0b89c16, with the partition
  pin budgets and the functional-mode endpoint tables. The partition gave
  SIGNOFF PASS and met every setup margin, the flat timing of both levels
  passed in all six sessions, and the top failed sign-off on one partition
  output 1.07 fF over its 15 fF budget and on its recorded cell area
  ("Release sign-off runs").
- pawnee_npe route 5 is release run 2, ``make signoff`` on route 6 with the
  top rebuilt from its tree stage, whose repair keeps 20% of capacitance in
  hand (bc83fe3; sign-off steps at 8a80175). Both levels gave SIGNOFF PASS.
  It is the release 1.0 database ("Release sign-off runs").
- The rows marked run 3 are release run 3, a clean ``make signoff`` from an
  empty build folder at f09ade5 in 2 h 57 min. It built both databases again,
  equal line for line to route 6 and route 5, and gave SIGNOFF PASS on both
  levels with every own check passing and every stage margin met. They are
  the release 1.1 databases ("Release sign-off runs").
- npe_partition cts 2 is a trial of one clock tree for the register gates
  and the free registers, rebuilt from the placed database of main at
  af22373, which gave +35.7 ps and +13.0 ps at the same checkpoint. It lost
  10 ps of setup for 4.5 ps of hold and 159 fewer clock buffers, so the flow
  keeps main's tree ("npe_partition clock tree 2: gated and free registers on one trunk").
- npe_partition route 7 is the partition with its spare cells, the hold
  margins checked at the tree and global route, and hold timed from the
  BUFx4 input driver, built at 4 and 6 threads. Both hold margins were met
  (+20.0 ps), the sign-off command passed all 29 checks, and hold at FF rose
  from +0.5 to +12.1 ps. Setup fell to +10.8 ps on the same gated-to-ungated
  path as route 6's worst ("npe_partition stage margins").
- pawnee_npe ECO 1 is the ECO stage on sign-off's own parasitics, run on a
  scratch copy of release run 3's routed top whose partition views hold the
  outputs to 11.2 fF in place of 15. Sign-off's extraction showed two
  partition outputs over, which the stage buffered. Its route ended with 14
  router violations (the DRC column), and sign-off's electrical check then
  failed on a third output that the reroute had lengthened, while routing
  and the rest of timing passed ("pawnee_npe ECO stage on a database with
  work", section "Repair on sign-off's parasitics").
- pawnee_npe ECO 2 is the ECO stage in rounds on the same scratch folder,
  stripping only the nets of its two buffers (4 nets, then the net of a
  DRT-1231 pin). Its route's first pass ended with 6,091 violations, as a
  route of the whole top does (6,098 in release run 3), so the detailed
  router lays the whole top again. The run was stopped in its fourth pass,
  so the row has no figures ("pawnee_npe ECO stage on a
  database with work", section "Rounds and a converging route").
- pawnee_npe ECO 3 is the ECO stage on the same scratch folder after three
  changes: the database is written before each route and a DRT-1231 stop
  resumes from it in a new session, the rows are filled before the route,
  and kept wires lose the tree's non-default rule. It rerouted the 5 nets
  that it stripped and no other, and the route ended with 0 violations; the
  sign-off command's routing and timing checks passed and its electrical
  check failed on a partition output that the stage's ``-violators`` list
  had left out ("pawnee_npe ECO stage on a database with work", section
  "What the router keeps"). It ran on the working tree that 538d31f then
  committed with the full pin list of ECO 4 (marked with an asterisk).
- pawnee_npe ECO 4 is the same stage taking its pins from the full check
  list. It buffered 6 outputs, rerouted the 13 stripped nets and no other,
  routed to 0 violations in 17 min, and the sign-off command's electrical,
  routing and timing checks passed on the result (same record).
- rev B trial 1 to 9 are the spike enable's ECO stage on a scratch copy of
  release run 5's databases, the final stage's own timing at SS ("pawnee_npe
  rev B: the spike enable in metal"). A starred commit ran with the patch of
  the next commit still uncommitted. The DRC column counts the held route's
  router violations after its last try. Trial 8's hold report was not kept.
  Trial 9 also went through the sign-off command (SIGNOFF PASS).
- pawnee_npe held route 1 and 2 are the held-wire route on scratch copies of
  release run 5's top: 60 stripped nets routed again in 956 s, and three
  spares reconnected (12 nets) in 315 s, at 4 threads with a scratch session
  of 7.5 and 3.8 GB. Only the listed nets changed, and the sign-off
  command's routing check found no open, short or rule violation. DRC is its
  rule count; timing was not run ("pawnee_npe held-wire route").
- The rows marked run 4 are release run 4, a clean ``make signoff`` from an
  empty build folder at 0a861e3 in 3 h 23 min at 12 threads, with the spare
  cells in both levels. It built route 7 again byte for byte, and the top's
  route 6. The partition gave SIGNOFF PASS; the top failed only its record
  check, on a setup slack 70 ps better than recorded, and the record was
  renewed at 8331445. Every own check and stage margin passed
  ("Release 1.2 sign-off runs").
- The rows marked run 5 are release run 5, a clean ``make signoff`` from an
  empty build folder at 5578fb5 in 2 h 58 min at 12 threads, with the
  renewed record. It built route 7 and route 6 again, their final DEFs equal
  to run 4's byte for byte, and gave SIGNOFF PASS on both levels with every
  own check and stage margin passing. They are the release 1.2 databases
  ("Release 1.2 sign-off runs").
- rev B, run 6 is release run 6 from a clean clone of 5ae669d: both levels
  built again equal to release 1.2 and signed off, and the patched top equal
  byte for byte to trial 9. Its change steps were run again at 26e5132,
  which adds rev B's synthesis to the stage, and gave SIGNOFF PASS with every
  own check passing ("Release 1.3 sign-off runs").
- The rows marked run 7 are release run 7, ``make signoff`` from a clean
  clone of 82841bd, stopped once during the top's sign-off and started
  again in the same folder. Both final DEFs equal release 1.2's, and the
  partition, the top and the patched top gave SIGNOFF PASS with the same
  figures as release runs 5 and 6. The row rev B, run 7 gives sign-off's
  hold at FF, where the trials and rev B, run 6 give hold at SS ("Release
  1.3 sign-off runs").
- The top rows give clk_core. clk_noc read +117.3 ps in run 1 and +26.7 ps in
  run 2. Both top runs rest on partition views written from the placed
  partition with ideal clocks, so they are estimates ("pawnee_npe placement 1: the scan enable across two levels",
  "pawnee_npe placement 2: logic in the spine").

The floorplan, pin and scan targets were met on the final databases of
release run 7: the partition, release 1.2's top and the patched top
(scripts/check_targets.tcl, the target steps of ``make signoff``). On a copy
of that final top with ``spk_data[0]`` moved to the south edge the script
reported that pin alone and exited 1, and on a copy of the placed partition
with one slot macro turned R180, ``spk_ready`` moved to the south edge and
one scan input cut it reported all three faults.

RTL freeze
----------

The RTL is frozen at d60472b, the last commit that changed the logic of
``rtl/``. b5ad898 corrected a comment in ``rtl/npe_step_ctrl.sv`` on the same
lines, and the netlists of both levels and of rev B are unchanged by it. The
partition's sign-off run and the top's routed runs of this table after it
were made on that RTL, and none of their reports asked for an RTL change.
From here an RTL change needs a reason from a report, a review or a failing
test.

