Spike enable bench
==================

Rev B's bench is release 1.2's bench with ``bench.patch`` applied to the copy
that ``make revb-src`` makes. The patch changes the testbench, its run list and
both reference models, and leaves release 1.2's own files as they are.

Changes
-------

- Both reference models take an engine packet with target 01 as the spike
  enable. It is all ones after a core reset and kept at a NoC reset, and a
  write under the configuration rule applies to the next step. A partition
  whose bit is clear still sweeps, and none of its spike words may reach the
  port. A write that a NoC reset may have lost leaves every bit unknown, and
  the partitions of unknown bits go unchecked until the next write.
- The dropped packets of the corners and random runs use engine targets 10
  and 11 only.
- The random run also writes enables under the configuration rule: all ones,
  all zeros or a random byte.
- The reset runs write an enable with at least one partition off beside the
  engine number before the pulse. In the first step after it, neuron 240 + p
  must fire in exactly the partitions p that are enabled: all of them after
  a core reset, the written ones after a NoC reset alone.
- A directed run, ``+test=spike_enable +seed=11``, takes the place of
  ``+test=random +seed=11``, so the run list stays at twelve.

The directed run
----------------

Each round arms neurons spread over the sweep in every partition to fire on
one event of delay 1. The model checks every spike word, and each round also
compares the neurons of each partition with those it armed.

================================ ============================================
section                          check
================================ ============================================
first step after the reset       no enable written, eight neurons a partition,
                                 all 64 words present
step without spikes              tick to done, the reference below
all on, each partition alone     18 steps, eight of them at 40% ``spk_ready``
off, each alone on, all off
pattern changed between steps    8 random patterns, some written twice, some
                                 taken five core cycles ahead of the tick
engine targets 10, 11 and 00     packets behind the enable carrying its
                                 complement, zeros and ones in bits 7 to 0
every spike dropped              all 2,048 neurons fire with every partition
                                 off, done at most two cycles after a step
                                 without spikes, with ``spk_ready`` high and
                                 held low
two partitions on                all 2,048 neurons fire, 512 words, tick to
                                 done within 550 + 512 x 1.25 core cycles
behind a backlog                 enable taken five cycles ahead of the tick
                                 behind 24 weightless events to one partition
write in a sweep                 outside the rule: a falling bit gives a
                                 non-empty prefix of the partition's spikes, a
                                 rising bit a non-empty suffix
resets                           core alone after all zeros, NoC alone, both
================================ ============================================

The two cycles of the dropped step cover the last neuron's spike, which still
passes the partition's spike FIFO, and the sweep's start in either phase. The
tick of that step waits 60 core cycles after the rows are written, because a
step command waits for held configuration. Without the wait the step read 543
cycles against 538.

To change the patch, we keep release 1.2's four files under ``a/`` and the
edited copies under ``b/`` of a scratch folder, and write the patch with
``git diff --no-index --no-prefix a b``. ``make revb-src`` then checks that it
applies.

Results
-------

``make revb-src revb-bench`` passed all twelve runs at eeebce7, with 20.8 s of
wall time in the runs together on a shared machine (spike_enable 1.6 s,
47 us simulated). The sign-off runs below were made at 044ca79 with four
threads, the draws of seeds 2 and 3 on the same bench::

    signoff run signoff/pawnee_npe_spike_enable.toml --only lock,design,bench,coverage,mutants --out build/signoff_revb -j 4

========== =============== ============== ================ ==================
seed       coverage        mutants, all   mutants, control survivors
========== =============== ============== ================ ==================
default    680 of 680      29 of 30       20 of 20         15
           lines, 291 of
           291 branches
2          the same        28 of 30       17 of 20         18, 25, 91, 92, 94
3          not run         28 of 30       19 of 20         5, 28, 98
========== =============== ============== ================ ==================

Three mutants of the draws lie in rev B's logic, and all three were caught:
the decoder's enable write with its head and step terms held at zero
(default 31, random run), bit 2 of the enable's reset value in the spine
(default 5, spike_backpressure run) and the gated spike valid of partition 4
held at zero (seed 3, 16, volley run). No draw placed a mutant in the decode
of the target field itself.

Every survivor lies in logic that rev B does not change, and each was drawn
and explained on release 1.2 with the same number (Bench coverage and
mutants, the first run of the top level and "Draws on seeds 2 and 3"). None
changes what a port shows, except seed 2 survivor 94, which changes only when
``ev_ready`` falls. We read those reasons and did not repeat their
experiments on rev B.

Each new check was seen to fail. With release 1.2's RTL the new bench fails
reset_noc, random 10 and spike_enable on the model's check, and passes the
other nine runs. A copy of the bench with one input of each new check broken
failed at that check: the armed neurons of one partition, the all-zeros
write, the 60-cycle wait, the volley bound and count, the write in a sweep and
the order of its prefix, the step without spikes, the model's drop of
disabled partitions, and the reset runs' expected pattern and word count.

Not checked: the gate-level runs, since no rev B netlist was built, and the
enable's setting by ``scan_en``, which the bench holds low in every run.
