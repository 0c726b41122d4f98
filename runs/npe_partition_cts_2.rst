npe_partition clock tree 2: gated and free registers on one trunk
==================================================================

The partition's worst setup path of release run 3 (+21.1 ps at SS after the
final stage) runs from ``u_datapath.ii_pipe[0]_reg``, which sits behind the
clock gate ``_37287_``, to ``u_datapath.total_q[18]_reg`` on the register tree.
We rebuilt main at af22373 to global route with ``make grt-npe_partition
THREADS=4`` as the baseline. Its tree and global-route summaries equal those of
release run 3 line for line, and so does its global-route endpoint table
(setup +37.2 ps and hold +17.8 ps after the tree, +35.7 ps and +13.0 ps at
global route). We then tried one tree for both kinds of register, first on a
working tree and then as c762f9b, each rebuilt from the tree stage on the same
placed database.

Cause
-----

With insertion delay on, the tree builder takes every sink that is no register
for a macro and builds those sinks a tree of their own. The 53 register gates
went on that macro tree, and the 1,652 free registers went on a second net that
forks off at the clock port::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 53 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1652 sinks.

The two trees share only the port, so a path between a gated and a free
register has no common clock path and gets no reconvergence credit back from
the 5% derates. The latency balancer then meets the two trees' mean arrivals in
whole BUFx12f delays, with three delay buffers on each side
(``delaybuf_8`` to ``delaybuf_10`` ahead of the gates, ``delaybuf_17`` to
``delaybuf_19`` ahead of the registers). The means came out close (255 ps
gated, 258 ps free, late at SS), but the sides spread by 48 and 39 ps. After the
tree, the finding's launch register was clocked at 261 ps (late) and its
capture register at 203 ps (early). Behind each gate the tree builder put two
levels of buffers even for 8 registers, which is 43 to 107 ps of the gated
branch that no other register shares.

The hold cell comes from the short side of the same launch. At FF the path from
``ii_pipe[0]`` to ``total_q[1]`` (a MAJI and two NOR2 gates) was launched at
130.7 ps and captured at 157.1 ps. With 10 ps of uncertainty, 4.6 ps of hold
time and the 20 ps hold margin, it reads 1.3 ps short without the cell that
hold repair added. Hold repair put
``hold7650`` (HB4xp67) on the launch register's QN, which the carry path to
``total_q[18]`` shares. That cell takes 39 ps at FF and 90 ps at SS.

Trial
-----

The trial builds one tree for the gates and the free registers
(``-no_insertion_delay``), so both hang below the same trunk. A gate of up to
40 registers is upsized to ICGx4 and drives its registers unbuffered. From
clock pin to registers, such a gate took 64 ps at SS with the tree builder's
two levels and 28 ps without them. After the tree, each gate moves up its own
branch to the net whose arrival, plus a tap buffer and the gate's own delay,
comes nearest the free registers' mean arrival at SS.
Gates that reach a net through the same branch buffer share one BUFx24 tap
beside it. Three passes then move a gate a level up or down while that brings
its registers nearer the mean. The SRAM gates are handled as before.

Three earlier forms failed. The first two were judged on the tree alone, from a
copy of the stage that stops before repair:

- ``-no_insertion_delay`` alone clocked the gated registers 105 ps after the
  free ones (288 ps against 182 ps, mean at SS). ``-balance_levels`` left the
  tree unchanged.
- Hanging each gate's clock pin on an upper net from where the gate stood
  slowed the free registers by 40 ps and spread them from 30 to 80 ps.
- Moving each gate beside its branch buffer instead put 40 gates on one
  branch net (42 loads), whose next stage took 70 ps in place of about 30. That
  form ran through global route on the working tree (setup +8.7 ps and
  +24.7 ps, hold +20.0 ps and +6.3 ps, 4,002 hold cells at global route), and
  it led to the shared taps.

Figures
-------

Timing is the stage's own report, setup at SS and hold at FF. Latencies are the
clock arrivals at the registers' clock pins, late at SS and early at FF,
estimated from placement after the tree and from the saved guides at global
route. Hold and clock buffers are counted by instance name in the stage's
database (``hold*``, and buffers of the tree). ``report_clock_skew`` is not
used, because it counts the gates' clock pins as sinks.

=============================== ============= ============= ============= =============
figure                          tree, main    tree, trial   grt, main     grt, trial
=============================== ============= ============= ============= =============
setup WNS, SS (ps)              +37.2         +27.8         +35.7         +25.3
setup TNS (ps)                  0.0           0.0           0.0           0.0
hold WNS, FF (ps)               +17.8         +20.0         +13.0         +17.5
free registers, SS (ps)         236 to 275    177 to 225    240 to 283    178 to 233
free registers, mean SS (ps)    258.2         202.7         265.9         208.9
gated registers, SS (ps)        229 to 277    174 to 240    232 to 283    175 to 259
gated registers, mean SS (ps)   254.8         214.1         259.8         220.0
free, gated, mean FF (ps)       132.5, 128.6  102.0, 108.2  137.9, 131.9  106.8, 112.9
SRAM clock pins, mean SS (ps)   316.7         260.4         327.1         268.1
hold cells                      3,349         3,323         3,572         3,588
hold cell area (um2)            341.7         339.1         364.4         366.1
clock buffers                   417           258           417           258
clock buffer area (um2)         142.5         100.1         142.5         100.1
cell area (um2)                 3,266.9       3,223.6       3,292.5       3,253.3
ii_pipe[0] to total_q[18] (ps)  +38.8         +42.2         +49.7         +53.8
=============================== ============= ============= ============= =============

Global route overflowed on no layer in either run. The trial's gated
registers come 6 to 11 ps after the free ones on the mean. Its free registers
spread by 48 to 55 ps and its gated ones by 66 to 84 ps, against 39 to 51 ps on
main.

The worst path
--------------

The path from the finding gains a common trunk of 71 ps at SS, which gives
back 10.4 ps of derate, and its launch now comes 30 ps after its capture in
place of 58 ps::

    main, tree stage
     150.88 ^ delaybuf_9_clk_core/Y (BUFx12f_ASAP7_75t_L)
     208.41 ^ _37287_/GCLK (ICGx1_ASAP7_75t_L)
     261.06 ^ u_datapath.ii_pipe[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     417.19 ^ hold7650/Y (HB4xp67_ASAP7_75t_R)
    1202.89 ^ u_datapath.total_q[18]_reg/CLK (SDFHx1_ASAP7_75t_L)
       0.00   clock reconvergence pessimism
      38.84   slack (MET)

    trial, tree stage
      70.94 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
     114.41 ^ clkbuf_gate_14/Y (BUFx24_ASAP7_75t_L)
     172.70 ^ _37287_/GCLK (ICGx4_ASAP7_75t_L)
     180.34 ^ u_datapath.ii_pipe[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
     366.43 ^ hold5240/Y (HB4xp67_ASAP7_75t_R)
    1150.48 ^ u_datapath.total_q[18]_reg/CLK (SDFHx1_ASAP7_75t_L)
      10.36   clock reconvergence pessimism
      42.17   slack (MET)

It still carries a hold cell, now of 114 ps at SS. The gate's branch came out
early, and at FF ``total_q[1]`` is captured 45 ps after ``ii_pipe[0]`` is
launched (89.6 ps and 134.4 ps), against 26 ps on main.

The trial's worst paths are others. After the tree it is the accumulate path
from ``u_slot_bank.accumulator[3]_reg`` into slot 13's write data (+27.8 ps),
which carries ``hold5105`` at 128 ps. At global route it is the input
``spk_ready`` into ``u_spike_fifo.count[5]_reg`` (+25.3 ps), whose hold cell
``hold5245`` takes 139 ps at SS behind the input's 80 ps edge. On main that endpoint had
+158.1 ps. Every other endpoint of the trial's global-route table reads at
least +37.0 ps, against main's worst of +35.7 ps.

Result
------

The trial gives a common trunk and 55 ps less latency, better hold (+4.5 ps at
global route) and 159 fewer clock buffers, but it loses about 10 ps of setup
WNS at both checkpoints, through hold cells on two paths that main does not
need. The hold cells are no fewer. The flow keeps main's tree, and c762f9b is
reverted. The input and slot paths, whose hold cells set the trial's WNS, would
need their capture leaves nearer the mean before the trunk can win.

Not run or not checked
----------------------

- No detailed route, extraction or sign-off ran on the trial, so its final
  figures and clock slew at TT are unknown. The +21.1 ps of the finding is the
  release run's extracted figure and was not rebuilt.
- The gate enables' setup was read only through the stage's WNS. The moved
  gates are clocked earlier, which the stage's repair saw.
- The trial's move choices count only SS. FF was read in the results only.
