pawnee_npe route 3: the top's sign-off database
===============================================

Route 3 runs the top from its power grid on with the fixes of route 2's
record (0a1e0bf): M9 straps of 2.0 um, event and spike pins 8 um from the
partitions' sides, and a 50% slew margin at global route. It was built by
``make final-pawnee_npe`` at 8 threads on the partition's route 4 views.

=================================== ============ ============
figure                              route 2      route 3
=================================== ============ ============
placement setup WNS                 n.a.         +25.3 ps
tree setup / hold WNS               +29.0 / 15.0 +19.6 / 15.0
global route setup / hold WNS       +55.8 / 14.8 +46.5 / 14.4
detailed route                      85 min       68 min, 0 violations
ECO stage                           not run      nothing to repair
final setup at SS / hold at FF      +39.7 / +9.1 +34.8 / +4.2
slew pins over (final, extracted)   2            0
=================================== ============ ============

The ECO stage found no pin over a limit on the extracted route and left the
database as it was, so its detailed route was not exercised on this run.

Sign-off
--------

``signoff run signoff/pawnee_npe.toml -j 8 --record`` on it (its run 3)
failed only on rows of the pending list that no longer failed (slew, DRC
and the missing record), and every other check passed::

    SIGNOFF FAIL pawnee_npe (not signed off): 27 passed; failed: drc, electrical, record; not applicable: frozen, antenna, rebuilt, faults

================================== ======================================
figure                             run 3
================================== ======================================
setup at SS, func                  +34.8 ps
hold at FF, func                   +4.2 ps (partition spike output into
                                   the spine's first skid register)
slew pins over                     0
DRC rules beyond stock blocks      0 (436 of 2,178 windows)
LVS, routing, antenna, grid        pass
IR drop VDD / VSS                  1.10% / 1.04% (2% allowed at the top)
power                              254.1 mW at TT on the workload
port registers off their mean      12.8 ps at worst
clock-pin slew at TT               39.9 ps
mutants                            28 of 30, control 20 of 20
================================== ======================================

The rows were taken off the list, and the next full run on the same database
(``-j 10 --record`` on 03d3afb) gave::

    SIGNOFF PASS pawnee_npe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures are those of run 3.

The project's own checks on this database:

- Scan shift through all six chains of the top with the eight partitions'
  netlists linked in (6,488 to 6,496 flops in chains 0 to 3, 2,293 in chain 4
  and 461 in chain 5): every bit arrives after its chain's length.
- Clock tree, per level, corner and mode: the SDC sets no clock-path slew
  limit, so the script reports. At FF the top's clk_core pins sit 135.5 to
  279.1 ps from the root, the early end being the partitions' clock pins,
  whose own trees add the rest; clk_noc spreads by 11.8 ps.
- IR drop of partition and top added per rail: 1.46% on VDD and 1.37% on
  VSS, against 3%.
- SLVT: 1.0% of the top's 11,355 cells.
- Flat timing: setup -34.3 ps at SS in func mode on the same two clock-gate
  enables of partition 4 as in route 2 (route 2 read -26.1 ps). The other
  five sessions pass, hold +6.0 ps at FF at worst::

      flat func slow: FAIL, setup WNS -34.3 ps TNS -57.3 ps, hold WNS 33.4 ps TNS 0.0 ps
      flat func fast: PASS, setup WNS 293.8 ps TNS 0.0 ps, hold WNS 6.0 ps TNS 0.0 ps

  The spine drives the partition's ``spk_ready`` pin through a BUFx2
  (``place2473``), and the partition's input buffer then takes 87.7 ps,
  against 34.7 ps in the partition's own run, whose constraints give the port
  a sharp edge. The top meets the partition's 300 ps input budget, so only
  the edge is off. The fix is a transition limit on every partition input in
  the top's constraints, equal to the edge that the partition was signed off
  with, which rebuilds the top from synthesis.
