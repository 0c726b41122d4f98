pawnee_npe clock tree 1: the partitions' insertion delay
=======================================================

The top clocks 2,323 registers of its own on ``clk_core``, 483 on
``clk_noc``, 83 clock gates and the eight partitions' ``clk_core`` pins. A
partition's views give the clock tree path to its registers (slow view of the
routed partition: 145.5 ps least, 236.4 ps greatest), so the top's registers
must be clocked that much after the partition's pin for the boundary paths to
see the budgets that the partition was built to.

What the stock tree did
-----------------------

``clock_tree_synthesis`` with insertion delay on put the partitions and every
clock gate on one macro tree::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 82 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 239 sinks.

It clustered the partition pins with the gates, clocked the pins at 310 to
369 ps and then padded the register tree to match the greatest insertion
delay on top of that. The registers arrived between 310 and 812 ps (mean
710 ps) at SS, and the first setup repair pass started from -442 ps. We
stopped that run.

Fix
---

The tree is now built in ``flow/cts_pawnee_npe.tcl`` in three parts:

- The partitions' pins come off the net while the tree builder builds the
  register tree, then get a trunk along the middle of the spine: a BUFx12f
  root at the centre, one for each half and a tap for each column of
  partitions, which drives the south pin and the mirrored north pin above it.
- The registers are delayed by a chain of BUFx4 ahead of their tree's root
  until their mean arrival at SS is the partitions' pin arrival plus the
  middle of the view's least and greatest insertion delay. The middle is
  taken because the partition's port budgets count from its mean arrival.
- The tick and done registers sit at the west end of the spine, beside their
  pins. The tree builder clocked them 130 ps after the others (``done_reg``
  at 607 ps against a mean of 479 ps), which fails the 50 ps port-register
  spread, and ``tick`` then needed 140 ps of hold. They get a branch of their
  own: a root at the centre, a repeater halfway and a buffer beside them, with
  its own delay chain to the registers' mean. Without the repeater the west
  buffer's input had a 410 ps edge against the 320 ps limit.

The long-wire repair of the tree builder used SLVT buffers that are not in the
technology set-up's clock list. Every buffer outside that list is now marked
don't-use while the tree is built.

Two faults of the constraints showed once the clock was propagated:

- ``scan_en`` into the ``clk_noc`` flops fell under the 1 ns crossing bound,
  which with a built tree counts the reference register's 500 ps of latency
  into the input delay (-74 ps after repair). In the flow mode only, those
  paths now get the same two core cycles as the multicycle on ``scan_en``.
- Almost every scan input needs a hold buffer (2,235 endpoints at a 15 ps
  margin), since the top's chains run from flop to flop. Hold repair stopped
  at its default share of 20% of the cells (``RSZ-0060``); the top allows 40%.

Results
-------

Figures at SS unless marked, placement parasitics, views of the routed
partition:

================================== ============== ==============
figure                             stock tree     own trunk
================================== ============== ==============
register arrival                   310 to 812 ps  416 to 447 ps
register mean, SS / FF             710 ps / n.a.  433.0 / 263.2 ps
partition pins, SS / FF            310 to 369 ps  243.3 / 157.6 ps
pins plus middle insertion, SS/FF  n.a.           435.2 / 266.9 ps
worst port register off the mean   n.a.           13.8 ps (FF 20.8)
setup WNS after repair             not reached    +29.0 ps
hold WNS after repair              not reached    +15.0 ps
hold buffers                       n.a.           2,214
================================== ============== ==============

The own-trunk column is the committed flow (a511abe); global route on it gave
+11.0 ps setup and +15.0 ps hold with no overflow. The balance holds at FF too
(3.7 ps), so the chain of delay buffers scales with the tree.

.. image:: img/pawnee_npe_cts.png

The picture shows the placed top after the tree: partitions in blue-grey,
trunk and west-branch buffers in red with their nets drawn straight from
driver to load, the delay chains in green, tree buffers and gates in blue,
hold buffers in yellow and other cells in grey.

Not checked
-----------

Clock-pin slew at TT and the port registers' spread with routed parasitics
are read at the final stage and by sign-off. The balance rests on the views of
the routed partition; a new partition database gives new views, and the chains
are sized again on every run.
