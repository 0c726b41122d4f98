pawnee-npe
==========

pawnee-npe is the conductance-based neuron population engine of a
brain-simulation chip. Eight hardened partitions each advance 256
Hodgkin-Huxley neurons per timestep, with their state, a gate table and
sixteen delay slots of synaptic input in 144 SRAM macros in all. A top level
takes a 64-bit packet stream from the network on chip, carries events and
configuration to the partitions along a central spine, and merges their
spikes into a 32-bit stream back to the network. It is built on ASAP7 at
1.0 GHz with the project's own Yosys and OpenROAD flow. The engine is not
signed off, because the partition's RC correlation misses its requirement
(see Targets and results).

<img src="doc/generated/pawnee_npe_layout.png" width="640" alt="pawnee_npe route 6: the eight partitions, the spine's cell area with its spare cells, and its track use">

Release 1.3
-----------

Release 1.3 is declared at 82841bd. It is release 1.2's base with rev B's
partition spike enable (an engine packet with target 01 loads it; a
partition whose bit is 0 keeps running and its spikes are dropped) made in
metal on the top's spare cells. The partition and every cell of the top stay
release 1.2's. Only M1 via enclosures, V1 to V4 and M2 to M5 change, and V5
and M6 to M9 with their vias are release 1.2's.

Its `make signoff` run (release run 7, run record "Release 1.3 sign-off
runs") started from a fresh clone of 82841bd with no build folder and an
empty HOME at 12 threads, on a host at 2.0 GHz. It built both levels again
equal to release 1.2 byte for byte and was stopped during the top's
sign-off. The patched top was then built in the run's folder from a
checkout of the same commit, and `make signoff` was started again there.
Its build steps found every stage current, and it ended with `make
signoff: OPEN, 1 of 30 steps fail only on items listed in signoff/pending`.
The open step is the partition's RC correlation, as in release 1.2. The
partition, release 1.2's top and the patched top gave SIGNOFF PASS, the
patched top with 30 checks, among them the frozen check (no cell added,
removed, moved or resized), equivalence with rev B's synthesis, DRC and
LVS. Every check of the project's own passed on every level, the
floorplan, pin and scan targets included. `signoff run --release` gives
SIGNOFF PASS on all three with the lock compared, and `make handoff`
builds the views.

How the change is made: the RTL and bench changes are patches in
`eco/spike_enable`, which make applies to a copy, so the release's own files
still build the base. The ECO stage checks the rebuilt base against release
1.2's DEF digests on both levels, synthesizes rev B as the equivalence
reference, maps the patch, written against release 1.2's nets, onto the
nearest free spares (80 of 240), routes only the changed nets on M2 to M5
with every other wire held, and writes the patched top. It has its own
sign-off configuration (`signoff/pawnee_npe_spike_enable.toml`) with a frozen
table and goals of no cell added, removed, moved or resized, and at most 150
nets rerouted (run record "pawnee_npe rev B: the spike enable in metal").
`make handoff` builds the views of the patched top by default, and
`HANDOFF_TOP=base` those of release 1.2.

Release 1.2
-----------

Release 1.2 is declared at 5578fb5. Its `make signoff` run, from a fresh
clone of 5578fb5 with no build folder and an empty HOME at 12 threads
(release run 5, run record "Release 1.2 sign-off runs"), took 2 h 58 min and ended with
`make signoff: OPEN, 1 of 15 steps fail only on items listed in
signoff/pending`. Both levels gave SIGNOFF PASS with their spare cells in,
and every check of the project's own passed: scan shift through every
chain, the four-state and power-up run, SLVT share, utilization, flat timing
of both levels at every corner and mode, the IR sum and the clock tree.
Every stage margin of the partition, setup and hold, was met at its
checkpoint. On that run's build, `signoff run --release` gives SIGNOFF PASS
on both levels with the lock compared (29 checks on the partition, 30 on
the top), and `make handoff` builds the views. Run 5 built both databases
again equal byte for byte to those of release run 4, at 0a861e3, which had
failed only the top's record check before the record was renewed.

One flow requirement is open. The partition's RC correlation puts 508 of
the 1,000 worst endpoints within 15 ps of their global-route estimate,
against 900, after four attempts; the fourth, measured without a rebuild,
puts 751 there. It stands in `signoff/pending`, and `make signoff` reports
it as open. Sign-off times the extracted layout, so the open item concerns
the flow's own estimates only.

Release 1.2 changes these since release 1.1:

- Spare cells in both levels for a metal-only change: 288 in twelve clusters
  over the partition's datapath and accumulate channel, 240 in ten along the
  top's spine (specification, "Spare cells"; integration notes, "Spare
  cells").
- The partition's hold is timed from the BUFx4 input driver that sign-off
  uses, hold repair repeats until the tree and global-route checkpoints keep
  the 20 ps margin, and the stage margins check hold. The partition's hold at
  FF rose from +0.5 to +12.1 ps.
- The top's ECO stage repairs what the sign-off command's own extraction of
  the routed top shows over (run record "pawnee_npe ECO stage on a database with work").
- Paths inside the build folder are relative, so a copied build folder
  reads its own files.
- Four bench tests from two more mutant draws on each level
  (run record "Bench coverage and mutants").
- The count of the router's own DRC markers is gone. The sign-off command's
  routing check passes on both levels with 0 rule violations and 0 shorts.

Release 1.1, at f09ade5, rests on release run 3 (run record "Release sign-off runs"), a
clean `make signoff` that gave SIGNOFF PASS on both levels.

RTL freeze is declared at d60472b: the RTL's logic has not changed since.
b5ad898 corrected one comment in `rtl/npe_step_ctrl.sv`, and both levels and
rev B synthesize to the same netlists as before it (release run 7).

Targets and results
-------------------

All figures are from release run 7 (npe_partition route 7 and pawnee_npe
route 6, equal byte for byte to those of release runs 4 and 5, and the
patched top of rev B) unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | partition: setup +10.8 ps at SS, hold +12.1 ps at FF; top: setup +100.3 ps at SS, hold +12.8 ps at FF; patched top: setup +68.8 ps at SS, hold +14.6 ps at FF; flat across both levels, with either top: setup +12.9 ps at SS, hold +12.1 ps at FF, six corner and mode sessions pass | sign-off command, scripts/flat_timing.tcl |
| NoC clock | 800 MHz | met in the top's sign-off timing | sign-off command |
| tick to done | 550 core cycles | 548 | bench workload |
| one partition's event rate | 2.01 core cycles an event | 1.987 | bench workload |
| event lead over a tick | 14 core cycles | 3 | bench workload |
| partition utilization | 56% | 56.3%, spare cells counted | scripts/utilization.tcl |
| SLVT share | at most 32% a level | partition 12.0%, top 1.1% | scripts/vt_mix.tcl |
| partition cells | about 27,000 | 21,514 synthesized, 26,588 routed, 288 of them spares | sign-off command |
| top cells | about 14,000 | 7,504 synthesized, 13,121 routed, 240 of them spares | sign-off command |
| static IR drop | 3% a rail (partition 1%, top 2%) | partition 0.44%, top 1.11%, sum 1.54% (VDD) | sign-off command, scripts/ir_total.py |
| power at TT on the workload | none | partition 31.5 mW, engine 254.6 mW | sign-off command |
| scan | full scan, chains by clock domain | 4 chains in the partition and 6 at the top shift clean on the final netlists | scripts/scan_shift.sh |
| spare cells | a small change in metal only, on either level | partition 288 in 12 clusters, top 240 in 10, every one free | scripts/spare_table.tcl |
| stage margins | met at each checkpoint, above the loss after it | setup: placement 30 ps (+44.8), tree 30 ps (+37.2), global route 25 ps (+35.7); hold: tree and global route 20 ps (+20.0, +20.0) | make margins-npe_partition |
| RC correlation | 15 ps for 90% of 1,000 endpoints | 50.8% (508 of 1,000); open | make correlate-npe_partition |
| floorplan and pins | 2:1 outline, partitions in two rows of four along the spine, channels at most 10 um, event and spike ports north, tick and done west, macros R0 or MY, layers M1-M6 and M1-M7 | met on the final databases of the partition, release 1.2's top and the patched top (release run 7) | scripts/check_targets.tcl |
| outline | 56% utilization | partition 152.604 x 140.4 um (21,425.6 um2), die 651.132 x 325.62 um (212,021.6 um2) | sign-off goals |

The SRAM macros have a single typical timing view, derated by 10%, so every
figure that crosses a macro rests on it, and the top's figures rest on the
partition's views.

Known weaknesses
----------------

- The partition's RC correlation misses the requirement (508 of 1,000 within
  15 ps on route 7). The estimate's pin-to-gcell stubs read the slot macros'
  short input nets pessimistic. Estimating the nets under 5 um from their
  Steiner tree reached 769 of 1,000 on route 4, 752 on route 6 and 751 on
  route 7 (`make correlate-short-npe_partition`), and the long nets' layer
  capacitance is the next cause (run record "npe_partition RC correlation and stage margins").
- The partition's worst setup path, +10.8 ps at SS, runs from a register
  behind a clock gate to one on the register tree, whose trees meet only in
  their mean arrival, through a hold cell that a short path from the same
  launch needed. One trunk for both lost 10 ps of WNS elsewhere at the tree
  and global route, so the flow keeps its tree
  (run record "npe_partition clock tree 2: gated and free registers on one trunk").
- The four-state check is optimistic wherever the RTL branches on an unknown.
  Its power-up part catches 13 of 15 registers taken out of their reset on
  scratch copies; `read_valid` and `above` are not caught, and some removed
  resets show only under one of the six fills (run record "Four-state check: power-up fills").
- The partition's default mutant draw is caught at 26 of 30 against an 85%
  bar. Two more seeds on each level reached 30 and 29 of 30 on the partition
  and 28 of 30 twice on the top with four new tests; the survivors left
  change no port, or only the timing of `ev_ready` (run record "Bench coverage and mutants").
  On the patched top, release run 7's default draw caught 28 of 30. Its
  survivor 18, bit 62 of the event FIFO's head word held at 0 in
  `rtl/npe_event_fifo.sv`, has not been analysed and has no test yet.
- The ECO stage has been shown on a scratch copy of the top only, with the
  partition outputs held to 11.2 fF in place of 15. There (ECO 4) it
  buffered the 6 outputs that sign-off's extraction showed over, rerouted
  the 13 nets that it stripped and no other, and the route ended with 0
  router violations in 17 min; sign-off's electrical, routing and timing
  checks passed on the result. The DRC deck and LVS were not run on it.
  Every ECO route of the top stops once with DRT-1231 on one kept
  scan-enable pin, and the stage then routes again in a new session with
  that pin's net stripped. Each route takes at least two passes over the
  whole top (8 to 13 min each at 8 threads). The stage mends with new
  buffers (run record "pawnee_npe ECO stage on a database with work"). With nothing over, as in release runs 4
  and 5, it writes the routed database unchanged.
- `make route-held` routes only a listed set of nets of the routed top and
  holds every other wire, for a change in metal only. On a copy of release
  run 5's top it routed 60 stripped nets again in 16 min, and the nets of
  three reconnected spares in 5 min, at 4 threads and up to 7.5 GB. No
  other net changed, nothing reached M7, and sign-off's routing check passed.
  The ECO stage's DRT-1231 comes from a kept wire on a pin whose access
  points lie just across the edge of a router tile. It does not occur in the
  held route, where no kept net reaches the router with its pins
  ("pawnee_npe held-wire route"). Rev B's change is routed this way: 139
  nets in one try, with M6 to M9 held and confirmed by the frozen check.
- Rev B's mapping could not keep every gate beside what it reads: bit 4's
  last NAND2 sits in sp7, 132 um from its flop, since sp5's two NAND2s serve
  bit 3 and the decode (write setup +246.1 ps at SS). The worst slew of the
  change is 299.8 ps against 320 at SS, on a partial term of the head mux
  that an AO22 with joined inputs reads.
- The four-state shift and capture of the patched top models the partitions
  by their ports, so it judges the top's captures and the partition pins
  behind the enable bits, not the partitions' own registers.
- The timing exceptions, each with its reason in the constraints:
  - `scan_en` is held by case analysis in both sign-off modes, low in func and
    high in shift. The engine's bench fails if `scan_en` rises in a
    functional run.
  - The flows of both levels give paths from `scan_en` two core cycles (and
    the top two core cycles into the clk_noc flops). The scan-shift bench
    fails on any change of `scan_en` less than 2 ns ahead of a clock edge.
  - Paths between clk_core and clk_noc are bounded to one core period with no
    hold check. Each ends on a two-stage synchronizer or a FIFO word held for
    two reader cycles, which sign-off's crossing check passes.
  - The asynchronous reset pins are bounded to one core period to their
    synchronizers, with no hold check.

Building
--------

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and the sign-off command `signoff`, which judges every
level. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`.ci/run`): model tests, unit benches, bench and mutants, the partition through placement, early sign-off of both levels, floorplan and scan targets |
| `make test` | bench, unit benches and model tests |
| `make bench` | every run of the top-level testbench |
| `make final-npe_partition`, `make final-pawnee_npe` | a level to its routed database and GDS |
| `make correlate-npe_partition`, `make margins-npe_partition` | the RC correlation and stage margins of the routed partition |
| `make correlate-short-npe_partition` | the RC correlation against the global-route estimate with the nets under 5 um from their Steiner tree, flow unchanged |
| `make check-targets` | floorplan, pin and scan targets of the placed partition, as CI builds it |
| `make signoff` | both levels to GDS, the correlation and margins, the sign-off command on each and the project's own checks, among them the floorplan, pin and scan targets on each final database, then rev B's change on the rebuilt top with its sign-off and own checks; 2 h 58 min for the base (release run 5) and about 5 h with the change (release run 6) from an empty build folder at 12 threads, and about 10 h on a host at 2.0 GHz (release run 7) |
| `make handoff` | the hand-off views of the partition and of the patched top (release 1.3) into build/handoff; `HANDOFF_TOP=base` for release 1.2's top |
| `make doc-pins`, `make doc-pictures` | the pin and spare tables and the layout pictures of the integration notes |
| `make model` | Murphi model check of the slot pipeline |

The test command is `make ci`.

Hand-off views
--------------

`make handoff` builds the views of both levels for their users into
`build/handoff`, from the final databases and the sign-off outputs
(`SIGNOFF_OUT_npe_partition` and `SIGNOFF_OUT_pawnee_npe`, by default
`build/signoff/LEVEL`). The top's views are those of the patched top of
release 1.3 (from `build/pawnee_npe_spike_enable` and its sign-off outputs);
`HANDOFF_TOP=base` gives release 1.2's. It reruns no flow stage when the
databases are current.

| view | files per level |
|---|---|
| GDS | LEVEL.gds, the top's with the partition's layout merged |
| LEF | LEVEL.lef, abstract with pins, obstructions and supply pins |
| Liberty | LEVEL_{SS,TT,FF}.lib, one corner a session |
| netlist | LEVEL.v without supply pins, LEVEL.pg.v with them |
| SPEF | LEVEL_{SS,TT,FF}.spef, sign-off's extraction |
| SDC | LEVEL_{func,shift}_{SS,TT,FF}.sdc, standalone |

The SDC files hold every port budget as a number relative to the clock, taken
from the clock arrival at the reference register at that corner, so there is
one file a corner. Each is timed again on its own and must give the slacks of
the mode's constraints. Every Liberty view is read back in OpenSTA and every
LEF in OpenROAD, and the merged GDS is held to the partition's own. LVS
compares the GDS with the database, not with a netlist. The kit has no layout
for the fakeram macros, whose cells stay empty in both GDS files.

Documents
---------

- `doc/spec.rst`: the specification, with formats, pipeline, resets, budgets,
  floorplan, clocking and the flow requirements.
- `doc/interface.rst`: what is seen at the ports, for verification.
- `doc/integration.rst`: the block's notes to chip integration.
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/README.rst`: the table of runs and their records.
