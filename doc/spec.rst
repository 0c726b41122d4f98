pawnee-npe specification
========================

pawnee-npe is the conductance-based neuron population engine of the
brain-simulation chip. One engine holds eight identical partitions, each of
which advances 256 Hodgkin-Huxley neurons per timestep. The top level takes a
64-bit packet stream from the network on chip (NoC), carries events and
configuration to the partitions along a central spine, and merges their spikes
into one 32-bit stream back to the NoC. The chip carries 64 engines.

Release 1.2 is the base design. Rev B of the top is release 1.2 with one
function added, the partition spike enable of `Spike enable`_, which is made
in metal on release 1.2's spare cells. Everything else in this document holds
for both.

This document is the specification. The port-level behaviour that a user or a
testbench sees is written out in the interface notes (pawnee-npe interface),
and the review of the plan in the design review table.

Levels and names
----------------

=============== ============== ========= ====================================
level           module         instances memories
=============== ============== ========= ====================================
partition       npe_partition  8         2 x fakeram_256x128,
                                         16 x fakeram7_256x32
top             pawnee_npe     1         none of its own
=============== ============== ========= ====================================

The partition is hardened once and placed eight times. Its RTL is instantiated
with no parameter override. The one sizing parameter, ``MULTIPLIERS``, lives in
the package ``npe_pkg`` and sets the number of shared multipliers in a
partition (6 to 9).

Clocks and modes
----------------

=========== ========= ================================= =====================
clock       period    domain                            shift mode
=========== ========= ================================= =====================
clk_core    1.00 ns   partitions, decoder, spine,       10 ns from its pin
                      merge, step control
clk_noc     1.25 ns   port side of both crossing FIFOs  10 ns from its pin
=========== ========= ================================= =====================

The two clocks are asynchronous. The modes are ``func`` and ``shift``
(``scan_en`` = 1). Scan chains never mix clock domains. In ``shift`` the SRAMs
are disabled and every clock gate is open.

Number formats
--------------

All state, table and constant fields are 16 bits wide.

============ ===================== =============================================
field        format                meaning
============ ===================== =============================================
V            unsigned, offset      membrane voltage, V_mV = (V - 32768) / 256
m, h, n      unsigned Q0.16        gate values, 0 to 65535/65536
gE, gI       unsigned Q4.12        synaptic conductance, scaled by 1/k
m_inf, ...   unsigned Q0.16        gate steady states from the table
a_m, ...     unsigned Q0.16        gate decay factors exp(-dt/tau)
k            unsigned Q0.16        dt/C folded into u = k V
gNa, gK, gL  unsigned Q4.12        g dt / (C k)
kENa ...     signed 16-bit         k E for each reversal potential, in V units
dE, dI       unsigned Q0.16        conductance decay per step
theta        unsigned, offset      spike threshold, same code as V
slot input   unsigned 16-bit       excitatory or inhibitory input, Q4.12
============ ===================== =============================================

The table is indexed by ``V[15:8]``, the integer part of V_mV plus 128.

Neuron update
-------------

The update is exponential Euler for the gates and forward Euler for the
voltage, in this order: gates, conductances, currents, voltage, threshold.
Every product comes from one shared multiplier form, a signed 17-bit operand A
times an unsigned 16-bit operand B, giving a signed 33-bit product that is
shifted right arithmetically by 16 or by 12. ``sat17`` clamps to
-65536 .. 65535, ``sat16u`` to 0 .. 65535.

Let Vs = V - 32768 (signed 17-bit) and let x stand for m, h and n.

===== ============================================ ======= =====
step  operation                                    shift   count
===== ============================================ ======= =====
1     u = sat17(k x Vs)                            16      1
2     x' = x_inf + (a_x x (x - x_inf))             16      3
3     gE' = sat16u(dE x gE + inE), same for gI     16      2
4     P = sat17(gNa x (kENa - u))                  12      1
      Q = sat17(gK x (kEK - u))                    12      1
      IL = sat17(gL x (kEL - u))                   12      1
      IE = sat17(gE' x (kEE - u))                  12      1
      II = sat17(gI' x (kEI - u))                  12      1
5     mm = m' m', mh = m' h', m3h = mm mh          16      3
      nn = n' n', n4 = nn nn                       16      2
6     INa = P m3h, IK = Q n4                       16      2
7     S = INa + IK + IL + IE + II (20-bit signed)  -       -
8     V' = sat16u(V + S)                           -       -
9     spike when V < theta and theta <= V'         -       -
===== ============================================ ======= =====

That is 18 products a neuron. The gate step needs no clamp, because a_x is
below one and the floor of the product keeps x' between x and x_inf. Each of
the five current terms fits in 17 signed bits, so their sum fits in 20 signed
bits with no saturation. The differences ``kE - u`` are formed
in 18 signed bits and saturated to 17 before they enter the multiplier.
The reserved bits of the state word are written back as zero.

The dependent chain is four products deep (gate, mm and mh, m3h, INa). With
``MULTIPLIERS`` = M, a neuron issues every II = ceil(18 / M) cycles: 2 at
M = 9 and 3 at M = 6 to 8. The schedule is static (modulo scheduling), with
registered operand muxes ahead of two-stage pipelined multipliers, so a
dependent product is ready three cycles after its operands. The latency L from
the state read to the write-back is at most 20 cycles, and L mod II is not 0,
so a write-back never meets a read of the single-port state macro. The stage
table for both rates is given in `Neuron pipeline`_.

Memories
--------

Every macro sits behind a wrapper. The wrapper gates ``ce_in`` with
``scan_en`` and clocks its macro through an ICG enabled only by an access,
because the macro Liberty charges clock energy on every edge whether ``ce_in``
is high or not. The macros read synchronously: data appear in the cycle after
the address. The kit's simulation models OR each write into the stored word,
so the project uses its own overwrite models in every simulation.

======== ================ ===================================================
memory   macro            word
======== ================ ===================================================
state    fakeram_256x128  [15:0] V, [31:16] m, [47:32] h, [63:48] n,
                          [79:64] gE, [95:80] gI, [127:96] reserved
table    fakeram_256x128  [15:0] m_inf, [31:16] h_inf, [47:32] n_inf,
                          [63:48] a_m, [79:64] a_h, [95:80] a_n,
                          [127:96] unused
slot s   fakeram7_256x32  [15:0] excitatory input, [31:16] inhibitory input
======== ================ ===================================================

Packets at the event port
-------------------------

``ev_data[63:62]`` is the packet type. Bits not listed are ignored.

=========== ========================================================
type        fields
=========== ========================================================
00 event    [61:59] partition, [58:51] neuron, [50:47] delay (1 to 15),
            [46] kind (0 excitatory, 1 inhibitory), [15:0] weight
01 config   [61:59] partition, [58] broadcast to all eight,
            [57:56] target (00 constant, 01 table lane, 10 state lane),
            [55:54] lane, [53:46] address, [31:0] data
10 engine   [57:56] target (00 engine number, 01 spike enable),
            [5:0] engine number, [7:0] spike enable
11          undefined, dropped
=========== ========================================================

An event with delay 0, a configuration packet with target 11 and an engine
packet with target 10 or 11 are dropped without effect. Release 1.2 has no
spike enable and drops an engine packet with target 01 as well. A constant
write carries the register index in ``address[3:0]`` and the value in
``data[15:0]``, and ignores its lane, ``address[7:4]`` and ``data[31:16]``.
Indexes 12 to 15 are dropped by the partition.

Table and state words are loaded 32 bits at a time. Lanes 0, 1 and 2 go into a
96-bit staging register of the partition, and lane 3 commits the whole word
``{lane 3, lane 2, lane 1, lane 0}`` to the addressed row. Lane i holds word
bits [32 i + 31 : 32 i]. The staging register is shared by table and state
loads, so the lanes of one word must not be interleaved with another word's.

Constant registers
------------------

===== ======= ======================================
index name    format
===== ======= ======================================
0     k       unsigned Q0.16
1     gNa     unsigned Q4.12
2     gK      unsigned Q4.12
3     gL      unsigned Q4.12
4     kENa    signed
5     kEK     signed
6     kEL     signed
7     kEE     signed
8     kEI     signed
9     dE      unsigned Q0.16
10    dI      unsigned Q0.16
11    theta   unsigned, V code
===== ======= ======================================

All constants are zero after a core reset. The engine number (6 bits) is a
top-level register, also zero after reset. Like the constants, a new value
applies from the first step whose mark the engine packet is ahead of. The
spike enable of rev B is the other top-level register, and it takes effect
at once (see `Spike enable`_).

Spike words
-----------

============== ==============================================================
bits           field
============== ==============================================================
[31:26]        engine number
[25:11]        step count (15 bits, the ``now`` of the sweep that fired)
[10:8]         partition
[7:0]          neuron
============== ==============================================================

Partition command bus
---------------------

The spine carries a 48-bit command to each partition.

======= ============= ==========================================================
op      command       fields
======= ============= ==========================================================
000     event         [44:41] slot, [40:33] neuron, [32] kind, [15:0] weight
001     step          none
010     constant      [36:33] index, [15:0] value
011     table lane    [44:43] lane, [40:33] address, [31:0] data
100     state lane    [44:43] lane, [40:33] address, [31:0] data
======= ============= ==========================================================

``ev_data[47:45]`` is the op. Ops 101 to 111 are never sent.

Partition ports
---------------

============ ==== ===== =======================================================
port         dir  width meaning
============ ==== ===== =======================================================
clk_core     in   1     core clock
rst_n        in   1     synchronous reset from the spine, active low
ev_valid     in   1     command valid
ev_data      in   48    command
ev_ready     out  1     command accepted when valid and ready are both high
spk_valid    out  1     spike valid
spk_neuron   out  8     neuron index, in neuron order within a step
spk_ready    in   1     spike accepted when valid and ready are both high
step_done    out  1     one-cycle pulse at the end of each step and of the
                        clear after reset
scan_en      in   1     scan shift enable
scan_in      in   4     scan chain inputs
scan_out     out  4     scan chain outputs
============ ==== ===== =======================================================

Top ports
---------

=============== ==== ===== ======== =========================================
port            dir  width clock    meaning
=============== ==== ===== ======== =========================================
clk_core        in   1              core clock
clk_noc         in   1              NoC clock
rst_core_n      in   1              core reset, active low, asynchronous
rst_noc_n       in   1              NoC reset, active low, asynchronous
ev_valid        in   1     clk_noc  packet valid
ev_data         in   64    clk_noc  packet
ev_ready        out  1     clk_noc  packet accepted when valid and ready
spk_valid       out  1     clk_noc  spike word valid
spk_data        out  32    clk_noc  spike word
spk_ready       in   1     clk_noc  spike word accepted when valid and ready
tick            in   1     clk_core start of a timestep, taken while done is
                                    high
done            out  1     clk_core high while the engine is idle
scan_en         in   1              scan shift enable
scan_in         in   6              chains 0 to 3 through the partitions,
                                    4 top clk_core, 5 top clk_noc
scan_out        out  6              chain outputs
=============== ==== ===== ======== =========================================

Timesteps
---------

The engine keeps a 15-bit step counter ``now``. It is zero after a core reset
and only its low four bits select a slot. A tick is taken in a cycle in which the
registered ``tick`` is high and ``done`` is high. Taking a tick lowers
``done``, records the mark (below) and, once the decoder reaches the mark,
sends a step command to all eight partitions and increments ``now``. A
partition that executes a step command increments its own ``now`` and sweeps
its 256 neurons with slot ``now mod 16`` as their input, clearing each word of
that slot as it is read.

An event with delay d that is accepted at the port before the tick that starts
step t + 1 is stamped with slot (t + d) mod 16 and is summed into the sweep of
step t + d. Delay 1 therefore reaches the next step, and delay 15 the step
fifteen ticks later. An event never addresses the slot being swept.

The mark. When a tick is taken, step control records the event FIFO's write
pointer as seen in clk_core. The decoder stamps every packet ahead of the mark
with the old ``now`` and then sends the step command. A packet accepted at the
port five or more core cycles before the tick is ahead of the mark, whatever
the backlog. If the event FIFO is flushed by a NoC reset while a mark is
pending, the mark counts as reached.

``done`` rises again when all of the following hold: every partition has
pulsed ``step_done`` since the tick, the spike spine and the merge stage are
empty, and every spike word written into the spike crossing FIFO has been
taken at the spike port, as seen in clk_core through a second Gray pointer.
A tick while ``done`` is low is ignored.

Configuration is sent only while ``done`` is high, and must be accepted before
the next tick is given. The interface notes state this rule and the bench
asserts it.

Spike enable
------------

Rev B has an 8-bit spike enable, bit i for partition i, and release 1.2 has
none. An engine that never writes it behaves as release 1.2. The partitions,
the command bus and the spike word format are the same in both.

A partition whose bit is 0 still sweeps and still offers its spikes. The
spine takes each of them in the cycle it is offered and drops it at the
partition end of that partition's spike bus. A dropped spike never enters
the spine stages, the merge or the spike port, and takes none of the port's
bandwidth. The rule for ``done`` in `Timesteps`_ is unchanged, because a
dropped spike is never written into the crossing FIFO. A step in which every
spike is dropped ends as a step without spikes does, and a low ``spk_ready``
then holds nothing up. The spike words of enabled partitions are unchanged
in content and, per partition, in order.

An engine packet with target 01 loads the enable from ``ev_data[7:0]``. The
decoder reads it from the event FIFO as it reads an engine number packet. It
is not forwarded to a partition and does not wait for the command register,
so it lies ahead of or behind a mark by the same rule as any packet. The
register loads at the core clock edge at which the decoder takes the packet,
and the new value applies from the next core cycle. Unlike the engine number,
it is not held until the next step command. The enable is configuration and
is written under the rule at the end of `Timesteps`_, so a write is in place
before the step command of the next tick and every spike of a step sees one
value. What a write outside the rule does is listed in the interface notes
(pawnee-npe interface, "Requests that meet").

A core reset, with ``rst_core_n`` alone or with ``rst_noc_n``, sets every bit.
A NoC reset alone keeps the value. Shift sets the bits too (see
The change in metal
~~~~~~~~~~~~~~~~~~~

The ECO stage writes the patch against release 1.2's own nets with spare
cells only, and maps each of its gates onto the nearest free spare that can
serve its function: an AO22 with its second pair low serves as an AND, and
with A1 = A2 and B1 = B2 as an OR, an XNOR with one input low or a NAND2 or
NOR2 with both inputs joined as an inverter, and an AOI22 or OAI22 as the
hold mux. A spare's unused inputs stay on their tie-low or are joined to the
gate's own signals; no tie cell gains or loses a connection, and a tie net
whose spares all move keeps its tie with no load. A spare must lie within
150 um of the point its gate is placed near, or the stage stops and names
the nearest free spare and its cluster. No cell is added, removed, moved or
resized. Only the pins of the spares used and the nets they join or leave
change.

The changed nets are routed on M2 to M5 with every other wire held, so the
change alters the masks M1 (the bottom enclosures of new vias), V1, M2, V2,
M3, V3, M4, V4 and M5, and leaves V5, M6, V6, M7, V7, M8, V8 and M9 as they
are. The frozen check of the change's sign-off holds those eight layers.
Scan does not reach the enable bits (`Scan of the spike enable`_).

The register, ``spike_enable``, is in ``npe_spine``. The decoder drives
``enable_write`` in the cycle it takes a target-01 packet and ``enable_data``
from the packet's low eight bits. The register is set to all ones in a cycle
in which ``reset || scan_en`` is high, and loaded on ``enable_write``
otherwise. Each spike bus is gated at its
partition end, ahead of its first spine stage, with one gate on the valid
path and one on the ready path::

    spike_link_valid  = part_spk_valid[i] && spike_enable[i]
    part_spk_ready[i] = spike_link_ready || !spike_enable[i]

Rev B's RTL is release 1.2's with this change applied to a copy
(``make revb-src``), so the release's own RTL still builds the base. In the
layout the change is mapped onto release 1.2's nets with spare cells only,
and the patched netlist is proved equal to rev B's own synthesis.

The partitions face each other across the spine in pairs, and the drop gates
of a pair are taken from the spine cluster beside its spike ports. The
positions below are those of release 1.2's routed top (release run 5), whose
clusters ``sp0`` to ``sp9`` lie along the spine from x = 30 to 615 um, 65 um
apart, at about y = 162 um.

===== ================== ============ ================
pair  spike ports x (um) drop gates   cluster x (um)
===== ================== ============ ================
0/7   81                 ``sp1``      95
1/6   243.5              ``sp3``      225
2/5   406                ``sp6``      420
3/4   568                ``sp8``      550
===== ================== ============ ================

Every top register and both spine stages of every spike bus lie at the
centre of the spine, between x = 217 and 432 um. The enable flops are
spare ``DFFHQNx2``, which have a QN output only and no reset or scan input,
so the set is made in their D logic. Each flop must hang on a ``clk_core``
register leaf with no clock gate above it, because a flop behind a gate gets
no edge while the gate is closed and can keep its power-up value. The
nearest such leaf to ``sp1`` and ``sp8`` lies about 130 um away, so the flops
of the pairs 0/7 and 3/4 are taken from the centre clusters. The
integration notes list the spares that rev B uses.

Scan of the spike enable
~~~~~~~~~~~~~~~~~~~~~~~~

The eight bits are on no scan chain, so scan does not test them. They are set
to ones in every core cycle in which ``scan_en`` is high, so that no capture
behind them is unknown, and their faults are seen at the spike port in
functional test. ``scan_en`` is low in functional use.

Partition operation
-------------------

Commands arrive in order. Events go to the slot bank, which takes one every
two cycles, independently of the sweep. Constant, table and state commands go
into a four-entry holding buffer beside the event path and are applied while
the partition is idle (no sweep and no clear), so events pass them and a step
always uses one set of constants. A configuration command that finds the
buffer full, or that arrives while a step command is waiting, waits on the
bus. A step command waits until the slot pipeline is empty and the holding
buffer has drained, then starts the sweep.

After a reset the partition accepts no command until it has cleared all 256
words of all 16 slots. The clear owns every slot macro and writes in every
cycle, 256 cycles in all, and then the partition pulses ``step_done``.

Slot pipeline. A free-running phase bit splits cycles into even and odd.
Event traffic reads a slot macro only in even cycles and writes only in odd
cycles:

====== ===================================================================
cycle  action for an event read in cycle r
====== ===================================================================
r      read slot s, word n
r + 1  read data captured
r + 2  captured word, or the forwarded word, selected into the accumulate
       register
r + 3  saturating add on the named half, the other half passed, written
====== ===================================================================

When the event ahead addresses the same slot and neuron, the accumulate
register takes the whole 32-bit word that event writes, in place of the stale
read data. The slot wrapper forces its write data to zero while it holds the
current slot, so a clear and an event write can share a cycle.

Sweep. At M = 9 neuron i reads its state word and the current slot word in
cycle 2i, and its finished word is written back, and its slot word cleared, in
odd cycles. The table is read once per neuron. Spikes go into a 32-entry spike
FIFO, and the sweep issues a neuron only while the FIFO has room for every
neuron in flight, so the pipeline never stalls in the middle. ``step_done``
pulses once the last neuron is written back and the spike FIFO is empty.

Partition units
---------------

============================ ===================================================
unit                         job
============================ ===================================================
npe_partition                the level: units, memory wrappers and their muxes
npe_cmd_queue                command intake, event dispatch, holding buffer,
                             staging register, constant registers, step start
npe_slot_bank                sixteen slot wrappers, event read-modify-write with
                             the forward, sweep read and clear, clear after reset
npe_sweep_ctrl               neuron issue, spike credit, write-back, step_done
npe_neuron_datapath          the neuron update, table reads, shared multipliers
npe_multiplier               one pipelined 17 x 16 multiplier
npe_spike_fifo               32-entry spike FIFO
npe_sram_256x128             state or table macro behind its wrapper
npe_sram_256x32              slot macro behind its wrapper
npe_clock_gate               ICG wrapper
============================ ===================================================

The units use ``rst`` (active high, synchronous), derived from ``rst_n`` in
npe_partition. The slot bank has these ports:

==================== ==== ===== ===============================================
port                 dir  width meaning
==================== ==== ===== ===============================================
clear_busy           out  1     high from reset until the clear has ended
ev_valid, ev_ready   in,  1     event handshake, at most one taken every two
                     out        cycles, in an even cycle
ev_slot              in   4     stamped slot
ev_neuron            in   8     neuron
ev_kind              in   1     0 excitatory, 1 inhibitory
ev_weight            in   16    weight
rmw_busy             out  1     an event is in the read-modify-write pipeline
now                  in   4     current slot
sweep_read           in   1     read word sweep_neuron of the current slot
sweep_neuron         in   8     neuron read
sweep_rdata          out  32    read data, valid in the next cycle
sweep_clear          in   1     write zero to word clear_neuron of the
                                current slot
clear_neuron         in   8     neuron cleared
==================== ==== ===== ===============================================

The datapath has these ports:

==================== ==== ===== ===============================================
port                 dir  width meaning
==================== ==== ===== ===============================================
constants            in   12x16 constant registers, stable during a sweep
in_valid             in   1     state and slot read data valid in this cycle,
                                at most once every ISSUE_INTERVAL cycles
in_neuron            in   8     neuron index
in_state             in   128   state word read
in_slot              in   32    slot word read
table_read           out  1     read the table macro
table_addr           out  8     table row, V[15:8] of the state read
table_rdata          in   128   table word, valid in the cycle after the read
wb_valid             out  1     write back in this cycle, NEURON_LATENCY
                                cycles after the state read
wb_neuron            out  8     neuron written
wb_state             out  128   new state word, reserved bits zero
wb_spike             out  1     threshold crossed
busy                 out  1     a neuron is in flight
==================== ==== ===== ===============================================

Neuron pipeline
---------------

Cycles count from the state read, cycle 0. The state and slot words arrive in
cycle 1 with ``in_valid``, the table is read in cycle 2 at the registered
``V[15:8]``, and its word arrives in cycle 3. A product issues when its operands
are loaded into the operand registers of its multiplier, and it is ready three
cycles later. Each multiplier takes one product in each slot of the modulo
schedule, where the slot is the issue cycle mod II, so the 18 products fill all
M x II slots. In the tables a product is given as multiplier/slot.

The gE' and gI' sums are registered as they are formed and clamped on their way
into the next register. The voltage is summed over three cycles, V + IL first,
then INa and IE, then IK and II. No partial sum leaves 20 signed bits, so the
result equals V + S. A product that is ready before its consumer is held in a
register that is loaded once an issue interval.

At II = 2 (M = 9):

===== ============================================= ===========================
cycle work                                          products issued
===== ============================================= ===========================
0     state and slot read
1     state and slot words registered
2     table read                                    gE 7/0
3     table word registered                         gI 6/1
4     gate differences x - x_inf                    m 0/0, h 1/0, n 2/0
5     gE' sum
6     gI' sum, gE' clamped                          u 6/0
7     m', h', n' formed, gI' clamped                mm 0/1, mh 1/1, nn 2/1
9     u ready, kENa - u, kEK - u                    P 5/1, Q 4/1
10    mm, mh, nn ready                              m3h 3/0, n4 4/0
12    kEL - u                                       IL 8/0
13    m3h ready, P held, kEE - u, kEI - u           INa 3/1, IE 7/1, II 8/1
14    n4 and Q held                                 IK 5/0
15    IL ready, V + IL
16    INa and IE ready and added
17    IK ready, II held, both added
18    V' clamped, threshold compared
19    write-back (``wb_valid``)
===== ============================================= ===========================

At II = 3 (M = 6):

===== ============================================= ===========================
cycle work                                          products issued
===== ============================================= ===========================
0     state and slot read
1     state and slot words registered
2     table read                                    gI 1/2
3     table word registered                         gE 1/0
4     gate differences for m and h                  m 0/1, h 1/1
5     gate difference for n, gI' sum                n 0/2
6     gE' sum, gI' clamped                          u 0/0
7     m', h' formed, gE' clamped                    mm 2/1, mh 3/1
8     n' formed                                     nn 2/2
9     u ready, kENa - u, kEK - u                    P 2/0, Q 3/0
10    mm, mh ready                                  m3h 4/1
11    nn ready                                      n4 3/2
12    kEL - u, kEE - u                              IL 4/0, IE 5/0
13    m3h ready, P held                             INa 5/1
14    n4 ready, Q held, kEI - u                     IK 4/2, II 5/2
15    IL ready, V + IL
16    INa ready, IE held, both added
17    IK and II ready and added
18    V' clamped, threshold compared
19    write-back (``wb_valid``)
===== ============================================= ===========================

L = 19 at both rates. Since 19 mod 2 = 1 and 19 mod 3 = 1, a write-back falls
one cycle after a read of the state macro and never on one. ``busy`` is high
from cycle 2 to cycle 19 of every neuron in flight.

The static schedule holds only if neurons issue on a grid of II cycles, so any
two neurons in flight must be a multiple of II cycles apart. A neuron off the
grid would meet another in a multiplier slot. The datapath asserts that
``in_valid`` is never closer than II cycles to the last one, that no multiplier
is given two products in one cycle, and that every write-back comes exactly L
cycles after its state read.

Resets
------

Each reset pin is synchronized into both clock domains by a two-stage
synchronizer that samples assertion as well as release, so no logic sees the
pin change between clock edges. In each domain the ports and the crossing
FIFO's handshake close first, in the cycle after the synchronizer output
changes, and the logic behind them enters reset some cycles later. Each domain
opens again only once its own logic is out of reset and it has seen, through a
synchronizer, that the other domain's side is out of reset too.

A reset of one domain alone also flushes both crossing FIFOs. ``ev_ready``
falls within four NoC cycles of either reset pin and stays low until both
sides are out of reset. The spike port closes in the same cycle as the event
port. A spike word already offered at the port stays offered across a core
reset alone until it is taken, because the NoC-side output register is reset
only by ``rst_noc_n``, and a NoC reset withdraws it. The FIFO entries behind it
are flushed by either reset. A NoC reset alone loses the events and spikes in
flight in the FIFOs, and the partitions stall on spike backpressure and go on
afterwards. A core reset alone clears the pipelines, ``now``, the constants and
the slots, keeps the state and table memories as they are (a step cut short
leaves some neurons advanced), and holds ``done`` low until the clear ends.

The sequence, counted from the edge s at which a domain's synchronizer first
shows a pin low:

========= ===================================================================
edge      action in that domain
========= ===================================================================
s + 1     handshakes closed (``ev_ready``, ``spk_valid`` loading and the FIFO
          sides), ``done`` low for the core pin
s + D     logic and FIFO side in reset, D = 4 in clk_core and 2 in clk_noc
release   logic out of reset D cycles after the synchronizer shows the pin
          high; the handshakes reopen once the other domain's side is seen
          out of reset through a synchronizer
========= ===================================================================

A synchronizer shows a change one to three of its own cycles after the pin.
A domain's last handshake is therefore at most four of its cycles after the
pin (4.0 ns in clk_core, 5.0 ns in clk_noc), and its first register in reset
at least D + 2 cycles after it (6.0 ns and 5.0 ns), so each side is closed
1 ns before the other resets. The shortest pulse that works is set by the
largest of these needs:

- both synchronizers must see the pulse, more than 1.25 ns;
- a side must not reopen on a ready flag from before the reset, 4.0 ns;
- the other side's cleared pointers must be seen before its ready flag,
  2 x 1.25 + 2 x 1.0 = 4.5 ns;
- each domain's logic must be in reset for at least one of its cycles,
  3.75 ns.

That is 4.5 ns. The clock gates need no time of their own, because every gate
is enabled by its reset, and the partitions' pipelines and slot clear are
cleared by the synchronous reset in one cycle and by the clear that follows
it. We specify 16 cycles of ``clk_noc`` (20 ns) with both clocks running, four
times the need.

Budgets
-------

Tick to done at M = 9 on the sustained workload: 550 core cycles.

======================================================= ======
stage                                                   cycles
======================================================= ======
tick register, decode, spine (2), step start            5
first read to last read (256 neurons at II = 2)         510
pipeline to the last write-back                         20
step_done, spine, done register                         3
spike drain through merge, crossing FIFO and pointer    12
total                                                   550
======================================================= ======

An event from the port to its slot write, with no contention: 14 core cycles.

=================================== ======
stage                               cycles
=================================== ======
input and FIFO write                1
pointer synchronizer                3
decode                              1
spine                               2
partition command queue             1
slot read, capture, select, write   4
spare                               2
total                               14
=================================== ======

Each unit on this path carries an assertion on its own latency.

A partition takes one event every two core cycles. The port delivers at most
one packet per 1.25 ns.

The tick-to-done budget holds while the spikes of a step stay under 10% of
the engine's 2,048 neurons and are spread over the sweep, with ``spk_ready``
high and no packet taken at the port in the 14 core cycles before the tick
edge. The spike port drains one word per NoC cycle, 0.8 words per core cycle
for the whole engine, and each partition's 32-entry spike FIFO holds the
spikes of the neurons in flight. More spikes, or spikes bunched on the same
neurons in every partition, lengthen the step but change no result.

Sizing
------

``MULTIPLIERS`` is 9. The first syntheses of the partition (Yosys, SS corner,
inferred clock gates, before scan, tree and repair) counted 21,307 cells at
M = 9 and 17,194 at M = 6, of which the datapath alone was 15,207 and 11,130.
Both are below the plan's estimate of 27,000 a partition, and 9 is the nearer,
so it sets a neuron every two cycles and the 550-cycle goal. The partition
came to 22,127 cells after placement with scan flops and repair, and the top
to 7,485 cells of its own after synthesis, against an estimate of 14,000. We
did not add logic to reach the estimates. MULTIPLIERS of 7 and 8 would leave
multipliers idle at II = 3, so they stop elaboration.

Floorplan and clocking
----------------------

The partition is 152.604 x 140.4 um. The height is 260 row pairs of 0.54 um,
so the top can mirror the north row. The width is sized for 56% utilization
at the end of the flow: macros 8,427 um2, placed cells 2,777 um2, taps
136 um2, and estimates for the clock tree (60 um2), SRAM and scan hold
buffers (328 um2) and repair after the tree (85 um2), 11,814 um2 in all,
over 0.56. The core keeps one row pair from each die edge. The state and
table macros stand at the west and east edges (MY and R0) with their pins
facing the datapath, and the sixteen slot macros form two rows of four facing
MY and R0 pairs with 8.1 um pin channels. Every signal pin is on the north
edge between the state and table macros.

The die is 651.132 x 325.62 um (2:1). The partitions stand on a 162.432 um
pitch, so the channels between them are 9.828 um, in two rows of four with
the north row mirrored (MX). The spine between the rows is 34.02 um high; a
wider partition would raise it, since the die keeps its 2:1 shape. The event
and spike pins are on the north edge over the two middle partitions, the
clocks and resets beside them, tick and done on the west edge at the spine,
and the scan ports on the south edge.

These outlines are the ones to hold in the limits. The partition's reads
56.0% utilization on its sign-off run (npe_partition route 4).

============== ================== ============
level          outline (um)       die_area_um2
============== ================== ============
npe_partition  152.604 x 140.4    21,425.6
pawnee_npe     651.132 x 325.62   212,021.6
============== ================== ============

Partitions route on M1 to M6 with their supply pins on M6 straps. The top
routes signals on M1 to M7, joins the partitions from M7 straps and carries
the supply mesh on M8 and M9.

The partition's ports meet registered spine stages right outside it. Each
input arrives 300 ps after the clock (30% of the period: the spine register's
clock-to-output, up to 60 um of wire and buffers, and 50 ps of skew between
spine and partition), and each output must arrive 300 ps before the next
edge (wire, the spine register's setup and skew). Scan ports take 20% of the
period. These budgets are in the partition's constraints.

Partition pin budgets
~~~~~~~~~~~~~~~~~~~~~

The time budgets above hold only at the edge and load at which the partition
was timed. Every partition input but the clock must see an edge of at most
80 ps at SS, and every partition output a load of at most 15 fF.

- The partition's flow times setup at its inputs with an 80 ps edge and no
  driver, and hold from the specification's BUFx4 driver, whose edge at FF is
  the faster one. It times its outputs into 15 fF. Sign-off keeps the BUFx4
  driver at the inputs and times the outputs into 15 fF as well.
- The partition's views carry the budgets as Liberty limits on its pins
  (``max_transition`` 80 on the inputs, ``max_capacitance`` 15 on the
  outputs). The top's repairs and sign-off's electrical check read them, so
  the top holds every partition pin to its budget.
- The setup and hold figures that ``write_timing_model`` writes for an input
  are scalars, taken at the SDC's edge. They do not follow the edge that the
  top delivers, so a view is right only while its pin limits are met.
- The SS, TT and FF views carry the same 80 ps limit, because each view takes
  its figures at 80 ps, and the limit only keeps the top's edge at or under
  that. An edge scales less than a cell does between corners. A BUFx4 into
  20 fF gives 80 ps at SS, 50 ps at TT and 35 ps at FF, but an edge set by a
  long wire hardly changes, so limits scaled from the cell would refuse edges
  at which the faster views are still right. A faster edge makes hold worse,
  which the views' scalars do not show. The flat timing of both levels times
  hold at the real edge.

The budgets come from the top's route 3 and the partition's route 4. Route 3
drove the 472 partition inputs with a median edge of 91 ps at SS, and the
event bus reached 407 ps, because the views set no limit. A BUFx2 into
``spk_ready`` gave the partition's input buffer 88 ps of delay against 35 ps
in its own run, and the flat timing of both levels missed by 34.3 ps on two
clock-gate enables behind that pin. At 80 ps the same path reads 16 ps worse
than at the BUFx4 edge, which the partition's repair can take. With the
limits in the views, the top's repair at the tree stage brought all 242
partition inputs over 80 ps under it with 489 buffers, on the placement
estimate. The outputs of route 3 drove up to 28 fF (``spk_neuron``) and the
scan outputs up to 37 fF, so 15 fF makes the top buffer its longest
partition output nets.

The partition's flow gives ``scan_en`` two cycles, as the top's flow does.
The enable changes only between shift and capture, at least 2 ns ahead of a
clock edge, and sign-off holds it constant in both modes. The scan-shift
bench fails on any change of ``scan_en`` closer to an edge than that, and the
engine's bench fails if ``scan_en`` rises in a functional run. The views are
written without the two cycles, so the top applies them once.

Clock trees use buffers and inverters of drive 4 or more and clock gates only.
The SRAM clock pins, behind their wrappers' gates, are hung on the register
tree, and the top's tree runs along the spine to each partition's clock pin.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for a functional change in metal only. A
cluster holds the mix below, 18 logic cells and 6 ties. It is sized for one
small change near it: a changed condition (AOI22/OAI22 and an inverter), a
new state bit with its select (a flop and AO22x2, which stands in for a
two-input mux, since ASAP7 has none), a compare or parity term (XOR2,
XNOR2), and buffers to carry a net up to a cluster pitch away. Every logic
cell has a drive of 2 or more, so that it can drive such a net.

========== ===== ===========================================
cell       count use
========== ===== ===========================================
DFFHQNx2   2     state bits
NAND2x2    2     two-input logic
NOR2x2     2     two-input logic
AND2x2     1     two-input logic
OR2x2      1     two-input logic
INVx2      2     inversion
INVx4      1     inversion, longer nets
BUFx2      1     buffering
BUFx4      1     buffering, longer nets
AOI22x1    1     and-or-invert
OAI22x1    1     or-and-invert
XOR2x2     1     compare, parity
XNOR2x2    1     compare, parity
AO22x2     1     two-input mux with an inverter on its select
TIELOx1    5     tie the spares' inputs, eight at most each
TIEHIx1    1     a high level for the change
========== ===== ===========================================

The partition has twelve clusters (288 cells, 1.1% of its cells, 33.2 um2):
eight in a four-by-two grid over the datapath between the state and table
macros, above the north slot row, and four along the accumulate channel
between the slot rows. Any cell of the datapath is then within about 18 um of a cluster. The
top has ten clusters (240 cells) along the middle of the spine, 65 um apart.

The spares are created after global placement, so that the logic keeps its
places, and the detailed placer puts them on legal sites. Their inputs,
clock pins included, are tied low. The logic cells and ties are
``dont_touch``, so no repair sizes, buffers or removes them. The flops stay
free, since the tree builder stops on a ``dont_touch`` flop, and their tied
clock pins keep them off the clock tree and the scan chains. Every spare is
named ``spare_`` with its region (``dp``, ``ch``, ``sp``), its cluster number
and its cell (``spare_dp3_nand2_1``). The integration notes list them by
type and region.

Flow requirements
-----------------

The flow's own estimates must track the routed result, so that its repairs
aim at what sign-off will time. Both tables come from the partition of the
clean ``make signoff`` run at 0a861e3 (npe_partition route 7, release run 4),
in the functional mode, which sign-off times at 1 GHz. ``scan_en`` is held
low while the flow writes its endpoint tables, so the scan-enable pins are in
neither table.

RC correlation
~~~~~~~~~~~~~~

At least 900 of the 1,000 worst setup endpoints of ``clk_core`` in the
routed partition, by extracted slack, must lie within 15 ps of the slack that
the global-route stage estimated for them. The comparison loads the
global-route stage's corners (slow and fast) and the flow's layer RC, and the
extraction uses the kit's rules (``make correlate-npe_partition``).

=================== ========= ========= ========= ===============
endpoints           count     within    mean      p90 of the
                              15 ps     (ps)      magnitude (ps)
=================== ========= ========= ========= ===============
all                 1,000     508       -2.8      26.1
slot macro inputs   566       193       -10.5     25.7
register data pins  411       301       +6.4      26.4
clock-gate enables  23        14        +19.0     59.0
=================== ========= ========= ========= ===============

A difference is the estimate minus the extracted slack. The requirement is
not met: 508 endpoints lie within 15 ps, against 596 on route 6. The slot
macros' inputs read pessimistic through the estimate's pin-to-gcell stubs on
their short nets, and route 7 lost its endpoints there (193 within 15 ps,
against 280); why they moved was not studied. Estimating the nets under 5 um
from their Steiner tree instead put 769 of route 4's 1,000 endpoints within
15 ps, against 377 for the flow's estimate on the same endpoints, 752 of
route 6's against 596, and 751 of route 7's against 508, with 491 of the
slot macro inputs (``make correlate-short-npe_partition``). The rest of the
error lies in the long nets' layer capacitance (npe_partition RC correlation
record, fourth attempt).

Stage margins
~~~~~~~~~~~~~

Each checkpoint repairs setup to a margin that covers the 90th percentile of
the slack lost before the next checkpoint, over the 1,000 worst endpoints of
the later one. The setup margins were derived from route 4's functional
endpoints (npe_partition stage margins record). Hold is repaired at both
corners from the tree on, to 20 ps, and each stage repeats its last round
until its legal or freshly routed database keeps that. The tree's hold is
compared with the first estimate at global route, and the global-route hold
with extraction. ``make margins-npe_partition`` checks both on route 7.

============== ===== ========= ============ ============== ===============
checkpoint     check margin    WNS reached  loss after it  derived from
                     (ps)      (ps)         p90 (ps)       (route 4, p90)
============== ===== ========= ============ ============== ===============
placement      setup 30        +44.8        +21.4          +25.0
clock tree     setup 30        +37.2        +12.3          +18.7
global route   setup 25        +35.7        +21.5          +12.3
clock tree     hold  20        +20.0        +14.1          n/a
global route   hold  20        +20.0        +3.3           n/a
============== ===== ========= ============ ============== ===============

Every margin is met at its checkpoint and covers the loss after it. The hold
margin keeps 20 ps, above the losses after it, since the partition's hold
inside the top reads 4 to 6 ps worse than alone. The partition's sign-off
read +12.1 ps of hold at FF on route 7.

Known weaknesses
----------------

- The RC correlation above is not met, after four attempts.
- Scan does not test the eight bits of rev B's spike enable (see
  `Scan of the spike enable`_).
- The partition's worst setup path, +10.8 ps at SS on route 7, runs from a
  register behind a clock gate to one on the register tree. The two trees
  part at the clock pin and meet only in their mean arrival, and hold repair
  put a delay cell on the shared launch. One trunk for both lost 10 ps of
  WNS elsewhere, so the flow keeps its tree (npe_partition clock tree 2
  record).
- The four-state check is optimistic wherever the RTL branches on an unknown.
  Its power-up part, six register fills that must give the same port and
  memory trace, caught 13 of 15 registers taken out of their reset on
  scratch copies. The resets of ``read_valid`` and ``above`` can be removed
  unseen, and some removed resets show under one fill only.
- The partition's default mutant draw is caught at 26 of 30 against an 85%
  bar. Draws on two more seeds reached 30 and 29 of 30 on the partition and
  28 of 30 twice on the top once four tests were added, and their remaining
  survivors change no port or only the timing of ``ev_ready`` (bench mutants
  record).
- Every timing exception is listed with its reason in the constraints. Inside
  one clock there are two kinds. ``scan_en`` is held constant by case
  analysis in the sign-off modes, which the engine's bench backs by failing
  if ``scan_en`` rises in a functional run. The flows give paths from
  ``scan_en`` two core cycles, which the scan-shift bench backs by failing on
  any change of ``scan_en`` less than 2 ns ahead of a clock edge. Between the
  two clocks, and from the asynchronous reset pins, paths are bounded to one
  core period with no hold check.

Slot pipeline model check
-------------------------

The event and step protocol and the slot pipeline are checked with two Murphi
models in ``model/murphi``, run by ``make model`` (rumur, its C compiled with
``-O2 -mcx16``). Both use one partition with two slots, two neurons and three
events, which is the smallest size at which events meet on one word, on one
macro and on the sweep. With two slots the only delay is 1. Step counts are
kept modulo 4, which is enough to tell a slot's next use from its last. Every
event is tracked by identity, so a slot word holds the set of weights summed
into each half and a lost, doubled, misplaced or late weight is seen at the
sweep that reads it.

``slot_messages.m`` is the message-level model. It contains the port and an
event FIFO of two entries whose write pointer reaches ``clk_core`` at any
later time, the tick with its mark, the decoder, a two-entry spine, the
partition's command intake, a slot bank that writes events in order at any
later time, a one-entry holding buffer with two configuration writes, the
sweep, ``step_done`` and ``done``, and one core reset and one NoC reset at any
point. A command that the partition or step control does not expect in its
state is an error: a step during a sweep, an event write into the slot being
swept, and a ``step_done`` while nothing runs.

``slot_pipeline.m`` is the cycle-level model of the slot bank. One rule is one
clock cycle, with the read in even cycles, capture, select with the whole-word
forward, and the saturating add and write in odd cycles. It also has the
sweep's read and clear of the current slot, the one-cycle command register,
the step command, the 2-cycle clear after reset, a configuration write, one
core reset at any cycle, and power-up contents in every slot word. Each slot
macro is single-port, and a second access in one cycle is an error. Both
phases of the free-running phase bit are start states.

Both models check that no weight is lost or counted twice, that every weight
is summed on its own half in the sweep of its step and never in another, that
no weight from before a reset or from power-up survives the clear, that
configuration ahead of a step is applied before its sweep, and, through a
liveness property, that the engine can always return to idle with nothing in
flight. Cover points make a run fail unless it reaches the collisions:
back-to-back forwards in all four orders of kind, an event read and write
beside the sweep's read and clear, a step waiting on the slot pipeline and on
the holding buffer, configuration in a sweep, a tick with packets the mark has
not yet seen, a NoC reset with a mark pending, and a reset with an event in
the pipeline.

The models leave out the eight-way step broadcast and the combining of
``step_done``, spikes and the spike drain that ``done`` waits for, engine and
dropped packets, the lane staging of table and state words, saturation (a
weight is an identity, and the saturated sum is order-free), the neuron
datapath and its latency, the sweep's stall on spike credit, delays other than
1, and the timing of the 5-cycle lead and the 14-cycle path. The message
model does not tell event kinds apart, because the bus and the intake never
look at the kind.

Rules the models had to fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not state these, and the models take them as follows:

- The forward applies only when the event ahead wrote its word in the cycle
  before this event's select, that is, when this event's read came before
  that write. A forward taken whenever the event ahead names the same slot and
  neuron, however long ago, counts a weight twice (see below).
- A step command that waits for the slot pipeline and the holding buffer holds
  the command queue, so events behind it wait too, like configuration.
- The slot pipeline counts as busy in the cycle of its last write. The sweep
  starts in an odd cycle after the pipeline is empty, so its first read falls
  in an even cycle. The RTL starts the sweep in either phase, so the model
  checks one of the two starts that the RTL can take.
- The sweep clears a slot word in the odd cycle after it reads it, and
  ``step_done`` follows the last clear.
- Held configuration is applied one entry a cycle whenever there is no sweep
  and no clear, also while a step command waits. If it were applied only with
  no step waiting, the step and the buffer would wait for each other.
- The core reset clears every register of the slot pipeline, including the
  last-written word used by the forward. The model does not reset the phase
  bit, so it covers both phases after a reset. The RTL resets it to even.

Results
~~~~~~~

From ``make model`` at the commit that added this section, with 4 threads:

============== ========== ============ ======== =========================
model          states     rules fired  time     result
============== ========== ============ ======== =========================
slot_messages  4,304,650  15,572,916   40 s     no error, all 10 covers
slot_pipeline  1,203,422  2,369,818    8 s      no error, all 11 covers
============== ========== ============ ======== =========================

To show that the checks can fail, each model was run once more on a copy with
one rule broken. The copies are not kept. Every one of them failed:

============== =================================== ===================================== =====
model          rule broken                         failed check                          trace
============== =================================== ===================================== =====
slot_messages  decoder stamps with the tick count  weight missed the sweep of its step   21
               instead of waiting for the mark
slot_messages  held configuration applied only     deadlock                              19
               with no step waiting
slot_messages  NoC flush leaves the mark pending   mark within the visible entries       7
slot_pipeline  forward disabled                    weight missed the sweep of its step   20
slot_pipeline  forward of any age                  weight counted in a second step       32
slot_pipeline  forward of the named half only      weight missed the sweep of its step   16
slot_pipeline  step ignores the slot pipeline      weight missed the sweep of its step   7
slot_pipeline  reset leaves the accumulate stage   write of an event no longer in the    8
                                                   pipeline
============== =================================== ===================================== =====

The trace column counts the rules fired in the counterexample. The forward of
any age is the literal reading of `Partition operation`_: event A is written
to a word, the sweep of its step reads and clears that word, and the next
event to the partition, B, names the same slot and neuron two steps later. B
takes A's old word from the forward, so A is summed again with B. In the full
design this needs a delay-1 event, two ticks, and then a delay-15 event to the
same neuron with no event to that partition in between. Each counterexample
above is a bench case.
