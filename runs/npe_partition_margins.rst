npe_partition stage margins
===========================

Each checkpoint of the partition's flow repairs setup to a margin that must
cover the slack lost before the next point at which the flow can repair. A
loss is the earlier slack minus the later one, over the 1,000 worst endpoints
of the later point, and the margin covers its 90th percentile. Every figure
here is in the functional mode at SS, the mode that sign-off times at 1 GHz,
with ``scan_en`` held low while the endpoint tables are written
(flow/endpoints.tcl). The scan-enable pins, which sign-off never times at
1 GHz, are in none of the tables.

Derivation from route 4
-----------------------

Route 4's tables were written in the flow's mode, with ``scan_en`` free, and
its scan-enable pins made up 515 of the 1,000 worst endpoints at extraction.
Without the scan pins (``SE`` and ``SI``), its losses were:

=============================== ========== ========== ==========
from, to                        p90 (ps)   old margin new margin
=============================== ========== ========== ==========
placement, clock tree           +25.0      20         30
clock tree, global route        +18.7      30         30
global route, extracted         +12.3      10         25
=============================== ========== ========== ==========

The global-route row compares at the stage's corners (slow and fast). It
reads +17.7 ps with the slow corner alone, and the global-route loss of the
functional endpoints is the least settled of the three, so we set that
margin to 25 ps. The hold margin went from 15 to 20 ps, since the flat timing
of both levels reads a partition's hold a few ps worse than its own run.

The signed-off run
------------------

The clean ``make signoff`` run at 0b89c16 (npe_partition route 6) gives
(``reports/margins.txt``, written by ``make margins-npe_partition``)::

    step           margin   wns_ps endpoints  mean_ps median_ps   p90_ps   max_ps  verdict
    placement          30    +44.8      1000     -5.1     -9.9    +21.4   +117.7  met
    clock_tree         30    +37.2      1000     +1.7     +2.1    +12.9    +25.7  met
    global_route       25    +35.7      1000     -0.2     -2.3    +23.5   +108.2  met

Every setup margin is met at its checkpoint and covers the loss after it.
The global-route margin has the least room, 1.5 ps over the 90th percentile.
The script fails a margin that its checkpoint misses or that the loss after
it exceeds; given the same reports with a global-route margin of 20 ps, it
printed ``margins: FAIL, global_route p90 loss 23.5 ps over its margin of
20 ps`` and exited 1.

Hold was not met at its margin. The checkpoints read +17.8 ps at the tree
and +13.0 ps at global route against 20 ps, after the stage's extra round of
repair, and the final stage read +5.7 ps at FF on extracted parasitics. The
loss from global route to extraction was 7.3 ps at the worst endpoint. The
margin check of flow/margins.tcl covers setup only.

Hold margins
------------

The stage margins now check hold as they check setup, at the tree and
global-route checkpoints, where hold is repaired at both corners. The
tree's hold is compared with the first estimate of the global-route stage,
and the global-route hold with the correlation run's extraction, over the
1,000 worst endpoints of the later one. The flow also times hold at the
partition's inputs from the BUFx4 driver that sign-off uses
(``set_driving_cell -min``), and keeps the 80 ps edge for setup.

Both stages missed the margin on route 6 for the same reason. A round of
hold repair reached 20 ps, and the database that followed it read less: the
tree stage repaired to 19.1 ps and legalized to +17.8 ps, and the global
route stage repaired to 20.0 ps and its fresh route read +13.0 ps, on the
slot macros' data inputs. Each stage now repeats its last round, up to three
times, until the legal placement or the fresh route keeps the margin.

On the trial build of 21c29ed (npe_partition route 7, which carries the
spare cells), each stage needed two rounds. The tree stage inserted 302, 63
and 1 hold buffers and ended at +20.0 ps; the global-route stage inserted 60
and 1, then 18 and 3 after its fresh routes, and ended at +20.0 ps::

    step         check   margin   wns_ps endpoints  mean_ps median_ps   p90_ps   max_ps  verdict
    placement    setup       30    +44.8      1000     -5.0     -9.9    +21.4   +117.7  met
    clock_tree   setup       30    +37.2      1000     +0.9     +2.0    +12.3    +25.2  met
    global_route setup       25    +35.7      1000     -2.8     -7.6    +21.5   +115.5  met
    clock_tree   hold        20    +20.0      1000     +5.5     +3.3    +14.1    +29.0  met
    global_route hold        20    +20.0      1000     +0.2     -0.0     +3.3    +11.1  met
    margins: PASS, each setup and hold margin met at its checkpoint and above the 90th percentile of the loss after it

The margin of 20 ps covers the measured losses: 14.1 ps at the 90th
percentile from the tree to global route, and 3.3 ps from global route to
extraction. We kept it, since the partition's hold inside the top reads 4 to
6 ps worse than alone, and the final stage of route 7 read +12.1 ps.

The check was seen to fail on bad inputs. With a hold margin of 25 ps it
printed ``margins: FAIL, clock_tree hold WNS 20.0 ps under its margin of
25 ps; global_route hold WNS 20.0 ps under its margin of 25 ps`` and exited
1. On a copy of the reports with a line ``u_x/D twelve`` added to the
global-route hold table it printed ``margins: FAIL, unparsed line in
.../grt_hold_endpoints.txt: u_x/D twelve``, and without the correlation
run's hold table ``margins: FAIL, no .../correlation_hold_endpoints.txt``.
