Four-state check: power-up fills
================================

The four-state check (``make signoff-xcheck``, ``scripts/xcheck.sh``) runs the
top level in Icarus from an all-X start and fails when a control output of
the engine or of a partition is unknown after reset. Icarus takes an unknown
``if`` condition as false and an unknown ``case`` selector as no match, so a
register left out of the reset often settles to a known value, or reaches
only data outputs that the run does not watch. We kept that run and added a
second part that compares runs from different power-up contents.

Cause
-----

To see how much the four-state run misses, we took 15 registers out of
their reset, one at a time, on copies of the RTL
(``scripts/xcheck_remove_reset.py``) and ran the old check on each. It failed
on 6 and passed on 9. Some of the 9 it missed:

- The slot bank's phase bit (``phase``), which the specification says is
  reset to even (pawnee-npe specification, section "Rules the models had to
  fix"). As X it stays X, but ``ev_ready`` of the partition comes from the
  command queue, which stays known.
- The decoder's pending engine number. It reaches only ``spk_data``, and the
  old run sends no event and sees no spike.
- The decoder's ``mark_flushed``. With the flag set after reset, the first
  tick sends the step command ahead of the packets before the mark, but the
  old run has no backlog at its tick.
- The merge's word register valid (``word_valid``). As X the crossing FIFO's
  write condition is false, so no word is written.

Fix
---

The check now also builds the top level in Verilator with
``scripts/xcheck_powerup_tb.sv`` and runs the same stimulus from six register
fills. Verilator's ``--x-initial unique`` and ``--x-assign unique`` take the
fill from ``+verilator+rand+reset``, so every register without an initial
value, and every X that the RTL or the macro models assign, gets zeros, ones
or random bits. The fills are zeros, ones and random with seeds 1 to 4. The
macros start with the same words in every run, and the state and table words
are written again 5 ns before the pins are released, since registers act at
random until the reset reaches them and may write the macros.

After the pins are released the bench writes a line to a trace whenever a
sampled value changes. At each falling clock edge it samples ``done`` and
every partition's ports (reset, command handshake and data, spike handshake
and neuron, ``step_done``) and, in clk_noc, the event and spike ports. A data
field counts only under its valid. After every step the trace also gets a
hash of each partition's state, table and slot memories. The check fails when
any of these holds:

- a fill's trace differs from the zero fill's,
- a fill does not reach the end of the sequence (a wait for ``done`` over
  8,000 core cycles, or 40 us of simulated time),
- an RTL assertion fires after the pins are released,
- the zero and one fills print the same three unreset registers at time 0,
  which would mean that no fill took place.

Assertions that fire before the release are left out, because the RTL arms
its assertions at the first reset and a fill can pulse a partition's ``rst``
before the real reset arrives.

The sequence is a power-up reset, a first step on the reset constants with a
backlog of 16 events to partition 3 at the tick, a broadcast of the
constants and two table and two state rows to each partition, three steps
with 48 events each and a tick while ``done`` is low, an engine packet and a
step with ``spk_ready`` low a quarter of the time, a core reset during a
sweep followed by a step on reset values and a configured step, and a NoC
reset during a sweep with events at the port. The inputs change at falling
edges, because tasks that drove them at the rising edge raced the design in
Verilator and lost the engine packet in a first version of the bench.

Results
-------

On the RTL of 0b89c16, with ``XCHECK_DIR=build/xcheck_dev/real bash
scripts/xcheck.sh`` (47.6 s wall time with the sign-off flow running beside
it)::

    XRESET fill zeros: XRESET END: 2745 trace lines, 503 spike words, 6217 core cycles
    XRESET fill 4: XRESET END: 2745 trace lines, 503 spike words, 6217 core cycles
    xcheck: PASS, 2585 samples of 27 control outputs known over 1476 core
    cycles, step of 537 cycles; 6 register fills gave the same 2853-line port
    and memory trace

The four-state run takes about 28 s of this and the Verilator build about
20 s. Each fill runs in 0.1 to 0.2 s.

On the 15 copies, each made with ``python3 scripts/xcheck_remove_reset.py
NAME build/xcheck_dev/removed/NAME/rtl`` and checked with
``RTL_DIR=build/xcheck_dev/removed/NAME/rtl bash scripts/xcheck.sh``:

============== ================== =========== ============ ========================================
register       unit               old check   new check    first sign in the power-up runs
============== ================== =========== ============ ========================================
phase          npe_slot_bank      pass        FAIL         fills ones, 1 to 4, partition 3 takes the
                                                           backlog in the other cycle parity
clear_count    npe_slot_bank      FAIL        FAIL         fills ones, 1 to 4 stuck in the clear
                                                           after power-up, zeros in the clear
                                                           after the core reset
read_valid     npe_slot_bank      pass        pass         none
engine_pending npe_decoder        pass        FAIL         fills ones, 1, 3, 4, spike word
                                                           ``fc001004`` against ``00001004``
now            npe_decoder        pass        FAIL         slot bank assertions in every fill, in
                                                           the zero fill after the core reset
mark_flushed   npe_decoder        pass        FAIL         fills ones, 3, 4, step command sent
                                                           ahead of the backlog
now            npe_cmd_queue      pass        FAIL         slot bank assertions in every fill, in
                                                           the zero fill after the core reset
hold_valid     npe_cmd_queue      FAIL        FAIL         fills 1 to 4, three stuck in step 1
constants      npe_cmd_queue      FAIL        FAIL         fills ones, 1 to 4, from step 1, where
                                                           the one fill spikes
finished       npe_step_ctrl      pass        FAIL         fill 2 only, ``done`` rises at core
                                                           cycle 47 against 305
credits        npe_sweep_ctrl     FAIL        FAIL         every fill stuck in step 1
read_neuron    npe_sweep_ctrl     FAIL        FAIL         fills ones, 1 to 4, step 1 ends early
                                                           (core cycle 360 against 870)
count          npe_spike_fifo     FAIL        FAIL         fills ones, 1 to 4, credit assertions
above          npe_spike_merge    pass        pass         none
word_valid     npe_spike_merge    pass        FAIL         fills ones, 2, 4, spike word
                                                           ``ffffffff`` after power-up
============== ================== =========== ============ ========================================

The old check caught 6 of the 15 and the new one catches 13. On the phase
bit the check reads::

    xcheck: FAIL, fills ones 1 2 3 4: trace differs from the zero fill (first at line 19 of fill ones)

Limits
------

- ``read_valid`` in the slot bank clears itself one cycle after the reset
  ends. A stale valid writes one word during the clear after reset, and the
  clear overwrites it unless that word was already cleared. No fill showed
  it.
- ``above`` in the merge only matters when the first spike word after reset
  has a contender from another partition. Zeros and ones give the same
  grant, and no random fill met a contended first grant.
- A removed reset can need a particular power-up pattern. ``finished`` was
  found by one fill of six, because ``done`` rises early only when all eight
  bits start set and no tick is taken in the first cycle. More seeds would
  find more such cases at about 0.2 s each.
- The fills cover what this stimulus reaches. Scan shift, configuration
  during a sweep and the spike backpressure of the bench's own
  ``spike_backpressure`` run are not in it.
- Macro read data on cycles without a read is also taken from the fill, so a
  design that leans on held read data would show here too. We did not try
  that on a copy, so that part has not been seen to fail.
- The runs are on the RTL. No gate-level netlist is simulated.
