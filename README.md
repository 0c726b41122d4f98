pawnee-npe
==========

pawnee-npe is the conductance-based neuron population engine of a
brain-simulation chip. Eight hardened partitions each advance 256
Hodgkin-Huxley neurons per timestep, with their state, a gate table and
sixteen delay slots of synaptic input in 144 SRAM macros in all. A top level
takes a 64-bit packet stream from the network on chip, carries events and
configuration to the partitions along a central spine, and merges their
spikes into a 32-bit stream back to the network. It is built on ASAP7 at
1.0 GHz with the project's own Yosys and OpenROAD flow.

<img src="doc/generated/pawnee_npe_layout.png" width="640" alt="pawnee_npe route 5: the eight partitions, the spine's cell area and its track use">

Release 1.1
-----------

Release 1.1 is declared at f09ade5. Its `make signoff` run, from a fresh
clone with no build folder at 8 threads (release run 3, runs/release_1.rst),
took 2 h 57 min and gave the figures below. Both levels pass the sign-off
command, and every check of the project's own passes: scan shift through
every chain, the four-state and power-up run, SLVT share, utilization, flat
timing of both levels at every corner and mode, the IR sum and the clock
tree. Every stage margin of the partition was met at its checkpoint.

One flow requirement is open. The partition's RC correlation puts 596 of
the 1,000 worst endpoints within 15 ps of their global-route estimate,
against 900, after four attempts; the fourth, measured without a rebuild,
puts 752 there. It stands in `signoff/pending`, and `make signoff` reports
it as open. The sign-off command does not judge this flow requirement, so
`signoff run --release` gives SIGNOFF PASS on both levels, with the lock
compared on release run 3 (29 checks on the partition, 30 on the top). Sign-off times the extracted layout, so the open
item concerns the flow's own estimates only.

Release 1.0, declared at 8a80175, rested on release run 2, whose build
folder was seeded from release run 1. Release run 3 rebuilt the same two
databases from nothing (npe_partition route 6 and pawnee_npe route 5, equal
line for line). Besides documents and the figures that the sign-off
command's record check holds (runs/signoff.csv, from release run 2), release
1.1 changes only the partition's sign-off load entry, which now holds the
constraints to the 15 fF output load budget.

RTL freeze is declared at d60472b: the RTL has not changed since.

Targets and results
-------------------

All figures are from release run 3 (npe_partition route 6, pawnee_npe route
5) unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | partition: setup +21.1 ps at SS, hold +0.5 ps at FF; top: setup +29.9 ps at SS, hold +7.9 ps at FF; flat across both levels: setup +23.2 ps at SS, hold +5.7 ps at FF, six corner and mode sessions pass | sign-off command, scripts/flat_timing.tcl |
| NoC clock | 800 MHz | met in the top's sign-off timing | sign-off command |
| tick to done | 550 core cycles | 548 | bench workload |
| one partition's event rate | 2.01 core cycles an event | 1.987 | bench workload |
| event lead over a tick | 14 core cycles | 3 | bench workload |
| partition utilization | 56% | 56.2% | scripts/utilization.tcl |
| SLVT share | at most 32% a level | partition 12.2%, top 0.8% | scripts/vt_mix.tcl |
| partition cells | about 27,000 | 21,514 synthesized, 26,258 routed | sign-off command |
| top cells | about 14,000 | 7,504 synthesized, 12,773 routed | sign-off command |
| static IR drop | 3% a rail (partition 1%, top 2%) | partition 0.44%, top 1.11%, sum 1.55% (VDD) | sign-off command, scripts/ir_total.py |
| power at TT on the workload | none | partition 31.5 mW, engine 254.6 mW | sign-off command |
| scan | full scan, chains by clock domain | 4 chains in the partition and 6 at the top shift clean on the final netlists | scripts/scan_shift.sh |
| stage margins | met at each checkpoint, above the loss after it | placement 30 ps (+44.8), tree 30 ps (+37.2), global route 25 ps (+35.7) | make margins-npe_partition |
| RC correlation | 15 ps for 90% of 1,000 endpoints | 59.6% (596 of 1,000); open | make correlate-npe_partition |
| outline | 56% utilization | partition 152.604 x 140.4 um (21,425.6 um2), die 651.132 x 325.62 um (212,021.6 um2) | sign-off goals |

The SRAM macros have a single typical timing view, derated by 10%, so every
figure that crosses a macro rests on it, and the top's figures rest on the
partition's views.

Known weaknesses
----------------

- The partition's RC correlation misses the requirement (596 of 1,000 within
  15 ps). The estimate's pin-to-gcell stubs read the slot macros' short input
  nets pessimistic. Estimating the nets under 5 um from their Steiner tree
  reached 769 of 1,000 on route 4 and 752 on route 6
  (`make correlate-short-npe_partition`), and the long nets' layer
  capacitance is the next cause (runs/npe_partition_correlation.rst).
- The build folder names the kit's files by absolute path
  (`build/tech/tech.tcl`), so a copied build folder reads the original's
  files and its stage stamps differ from a fresh build's.
- Hold at FF is thin at the partition's ports: +0.5 ps on `rst_n`, timed from
  the mean clock arrival with no outside delay. The flat timing, with the
  spine's real launch, reads +5.7 ps. The partition's hold margin of 20 ps
  was not met at its tree (+17.8 ps) and global-route (+13.0 ps) checkpoints.
- The four-state check is optimistic wherever the RTL branches on an unknown.
  Its power-up part catches 13 of 15 registers taken out of their reset on
  scratch copies; `read_valid` and `above` are not caught, and some removed
  resets show only under one of the six fills (runs/xcheck.rst).
- The partition's mutant draw is caught at 26 of 30 against an 85% bar, with
  no margin, and the catches of the newest bench steps rest on one seed of the
  corners run. The four survivors cannot be seen at any port
  (runs/bench_mutants.rst).
- The ECO stage (flow/eco.tcl) plans its repair on the estimate, so a pin
  over its limit only on the extraction can stay over after its route. Shown
  on route 3 with the pin budgets, it inserted 421 buffers, routed 1,243 nets
  again to 0 router violations, and left 4 capacitance and 2 slew pins over,
  and the router's repair passes moved 285 nets it had not stripped
  (runs/pawnee_npe_eco.rst). It had no work in either release run.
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
| `make check-targets` | floorplan and scan targets of the placed levels |
| `make signoff` | both levels to GDS, the correlation and margins, the sign-off command on each, and the project's own checks; 2 h 57 min from an empty build folder at 8 threads (release run 3) |
| `make handoff` | the hand-off views of both levels into build/handoff |
| `make doc-pins`, `make doc-pictures` | the pin tables and layout pictures of the integration notes |
| `make model` | Murphi model check of the slot pipeline |

The test command is `make ci`.

Hand-off views
--------------

`make handoff` builds the views of both levels for their users into
`build/handoff`, from the final databases and the sign-off outputs
(`SIGNOFF_OUT_npe_partition` and `SIGNOFF_OUT_pawnee_npe`, by default
`build/signoff/LEVEL`). It reruns no flow stage when the databases are current.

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
