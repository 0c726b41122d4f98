Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, was
checked against the plan and the kit, and the plan now carries the fix. A
second reading of the plan, also before the RTL, gave the findings S1 to S5.
The last column names the bench run, assertion or flow run that covers the
finding. Bench runs are named by their ``+test=`` argument in the design's
bench list.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An event accepted just after a core reset reaches the slot bank while
       the clear owns every slot macro, and its write is lost or overwritten.
     - high
     - The partition takes no command until the 256-cycle clear has ended.
       Events wait in the queue, the spine and the crossing FIFO.
     - Bench run ``reset_core``: an event in the first NoC cycle after each
       reset is summed once. Murphi pipeline model: clear after reset.
   * - R2
     - Back-to-back excitatory and inhibitory events to one slot and neuron.
       The macro has no write mask, so a 16-bit or kind-matched forward loses
       the other half.
     - high
     - Forward the whole 32-bit word last written, match on slot and neuron
       only, add to the named half and pass the other.
     - Murphi models with event kind. Bench run ``rmw``: both orders and mixed
       runs to one neuron and slot.
   * - R3
     - A flooded partition, or a configuration packet waiting for idle, delays
       decoding past the tick, so events land a step late.
     - high
     - The tick records a mark at the synchronized write pointer, and entries
       ahead of it are stamped with the old ``now``. Configuration goes to a
       holding buffer that events pass. Engine constants change at the tick.
     - Bench run ``backlog``: ticks during saturation of one partition, every
       event counted in the step of its acceptance.
   * - R4
     - Tick-to-done counted stage by stage exceeded the first goal of 540.
     - high
     - k folded into the constants, the chain is four products deep, L is at
       most 20, and the goal is 550 (256 x 2 + 38).
     - Bench run ``workload`` prints ``timestep_cycles``.
   * - R5
     - A reset of one domain is seen late by the other, so events are accepted
       into logic in reset, a pointer reset replays a spike word, or an
       offered spike word is withdrawn.
     - high
     - Each reset pin is synchronized into both domains, ports close before
       the logic resets and reopen only after both sides are out of reset,
       and the spike output register is reset by the NoC pin only.
     - Bench runs ``reset_core``, ``reset_noc`` and ``reset_both``; sign-off
       crossings.
   * - R6
     - With L a multiple of the issue interval, a write-back meets a read on
       the single-port state macro.
     - medium
     - L mod II is not 0 at both rates.
     - RTL assertion in npe_partition; every bench run.
   * - R7
     - ``done`` rose while spikes were still in the crossing FIFO, so the next
       tick came before they left.
     - medium
     - ``done`` waits for the spike FIFO to be empty as seen from clk_core,
       and each ``step_done`` follows its partition's last spike.
     - Bench run ``spike_backpressure``.
   * - R8
     - Unsaturated arithmetic wraps: a saturated slot with a large gE gives a
       small g', and V' wraps.
     - medium
     - g', the current terms and V' saturate; the sum is sized for its worst
       case.
     - Datapath unit bench and the model's vectors; bench run ``corners``.
   * - R9
     - A 16-entry spike FIFO with eight partitions spiking together runs out
       of credit and stretches the step.
     - medium
     - A 32-entry spike FIFO; the spike rate at which the budget holds is
       stated.
     - Bench run ``workload`` prints spikes per step; run ``volley``.
   * - R10
     - The kit's fakeram models OR each write into the word.
     - medium
     - The project's own overwrite models of both macros, named in the design
       files and each macro entry.
     - Bench run ``workload``: a swept slot reads zero 16 steps later.
   * - R11
     - Registers behind a clock gate whose enable falls with reset keep stale
       state.
     - medium
     - Clock gate enable is (enable or reset or ``scan_en``).
     - Bench run ``reset_core``; four-state Icarus run after reset, and the
       same stimulus from six power-up register fills, which must give the
       same port and memory trace.
   * - R12
     - The lead-over-tick figure never sees the spine, queue or slot pipeline.
     - medium
     - Latency assertions on the decoder, spine, partition queue and slot bank,
       summed in the specification.
     - RTL assertions in every bench run.
   * - R13
     - The fakeram Liberty charges clock energy on every edge, so ungated
       macros draw three times the power the grid was sized for.
     - high
     - Each SRAM wrapper clocks its macro through an ICG enabled by an access.
     - Sign-off power and IR drop on both levels.
   * - S1
     - ``done`` rises while the last spike waits in the NoC-side output
       register with ``spk_ready`` low, or while spikes wait in the spine after
       a NoC reset.
     - high
     - ``done`` counts words taken at the port through a second Gray pointer
       and waits for the spike spine and merge stage to be empty.
     - Bench runs ``spike_backpressure`` and ``reset_noc``.
   * - S2
     - A NoC reset flushes the event FIFO while a tick mark is pending, the
       mark is never reached and the engine hangs.
     - high
     - A flush with a mark pending counts the mark as reached.
     - Bench run ``reset_noc``.
   * - S3
     - Asynchronous assertion of one reset changes ``ev_ready`` inside the
       router's setup window and drives logic that keeps running.
     - high
     - Assertion is synchronized too; ports close from registered signals
       before the logic behind them resets.
     - Bench runs ``reset_core``, ``reset_noc``; sign-off crossings.
   * - S4
     - A configuration write accepted after a tick overtakes the step command
       waiting in the partition queue.
     - medium
     - Configuration behind a waiting step command waits on the bus.
     - Partition unit bench; the interface rule of S5 makes it illegal
       traffic.
   * - S5
     - Configuration during a sweep stalls the event port on spike
       backpressure and can close a loop through the NoC.
     - medium
     - Configuration is legal only while ``done`` is high and must be accepted
       before the next tick. The bench asserts the rule at the port.
     - Bench assertion in every run.

Reading of release 1.1
----------------------

A reading of what landed at release 1.1 gave the findings L1 to L6. The last
column names the run or check that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A script of the project counted the router's own DRC markers on the
       routed databases and listed the count as a weakness beside the
       sign-off command's routing check, which already runs that checker with
       the technology's rules and passed on both levels.
     - low
     - The script, its record and the weakness are gone. The documents cite
       the routing check of the sign-off command.
     - Sign-off ``routing`` in release runs 4 and 5, 0 violations and 0 shorts on both
       levels (run record "Release 1.2 sign-off runs").
   * - L2
     - Neither level has a spare cell, so any change after hand-off reopens
       the base layers.
     - high
     - Spare clusters over the partition's datapath and accumulate channel
       and along the top's spine, created after global placement with tied
       inputs, logic and ties ``dont_touch`` and flops free (specification,
       "Spare cells"). The integration notes list them.
     - Release run 5, with the spares in: SIGNOFF PASS on both levels
       (release run 4 before it failed only the top's record of its setup
       slack); the generated spare tables.
   * - L3
     - The ECO stage plans its repair on the estimate, so a pin over its limit
       only on the extraction stays over (``spk_neuron[5]`` of partition 7 at
       16.07 fF against 15 fF in release run 1).
     - high
     - The stage reads the sign-off command's own parasitics of the routed
       database at each corner and mends every pin over its slew,
       capacitance or fanout limit on them.
     - The top's ECO record (run record "pawnee_npe ECO stage on a database with work"), on a database with
       one budget tightened: in ECO 4 the stage mended all 6 pins over,
       rerouted only the 13 nets that it stripped, with 0 router
       violations, and sign-off's electrical, routing and timing checks
       passed on the result. ECO 1 before it stopped at 14 router
       violations, and ECO 3 passed routing but missed a pin that the
       stage's list of violators left out.
   * - L4
     - The partition's hold margin is stated and not checked. The tree and
       global-route checkpoints missed it, and the flow times its inputs
       without the driver that sign-off uses, so sign-off read +0.5 ps on
       ``rst_n`` at FF.
     - medium
     - The stage margins check hold at the tree and global-route
       checkpoints. The flow times hold from the BUFx4 driver, and the tree
       and global-route stages repeat their hold repair until the legal or
       freshly routed database keeps the margin.
     - ``make margins-npe_partition`` in release runs 4 and 5 (+20.0 ps at both
       checkpoints), its runs on bad inputs, and sign-off's +12.1 ps of hold
       at FF (run record "npe_partition stage margins").
   * - L5
     - The partition's worst setup path loses about 150 ps to a launch behind
       a clock gate (258 ps) against a capture on the register tree (197 ps),
       with no common path, and to a 90 ps hold cell.
     - medium
     - The tree builder puts the 53 register gates on a tree of its own and
       the free registers on a second net forked at the clock port, and meets
       the two only in their mean arrival. Hold repair put the delay cell on
       the launch register's output, which a 1.3 ps hold shortfall to
       ``total_q[1]`` at FF shares with the carry path. One trunk for both,
       with the gates tapped to meet the free registers, won 3 to 4 ps on
       this path and 159 clock buffers but lost 10 ps of WNS at both
       checkpoints to hold cells on two other paths, so the flow keeps its
       tree.
     - The tree and global-route checkpoints of the second clock-tree record
       (run record "npe_partition clock tree 2: gated and free registers on one trunk").
   * - L6
     - The views carry the 80 ps input edge unchanged into TT and FF. A copied
       build folder reads the original's files. The partition's mutant draw
       sits on its bar on one seed.
     - low
     - The one limit is kept, with its reason (specification, "Partition pin
       budgets"). Paths inside the build folder are relative. Two more seeds
       were drawn on each level.
     - Release run 4's technology set-up, and the mutant record
       (run record "Bench coverage and mutants").

Change 1, the spike enable
--------------------------

A review of rev B's spike enable (specification, "Spike enable") gave the
findings C1 to C4. The last column names the bench runs by their ``+test=``
argument and the checks of the sign-off command by name, as run on the
change's sign-off configuration. The only figures in it are release 1.2's,
from release run 5.

.. list-table::
   :header-rows: 1
   :widths: 4 32 6 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Copying the changed cones from a fresh synthesis of rev B cannot fit
       the spares. About 185 registers' cones come out re-optimized, with
       other Vt flavours, xp33 cells and clock gates, and the top has 160
       logic spares and no clock gate among them.
     - high
     - The metal patch is written against release 1.2's nets with spare
       masters only. Rev B's own synthesis stays the reference for
       equivalence.
     - Sign-off ``equiv`` (the patched netlist against rev B's synthesis)
       and ``rtl`` (against rev B's RTL). Sign-off ``frozen``, with no cell
       added, removed, moved or resized. The ECO stage's mapping, shown to
       fail once on a cell type with no spare in reach. On trials 4, 6 and
       9 of the change (run record "pawnee_npe rev B: the spike enable in
       metal") ``equiv``, ``rtl`` and ``frozen`` passed, and the mapping
       refused eleven muxes at the decoder, naming ``spare_sp7_aoi22_0`` in
       cluster ``sp7`` at 193.2 um.
   * - C2
     - Gating at the merge inputs puts the enable in the arbiter's
       valid-to-ready loop, about 140 to 220 ps more on it.
     - high
     - The drop sits at the partition end of each spike bus, ahead of the
       first spine stage, with one local gate on each path.
     - Sign-off ``slack`` of the patched top at SS and FF in both modes. The
       change's run record lists the worst link and write paths before and
       after. In release 1.2 (release run 5, SS, sign-off parasitics) the
       valid link from each partition's ``spk_valid`` had at least +513 ps,
       the ready link to each ``spk_ready`` at least +165 ps (bus 4), and the
       engine number's write path from the event FIFO +349 ps. Hold at FF
       had at least +50 ps on the valid links (bus 1) and +115 ps on the
       ready links. On trial 9 the ready links kept +119.3 ps at SS and the
       valid links +467.3 ps, and sign-off ``slack`` passed.
   * - C3
     - A bit hung on a gated clock leaf gets no edge after reset and keeps
       its power-up value, so an engine that never writes the enable can
       lose a partition's spikes.
     - high
     - Each bit hangs on a ``clk_core`` leaf with no clock gate above it,
       chosen by a query of the clock tree, named in the ``except`` entry of
       sign-off's ``frozen`` check, and checked for hold.
     - Bench run ``spike_enable`` on the patched netlist: a core reset, then
       a step with every partition spiking and no enable written, and every
       spike must arrive. Sign-off ``gatesim`` runs it from random register
       values. The four-state run with the bits unknown at power-up.
       Sign-off ``slack``, hold at FF. On trial 4 ``gatesim`` passed 24 of
       24 items, and the query hung every bit on a register leaf within
       42 um of its driver.
   * - C4
     - The bits are on no scan chain, so in shift they end each load in a
       state that the pattern does not set, and the captures behind them are
       unknown.
     - medium
     - ``scan_en`` joins the set term, in rev B's RTL and in the metal
       patch.
     - The scan-shift bench on the patched top. A four-state run on the
       patched netlist that shifts and then captures, with the bits at one
       after the shift. The note on the 8 untested bits in the
       specification ("Scan of the spike enable"). The scan-shift bench
       passed on trial 4 and the four-state run on rev B's RTL. The
       four-state run on the patched netlist (scripts/xshift.sh, make step
       xshift-pawnee_npe_spike_enable) shifts with every register unknown
       and no reset, with the partitions modelled by their ports; on trial
       9 the bits were at one from the shift's first core edge and the 48
       captures behind them known after the capture. With the set's
       ``scan_en`` input tied low in a copy of that netlist it failed, the
       bits unknown from 36 ns on.

The review also checked these cases and found each of them closed by the
rules of rev B:

- All ones passes ``spk_valid`` and ``spk_ready`` unchanged.
- With every bit 0, ``done`` rises on the partitions' ``step_done`` alone.
- An engine packet with target 01 is read from the event FIFO like one with
  target 00.
- A bit cleared with a spike waiting drains that spike in the next cycle.
- A core reset sets the bits, and a NoC reset keeps them.
- Every new hold path has at least two gates.
