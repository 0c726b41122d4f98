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

<img src="runs/img/pawnee_npe_final.png" width="480" alt="routed top level: eight partitions on a central spine">

The engine is **not signed off**. Both levels pass the sign-off command:
the partition's route 4 and the top's route 3 each give SIGNOFF PASS. The
project's own flat timing across both levels misses setup by 34.3 ps at SS,
where the spine drives a partition input with a slower edge than the
partition was signed off with, and the partition's RC correlation misses the
flow requirement (49% of the endpoints within 15 ps, against 90%). Both stand
in `signoff/pending` with their figures and causes.

RTL freeze is declared at d60472b: the RTL has not changed since, and a
change needs a reason from a report, a review or a failing test.

Targets and results
-------------------

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.0 GHz | partition: setup +7.8 ps at SS, hold +6.0 ps at FF; top on the partition's views: setup +34.8 ps at SS, hold +4.2 ps at FF; flat across both levels: setup -34.3 ps at SS, hold +6.0 ps at FF | npe_partition route 4, pawnee_npe route 3, make signoff-flat-timing |
| NoC clock | 800 MHz | met in the top's sign-off timing (clk_noc paths inside the +34.8 ps above) | pawnee_npe route 3 |
| tick to done | 550 core cycles | 548 | bench workload, signoff --only bench |
| one partition's event rate | 2.01 core cycles an event | 1.987 | bench workload |
| event lead over a tick | 14 core cycles | 3 | bench workload |
| partition utilization | 56% | 56.0% | npe_partition route 4, scripts/utilization.tcl |
| SLVT share | at most 32% a level | partition 12.3%, top 1.0% | scripts/vt_mix.tcl, npe_partition route 4 and pawnee_npe route 3 |
| partition cells | about 27,000 | 21,514 synthesized, 25,859 routed | npe_partition route 4 |
| top cells | about 14,000 | 7,504 synthesized, 11,355 routed (with hold and tree buffers) | pawnee_npe route 3 |
| floorplan, pins, macro orientation, scan chains, routing layers | as specified | all met | make check-targets |
| static IR drop | 3% a rail (partition 1%, top 2%) | partition 0.36%, top 1.10%, sum 1.46% (VDD) | sign-off ir on npe_partition route 4 and pawnee_npe route 3, scripts/ir_total.py |
| scan | full scan, chains by clock domain | 4 chains in the partition and 6 at the top shift clean on the final netlists | scripts/scan_shift.sh on npe_partition route 4 and pawnee_npe route 3 |
| RC correlation | 15 ps for 90% of 1,000 endpoints | 48.7% (487 of 1,000) | runs/npe_partition_correlation.rst |
| outline | 56% utilization | partition 152.604 x 140.4 um (21,425.6 um2), die 651.132 x 325.62 um (212,021.6 um2) | npe_partition route 4 |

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
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (scan shift, four-state, SLVT, utilization, flat timing, IR sum, clock tree); hours |
| `make model` | Murphi model check of the slot pipeline |

The test command is `make ci`.

Documents
---------

- `doc/spec.rst`: the specification, with formats, pipeline, resets, budgets,
  floorplan and clocking.
- `doc/interface.rst`: what is seen at the ports, for verification.
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/README.rst`: the table of runs and their records.
