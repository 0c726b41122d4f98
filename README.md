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

<img src="runs/img/pawnee_npe_place.png" width="480" alt="placed top level: eight partitions on a central spine">

The engine is **not signed off**. Both levels are placed at full size. The
partition is routed to GDS, and its sign-off run (route 4) ends SIGNOFF OPEN
with 26 checks passed and only its mutant bar open. The top has its clock tree and
global route; its detailed route and sign-off are the next work. Every open
item is listed in `signoff/pending`.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | partition sign-off run: setup +7.8 ps at SS, hold +6.0 ps at FF; top +11.0 ps at global route | npe_partition route 4, pawnee_npe grt 1 |
| NoC clock | 800 MHz | top clk_noc +26.7 ps at placement | pawnee_npe place 2 |
| tick to done | 550 core cycles | 548 | bench workload, signoff --only bench |
| one partition's event rate | 2.01 core cycles an event | 1.987 | bench workload |
| event lead over a tick | 14 core cycles | 3 | bench workload |
| partition utilization | 56% | 56.0% routed | npe_partition route 4 |
| SLVT share | at most 32% a level | partition 12.4% routed (route 3), top 1.2% placed | scripts/vt_mix.tcl |
| partition cells | about 27,000 | 21,514 synthesized, 25,771 routed (without taps and fill) | npe_partition route 3 |
| top cells | about 14,000 | 7,485 synthesized, 8,365 placed | pawnee_npe place 2 |
| floorplan, pins, macro orientation, scan chains, routing layers | as specified | all met | make check-targets |
| static IR drop | 3% a rail (partition 1%, top 2%) | partition 0.36% at 31.5 mW; top not measured by sign-off | npe_partition route 4 |
| RC correlation | 15 ps for 90% of 1,000 endpoints | 48.7% (487 of 1,000) on the sign-off run, timed at the global-route stage's corners | runs/npe_partition_correlation.rst |

Figures from placement use ideal clocks, and the top's rest on the
partition's views, so they are estimates. The SRAM macros have a single typical timing
view, so every figure that crosses a macro rests on it.

Building
--------

The project needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, and the sign-off command `signoff`, which judges every level.
`make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `make ci` | the landing checks (`.ci/run`): model tests, unit benches, bench and mutants, the partition through placement, early sign-off of both levels, floorplan and scan targets |
| `make test` | bench, unit benches and model tests |
| `make bench` | every run of the top-level testbench |
| `make place-npe_partition`, `make place-pawnee_npe` | a level through placement |
| `make check-targets` | floorplan and scan targets of the placed levels |
| `make model` | Murphi model check of the slot pipeline |

The test command is `make ci`.

Documents
---------

- `doc/spec.rst`: the specification, with formats, pipeline, resets, budgets,
  floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports, for verification.
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/README.rst`: the table of runs and their records.
