npe_partition route 4 and 5: the sign-off run
=============================================

Run 4 is the first run whose sign-off failed only on the partition's mutant
bar, which belongs to the bench (``signoff/pending``). Against run 3 it keeps a
35% slew margin at global route, ends the global-route stage on a fresh route
after its last repair round, and uses the layer RC of the second search
(npe_partition_correlation.rst). Placement and the clock tree came out exactly
as in runs 2 and 3.

Flow: ``make final-npe_partition`` at 8 threads, then ``signoff run
signoff/npe_partition.toml --out build/signoff/npe_partition -j 8 --record``.

Checkpoints
-----------

Setup at SS and hold at FF, in ps, as each stage's own estimate gives them
(ideal clocks at placement, placement parasitics at the tree, global routes
after it). The extracted row is sign-off's.

=============== ====== ======= ====== ======= ======= ==========
checkpoint      margin WNS     TNS    hold    time    area (um2)
=============== ====== ======= ====== ======= ======= ==========
placement       20     +38.1   0.0    +18.0   38 s    2,783.1
clock tree      30     +30.9   0.0    +6.7    233 s   3,216.4
global route    10     +13.4   0.0    +12.1   130 s   3,248.6
detailed route  n/a    n/a     n/a    n/a     1340 s  3,248.6
final, signoff  n/a    +7.8    0.0    +6.0    76 s    3,248.6
=============== ====== ======= ====== ======= ======= ==========

Synthesis, floorplan, grid and global placement took 22, 8, 7 and 62 s, and
fill 10 s. Every checkpoint met its margin. Global routing had no overflow
(15% of the tracks in use), the detailed router ended with 0 violations after
seven iterations, and no net breaks an antenna rule (the kit has none).

Corners
-------

=========== ========= ========= ========= =========
mode        setup SS  setup TT  setup FF  hold FF
=========== ========= ========= ========= =========
func        +7.8      +226.5    +346.4    +6.0
shift       +6307.8   +6526.5   +6646.4   +6.0
=========== ========= ========= ========= =========

Hold at SS and TT is +31.2 and +20.3 ps. The worst setup path is the input
budget of ``spk_ready`` into a clock gate's enable (+7.8 ps), the next the
multiplier's product into the partial-sum register (+18.6 ps). The worst hold
is the accumulate path into a slot macro's write data (+6.0 ps).

Sign-off's own figures: clock latency 235 ps at SS, skew 49 ps over all
registers, port registers within 20 ps of the mean (limit 50 ps), clock-pin
slew 44.7 ps at TT (limit 60 ps), IR drop 0.36% (limit 1.0%) at 31.5 mW, of
which 22.5 mW is the macros', 0 DRC markers beyond the 20,775 that stock blocks
also carry, LVS clean, 161,384 um of signal wire and 247,477 vias. The layout
picture (M3 to M6) is ``img/npe_partition_final.png``.

The verdict line, with the electrical row of run 3 still on the pending list::

    SIGNOFF FAIL npe_partition (not signed off): 25 passed; failed: electrical;
      open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals,
      faults, record

The one failure was that row, under which nothing failed any more. On the
rebuilt database (below), with the row removed::

    SIGNOFF OPEN npe_partition (not signed off): 26 passed; open: mutants;
      not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant bar (23 of 30 caught, 76.7% against 85%) is all that is open, and
it belongs to the bench.

Run 5: the first scales again
-----------------------------

Run 4's thin setup comes from the second layer RC, so run 5 went back to the
first scales and kept everything else. Its checkpoints read +38.1, +30.9 and
+22.4 ps (hold +12.7 ps at global route), and the final stage gave setup
+39.4 ps at SS and hold +0.6 ps at FF. Sign-off then failed hold by less than
a ps on one endpoint::

    fail hold/func/FF: -0.000661 ns (at least 0),
      u_slot_bank.accumulator[26]_reg/QN to u_slot_bank.g_slot[1].u_sram.u_macro/wd_in[26];
      1 of 7513 endpoints miss, by 0.000661 ns in all

Its correlation read 224 of the 1,000 worst endpoints within 15 ps. The flow
went back to the second scales, and the database that sign-off judges was
rebuilt with them (``make final-npe_partition`` at 8 threads). The rebuild
gave run 4 again, to the byte in ``6_final.odb``, and the same sign-off
figures.

What the run left
-----------------

- Setup at SS is +7.8 ps, against +44.1 ps in run 3. The new layer RC reads
  the scan-enable and clock-gate enable paths 19 ps optimistic, so global
  route stopped repairing them at +13 ps. Hold at FF rose from +1.1 to +6.0 ps.
- The RC correlation misses: 280 of the 1,000 worst endpoints within 15 ps
  (npe_partition_correlation.rst).
- The partition's views for the top (``make abstract``) come from this
  database. The partition was not timed inside the top here.

.. image:: img/npe_partition_final.png

Sign-off with the bench's datapath edge steps
---------------------------------------------

The same database, judged again after the corners run of the bench gained its
datapath edge steps (bench_mutants.rst), gives SIGNOFF PASS with 27 checks
passed and 7 not applicable (``signoff run signoff/npe_partition.toml -j 4
--record`` on dba8a8e)::

    PASS  mutants      2 of 2 items passed, 969 s
    PASS  drc          3 of 3 items passed, 820 s
    SIGNOFF PASS npe_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure that it records in runs/signoff.csv is the same as before, setup
+7.8 ps at SS and hold +6.0 ps at FF among them. The project's own checks on
the final netlist and database passed too: four scan chains of 811 and 812
flops shift clean, SLVT 12.3% of 25,859 cells, utilization 56.0%, and the
four-state run reads all 27 control outputs known in 2,585 samples. The RC
correlation still misses (487 of 1,000), so the partition meets one of the
two flow requirements.
