pawnee-npe interface
====================

The engine is seen through three interfaces. The event port takes 64-bit
packets from the NoC, which carry synaptic events and the configuration of the
partitions. The spike port returns 32-bit spike words to the NoC. The tick and
done pair lets the timestep controller start a step and see when it has ended.
Both streams run on ``clk_noc``, and tick and done run on ``clk_core``. The
configuration registers, the table and the neuron state can only be written,
through packets, and are never read back, so the spike words are the only
result that a testbench can check.

The bit positions of packets, spike words, constants and memory words are
given in the specification (pawnee-npe specification, sections "Packets at the
event port", "Constant registers", "Memories" and "Spike words"). These notes
give the rules around them.

Handshakes
----------

========= ======================================= ======== ===========================
interface signals                                 clock    transfer
========= ======================================= ======== ===========================
event     ``ev_valid``, ``ev_data``, ``ev_ready`` clk_noc  one packet at a rising
                                                           edge with ``ev_valid``
                                                           and ``ev_ready`` high
spike     ``spk_valid``, ``spk_data``,            clk_noc  one word at a rising edge
          ``spk_ready``                                    with ``spk_valid`` and
                                                           ``spk_ready`` high
step      ``tick``, ``done``                      clk_core a tick is sampled at
                                                           every rising edge
========= ======================================= ======== ===========================

The rules for the streams:

- The sender holds ``ev_valid`` and ``ev_data`` stable from the cycle it
  raises ``ev_valid`` until the packet is taken. ``ev_ready`` can be low for
  any number of cycles when the event FIFO is full or a reset is in progress.
- The engine holds ``spk_valid`` and ``spk_data`` stable until the word is
  taken. The only exception is a NoC reset, which withdraws the word (see
  `Resets`_). ``spk_ready`` may be low for any number of cycles, and the engine
  then stalls without losing or reordering a word.
- Packets are taken in order and acted on in order. The decoder does not
  reorder packets for different partitions, so a partition that cannot take a
  command holds up the packets behind it.

Packets
-------

Every packet that is taken at the port is used or dropped as a whole. These
packets are taken and then dropped without any effect:

- type 11 (undefined),
- an event with delay 0,
- a configuration packet with target 11,
- an engine packet with target 10 or 11, and in release 1.2 also one with
  target 01,
- a constant write with an index from 12 to 15.

Bits that the packet tables do not list are ignored. In a configuration packet
with the broadcast bit set, the partition field is ignored and all eight
partitions are written. Engine packets carry no partition. In rev B an
engine packet with target 01 loads the spike enable.

An event adds its weight to one half of one slot word of one partition. The
weight is an unsigned Q4.12 input, and the half (excitatory or inhibitory)
saturates at 65535. Because every weight is positive, the result of any set of
events on one half is the saturated sum, whatever their order.

Configuration registers
-----------------------

========================= =========== ====================== ==================
register                  per         after a core reset     takes effect
========================= =========== ====================== ==================
constants 0 to 11         partition   zero                   at the next step
                                                             whose mark the
                                                             write is ahead of
table rows 0 to 255       partition   kept (unknown at       same
                                      power-up)
state rows 0 to 255       partition   kept (unknown at       same
                                      power-up)
staging register (96 bit) partition   not defined            at once
engine number (6 bit)     engine      zero                   same as constants
spike enable (8 bit)      engine      all ones               at once, from the
                                                             core cycle after
                                                             the packet is
                                                             decoded
========================= =========== ====================== ==================

Table and state rows are written one 32-bit lane at a time. Lanes 0, 1 and 2
go into the staging register, in any order, and lane 3 writes the whole row
``{lane 3, staging}``. The row address and the target (table or state) are
taken from the lane 3 packet, and the address and target fields of lanes 0 to
2 are ignored. The staging register is shared by table and state rows, so the
four lanes of one row must be sent before any lane of the next row of the same
partition. A row whose lanes are interleaved with another row's gets the lanes
that were in the staging register when its lane 3 arrived. Rows of different
partitions may be interleaved freely.

A state row may be loaded with non-zero reserved bits. The first step that
updates the neuron writes them back as zero.

At power-up the table and state memories hold unknown values. The testbench
loads every table row and every state row of every partition, and all twelve
constants, before the first tick. The engine number is used only in spike
words.

The spike enable is in rev B only. Bit i passes the spike words of partition
i (see `Spikes`_ and pawnee-npe specification, "Spike enable"), and an engine
that never writes it behaves as release 1.2. A write of the enable is
configuration and keeps the rule below.

Configuration is legal only while ``done`` is high, and a packet must be taken
at the port at least five core cycles before the tick that is to use it (the
same lead as an event, see `Timesteps`_). The testbench asserts this rule.
What the engine does with configuration outside the rule is listed in
`Requests that meet`_ so that a failing test can be understood, but it is not
a supported use.

Timesteps
---------

The engine keeps a 15-bit step count ``now``, which is zero after a core reset
and wraps from 32767 to 0. A step is started by a tick, and ``done`` is low
while it runs.

``tick`` is registered. A tick driven high in cycle n is taken when ``done``
is high in cycle n + 1, and ``done`` is then low from cycle n + 2. A testbench
that raises ``tick`` for one cycle while it sees ``done`` high always starts a
step. A tick that finds ``done`` low is ignored and not remembered. A ``tick``
held high starts a new step in every cycle in which ``done`` is high, so steps
then run back to back.

Taking a tick records a mark in the packet stream. Every packet ahead of the
mark belongs to the step that is ending, and every packet behind it to the
next. We call the rising edge of ``clk_core`` at which the taken tick is
sampled the tick edge.

- A packet taken at the port five or more core cycles (5 ns) before the tick
  edge is ahead of the mark, whatever the backlog in the engine.
- A packet taken at or after the tick edge is behind the mark.
- For a packet taken in between, either outcome is correct, and the testbench
  must accept both.

An event with delay d that is ahead of the mark of the tick that starts step
t + 1 is summed into step t + d. In terms of slots, it goes to slot
(t + d) mod 16, and step s sweeps slot s mod 16. Delay 1 therefore reaches the
step that the next tick starts, and delay 15 the step fifteen ticks later. An
event behind that mark is summed into step t + 1 + d. The slot that a step sweeps is
cleared as it is read, so it is empty again for the step sixteen later.

A step updates all 256 neurons of every partition with the constants, table
rows and state rows written ahead of its mark. Every spike word of the step
carries the step count of that step, which is ``now`` after the increment, so
the k-th step after a core reset carries k mod 32768. It also carries the
engine number written ahead of the mark.

``done`` rises again once every partition has finished its sweep, the spike
spine and merge are empty, and every spike word of the step has been taken at
the spike port (in rev B, every word of the enabled partitions). So a spike of
step t is always taken before any spike of step t + 1, and before ``done``
rises.

Spikes
------

Within one partition, the spike words of a step leave in neuron order. Words of
different partitions are merged round robin, and their relative order depends
on timing, so the testbench compares each partition's sequence on its own and
the set of words of each step.

In rev B a partition whose spike enable bit is 0 still sweeps, but none of its
words reaches the port, and ``done`` does not wait for them. The words of the
enabled partitions are unchanged in content and, per partition, in order.

A step with many spikes, or a low ``spk_ready``, makes the step longer but
changes no result. A partition that has no room for the spikes of the neurons
in flight stops issuing neurons until it has. Holding ``spk_ready`` low across
the end of a step keeps ``done`` low until the last word of the step has been
taken, and no tick can be taken in that time.

Requests that meet
------------------

=============================================== ================================
case                                            outcome
=============================================== ================================
two events to one slot and neuron, same kind,   the half holds the saturated
back to back, either order                      sum of both weights
excitatory then inhibitory to one slot and      each half gets its own weight,
neuron, back to back, and inhibitory then       order free
excitatory
any run of events to one slot and neuron        each half holds the saturated
                                                sum of its own kind, order free
an event to a word that a sweep has cleared     the word holds only the new
since the previous event to the partition       weight (for example delay 1, two
(same slot and neuron)                          ticks, then delay 15 to the same
                                                neuron)
event accepted while a step is sweeping         goes to a slot other than the
                                                one being swept, and counts
                                                from the step in progress as
                                                above
event with delay 1 just ahead of a mark         summed into the step that the
                                                tick starts, never lost to the
                                                sweep or counted twice
tick while ``done`` is low                      ignored, not remembered
packet taken 1 to 4 core cycles before the      ahead of the mark or behind it,
tick edge                                       order free
configuration while ``done`` is low             held in the partition and
(outside the rule)                              applied after the sweep in
                                                progress, so that step uses the
                                                old values, and events pass it.
                                                A fifth configuration packet to
                                                one partition, and every packet
                                                behind it, waits at the port
                                                until the sweep ends. No event
                                                is lost or counted in the wrong
                                                step.
configuration behind the mark                   applied after the step that the
(outside the rule)                              tick starts
state row written in a sweep (outside the       the written row replaces the
rule)                                           swept result
events and configuration to one partition       independent, events may pass
                                                configuration
two configuration writes to one register or     the later one wins
row
engine number packet                            its number is carried by every
                                                later step whose mark it is
                                                ahead of
spike enable written between steps, under the   in place before the step command
rule                                            of the next tick, so every spike
                                                of that step sees the new value
spike enable written while ``done`` is low      applies from the core cycle after
(outside the rule)                              the decoder takes it. A spike
                                                that its partition offers while
                                                its bit is 0 is dropped, and one
                                                taken into the spine while its
                                                bit was 1 is delivered. For a
                                                partition whose bit falls in the
                                                step, the delivered words are a
                                                prefix of its spike sequence,
                                                and for one whose bit rises, a
                                                suffix. No word is duplicated or
                                                altered.
a bit cleared while its partition has a spike   the spike is dropped in the next
waiting, offered and not yet taken (outside     cycle
the rule)
every bit 0, with ``spk_ready`` low             every spike is dropped, the step
                                                ends as a step without spikes
                                                does, and ``spk_ready`` holds
                                                nothing up
delay 0, type 11, dropped targets and indexes   taken at the port, no effect
=============================================== ================================

Resets
------

The two reset pins are asynchronous and active low. Each must be held low for
at least 16 ``clk_noc`` cycles (20 ns) with both clocks running. Either pin can
be asserted in any cycle, also in the middle of a transfer, and the two can be
released in either order. Overlapping pulses act as both resets.

============================= ================= ================= ==============
what                          ``rst_core_n``    ``rst_noc_n``     both
                              alone             alone
============================= ================= ================= ==============
``ev_ready``                  low within 4      low within 4      low within 4
                              ``clk_noc``       ``clk_noc``       ``clk_noc``
                              cycles of the     cycles of the     cycles of the
                              pin               pin               first pin
spike word offered at the     stays offered     withdrawn in the  withdrawn as
port                          until taken       cycle in which    for
                                                ``ev_ready``      ``rst_noc_n``
                                                falls             alone
``done``                      low within 4      not forced low    low
                              core cycles of
                              the pin
packets taken but not yet     lost              lost              lost
decoded
packets decoded, events in    lost              kept              lost
slots, ``now``, constants,
engine number
spike words in the crossing   lost, except the  lost              lost
FIFO                          offered one
spikes in partitions, spine   lost              kept, sent after  lost
and merge                                       the reset
table and state memories      kept              kept              kept
spike enable (rev B)          set to all ones   kept              set to all ones
a step in progress            cut short         stalls on spikes  cut short
                                                and goes on
pending mark                  lost with the     counts as         lost
                              tick              reached
============================= ================= ================= ==============

A step cut short by a core reset leaves a prefix of the neurons updated, so
the testbench reloads every state row before it checks spikes again.
Configuration taken in the last cycles before a core reset may or may not have
been applied, and is sent again.

The packets lost to a NoC reset are the last ones taken before it, so the
packets that the engine acts on are always a prefix of the stream taken before
the reset, with none repeated. The event FIFO holds eight packets and the
spike crossing FIFO eight words, so a NoC reset loses at most the last eight
packets taken, and at most eight spike words besides the offered one. The spike words lost to a NoC reset are likewise
one contiguous run of the merged stream. A flushed spike word never holds
``done`` low.

Ports reopen once both sides are out of reset. ``ev_ready`` rises within 16
``clk_noc`` cycles after the later of the two pins is released, and after a
core reset the event FIFO then fills while the partitions clear their slots.
After a core reset ``done`` rises within 300 core cycles of the release of
``rst_core_n``, when the clear of all sixteen slots has ended. ``done`` does
not wait for the NoC side.

The first access after each reset is handled like any other:

- An event taken in the first cycle that ``ev_ready`` is high after a core
  reset (alone or with the NoC reset) is stamped with ``now`` = 0, waits for the
  clear, and is summed exactly once, into step d.
- An event taken in the first cycle after a NoC reset alone is stamped with the
  current ``now`` by the mark rule and summed exactly once.
- Configuration after a core reset waits until ``done`` is high, as at any
  other time, except for a packet kept offered through the reset (next item).
  A tick is taken only once ``done`` is high.
- A packet that the sender keeps offered through a reset is taken in the
  first cycle that ``ev_ready`` is high. Configuration taken so after a core
  reset is applied before the first step.
- The first spike word after a core reset belongs to step 1.

Throughput and latency
----------------------

=============================================== ==================================
figure                                          value
=============================================== ==================================
packets at the event port                       one per ``clk_noc`` cycle,
                                                sustained while no partition
                                                receives more than one command
                                                every two core cycles (a
                                                broadcast counts for every
                                                partition)
events into one partition, sustained            one per two core cycles
event from the port to its slot write, no       14 core cycles
contention
tick to ``done`` at ``MULTIPLIERS`` = 9         550 core cycles
tick to ``done`` at ``MULTIPLIERS`` = 6 to 8    806 core cycles (256 x 3 + 38)
spike words at the spike port                   at most one per ``clk_noc`` cycle
=============================================== ==================================

The tick to ``done`` figures hold when ``spk_ready`` is high and the spikes of
a step stay under 10% of the engine's 2,048 neurons (204 words), spread over
the sweep, and no packet is taken at the port in the 14 core cycles before the
tick edge. More spikes or backpressure lengthen the step.

The 14-cycle path from the port to the slot write is not visible at the ports.
Each unit on it (event FIFO, decoder, spine, partition command queue and slot
bank) carries an assertion on its own latency, and the testbench runs with
those assertions enabled.

Scan
----

The top has six chains. Chains 0 to 3 run through the eight partitions and
chain 4 through the top's own ``clk_core`` flops, all clocked by ``clk_core``.
Chain 5 holds the top's ``clk_noc`` flops. Each chain shifts one bit a rising
edge of its clock while ``scan_en`` is high, and the SRAMs are disabled
meanwhile.

These rules hold at the scan ports:

- ``scan_en`` is held low in functional operation.
- ``scan_en`` changes only while both clocks run at the 10 ns shift period or
  are stopped, and at least 2 ns ahead of the next rising edge of either
  clock. The flow times paths from ``scan_en`` over two core cycles on this
  rule.
- ``scan_in`` and ``scan_out`` change after a falling edge of their chain's
  clock and are sampled at the rising edge.
- After a shift both resets are applied before functional operation. Every
  table row, state row and constant is then loaded again, as after power-up.

The top testbench asserts the first rule in every run, and the scan shift
testbench asserts the second at every clock edge while it shifts the chains of
the final netlists.

In rev B the eight flops of the spike enable are on no chain, so scan does not
test them. They are set to ones in every core cycle in which ``scan_en`` is
high, so they are all ones after a shift and the captures behind them are
known. Their faults are seen at the spike port in functional test.

Partition command bus
---------------------

A partition bench drives the 48-bit command bus of the specification directly.
These rules hold there:

- Commands are taken in order with ``ev_valid`` and ``ev_ready`` high. An
  event is taken at most once every two cycles.
- After ``rst_n`` is released, ``ev_ready`` stays low until the clear of all
  sixteen slots has ended (256 cycles), and ``step_done`` then pulses once.
- A step command is taken once the events ahead of it have been written and
  the held configuration has been applied. ``step_done`` pulses once the last
  neuron is written back and the partition's spike FIFO is empty.
- A configuration command is held while the partition is busy, up to four at a
  time. A further one, or one that arrives while a step command waits, stays on
  the bus and holds up the commands behind it.
- ``spk_neuron`` gives the spiking neurons of a step in increasing order, with
  ``spk_valid`` held until ``spk_ready`` takes the word.
