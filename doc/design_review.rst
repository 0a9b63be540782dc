Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was taken later from the plan and the requirements alone.
Each finding below was shown with a concrete case. The table gives the case,
its severity, the fix and the test or run that covers it. Bench runs are named
by their ``+test=`` argument in the top-level testbench.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Reset released in mid-traffic at cycle 60 of the rotation: slice 3
       builds crossing 3 first, and a merger that starts at slice 0 sends 4,
       5, 6, 3 and stays out of order.
     - high
     - Events leave in the order in which their ``first`` beats were accepted
       at the south registers, and the header carries a crossing number.
     - ``reset`` run, released at several phases, one inside each slice's
       window.
   * - DR-2
     - A configuration write directly after a region's last beat changed that
       region's limit, because the limit was read five edges later at select.
     - high
     - The limit is sampled at compress with the region's last beat and
       travels with the region.
     - ``config`` run, writes after a last beat and inside a region.
   * - DR-3
     - A long output stall filled the descriptor queue with empty events, and
       later crossings vanished.
     - high
     - Empty crossings are counted, not stored. Each descriptor carries the
       count before it, and a tail counter holds the rest.
     - ``stall`` run, output blocked past 32 events a slice.
   * - DR-4
     - Writes took about 16 read cycles in 100, a crossing took about 29
       cycles against 25, and the builders filled.
     - high
     - An 8-beat read-ahead buffer filled whenever a bank pair is free, four
       banks read in a cycle with no write, and the merger asks the next slice
       for data before the trailer.
     - ``workload``, ``workload_phase`` and ``workload_gaps`` runs against the
       goals on crossing cycles and overflow regions.
   * - DR-5
     - Three compare-and-swap layers a stage come to about 1,100 ps at SS
       against 998.
     - high
     - Five sorter stages of two layers, with separate select trees for the
       key and the payload multiplexers.
     - Placed timing of the slice at SS, sorter stage slack in its run record.
   * - DR-6
     - A 90 by 120 um slice could not hold its cells at 48% utilization, and
       its 86.9 um macro row left no halo.
     - high
     - The outline is set from the first full pass, counting scan flops, the
       read-ahead buffer and the ECO area.
     - Utilization check on the placed slice, outline in the specification.
   * - DR-7
     - A per-type minimum pT makes the keep mask non-prefix, and a packer that
       takes only a count writes the wrong candidates.
     - medium
     - Select passes a keep mask by rank, and the packer compacts each group
       of four. In the frozen design the mask is a prefix, so the other cases
       are reached only by the ECO's tests.
     - Packer unit test with non-prefix masks, and the ECO's bench cases.
   * - DR-8
     - 80 bits of each 288-bit input bus drive nothing, yet would take 640
       spine flops and 320 long nets.
     - medium
     - The spine registers only the used bits, the slice takes 208 bits, and
       the unused pins are listed as unread inputs.
     - Structure check's allow list in the top-level configuration.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the output blocked for 100 us, the order queue fills after about
       25 us, later crossings have no order entry, and the order is wrong
       until reset.
     - high
     - A ``first`` accepted while the order queue is full is withheld. Its
       slice never sees the event, and the output carries an empty event with
       ``withheld`` set in its place.
     - ``stall`` run, output blocked past the 64-entry order queue.
   * - SR-2
     - M6 tracks reserved only over the slices leave the chip's buses no way
       across the spine.
     - high
     - The same M6 bands are reserved from the west die edge to the east one,
       over slices, spine and channels, and stay open in both abstracts.
     - Floorplan check of the slice, and of the top once it is placed.
   * - SR-3
     - After the ECO, a threshold write right after a region's last beat
       changes how that region is masked at select.
     - medium
     - The ECO delays threshold writes by the four cycles from compress to
       select, so that each region uses the thresholds in force at its last
       beat. Superseded by ER-1 and ER-5, which move the compare to a stage of
       its own and derive the delay from the sorter's stages.
     - ``config`` run on the ECO sources, with writes in each cycle from two
       before to two after a region's last beat.
   * - SR-4
     - An early ``first`` two beats into a region sent a partial region into
       the packer while the previous region was still being packed.
     - high
     - An early ``first`` discards the partial region and closes the event
       after its last whole region. An event without a whole region is sent
       empty.
     - ``first`` run, early firsts inside a region, at a boundary and in
       consecutive cycles.

Review of the changed plan
--------------------------

Trial synthesis set the region at 8 candidates, and the sorter, the spine's
withheld-event rule, the reset pipeline and the scan chains changed with it.
The changed plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The output blocked for 10,000 cycles leaves about 400 withheld events
       waiting when the order queue empties, more than an entry's 8-bit count
       holds, if queueing resumes only on an empty queue.
     - high
     - The design already queues a ``first`` only while fewer than 251
       withheld events wait, and takes all of them at once (a 32-bit count)
       when the queue is empty. The specification now says so.
     - ``stall`` run (917 withheld events, every crossing number checked).
   * - CR-2
     - Yosys merged every duplicated compare decision of the sorter, so the
       separate key and payload select trees of the plan could not be built.
     - medium
     - Each second-layer pair compares the four candidates that the first
       layer can deliver, straight from the stage register, and the first
       layer's decisions pick one.
     - Placed slice timing, sorter stages in the placement record.
   * - CR-3
     - The plan's ECO needs the packer to place candidates by keep mask and a
       path for the suppressed count.
     - medium
     - The specification states that the packer places what ``sel_keep``
       marks and that select passes the suppressed count.
     - Packer unit test with non-prefix masks, and the ECO's bench cases.
   * - CR-4
     - The early clock of the banks takes 50 ps from the packer-to-bank write
       path.
     - low
     - The specification budgets the 50 ps on that path.
     - Slice timing after the clock tree.
   * - CR-5
     - The north slices sit 15 band periods above the south ones, not 20, and
       the slice outline derivation did not close.
     - low
     - Both figures corrected in the specification.
     - Floorplan check of the slice.
   * - CR-6
     - The output during reset, the reset of valid bits behind clock gates,
       the moment an event is judged storable and the planned change's
       suppressed count were open to two readings.
     - low
     - Each rule is stated in the specification as built.
     - ``reset`` run and the four-state check.

Review of the planned change
----------------------------

The planned change (a minimum pT per candidate type, landed as an ECO) was
reviewed in the same way before its RTL was written. Findings that an ECO run
covers are checked once the ECO is built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - Select's keep logic has about 220 ps to spare at placement (SS with
       OCV). The lookup of ``MIN_PT`` by type (about 75 ps, and 100 to 150 ps
       for the fanout of the type bits), the 15-bit compare (about 210 ps)
       and the running count of passing candidates (80 to 150 ps) add about
       470 to 580 ps, with the ECO area 10 to 40 um from select. Comparing
       with all eight thresholds at once still takes about 360 ps and 64
       comparators, and moving the compare to compress breaks the rule that
       a region is judged with the thresholds in force at its last beat.
     - high
     - The compare has a stage of its own, ``fmt_threshold``, between select
       and the packer. The region latency becomes 11 of 16 cycles, and the
       threshold write delay is derived again for the new stage.
     - ``config`` run, with threshold writes in each cycle from two before to
       two after a region's last beat, and the ``vectors`` run's
       ``thresholds`` case, both on the ECO sources, and the latency test
       there. Once the ECO is built: ECO sign-off, setup at SS.
   * - ER-2
     - The specification gave the ECO area as about 2,000 cells at 30%
       density (about 923 um2), but the area is drawn 33.57 by 10.8 um
       (362.5 um2), and about 319 um2 of it is left free after prefill. The
       change was estimated at about 190 um2 (about 206 scan flops and 1,100
       other cells).
     - medium
     - The figure is corrected in the specification, together with the trial
       synthesis of the change. The ECO run reports the area and density that
       the change reaches.
     - Once the ECO is built: ECO sign-off, placement and utilization, and the
       ECO run's area and density.
   * - ER-3
     - The bench's random configuration writes random data to 0x40 to 0x47 as
       unused addresses, and the model's test of unlisted addresses writes
       0x40. Under the change these writes set thresholds.
     - medium
     - The ECO's model and testbench apply writes to 0x40 to 0x47 as
       thresholds, and the unlisted-address test uses other addresses. The
       bench already has twelve runs, the maximum, so the threshold cases
       join existing runs.
     - ``random`` runs (seeds 1 and 2) and the model's tests on the ECO
       sources.
   * - ER-4
     - The plan had no clock plan for about 200 new flops and their clock
       gates on the routed tree. A second stub on one net of the tree moved a
       bank pair by 16 ps in the slice's clock-tree record, more than the hold
       margin.
     - medium
     - The specification gives the branch plan. Hold is repaired again with
       margin on every net that the change touches, and flat hold at FF is
       checked after the ECO.
     - Once the ECO is built: ECO sign-off, hold at SS and FF, and flat hold
       at FF in all four placements.
   * - ER-5
     - The threshold write delay of four cycles (SR-3) holds only at N = 8.
       At N = 16 the sorter has five stages.
     - low
     - The delay is derived from the sorter's stage count, S + 1 edges to
       the minimum's lookup at select's edge (4 at N = 8, 6 at N = 16).
     - ``config`` run at N = 8. N = 16 is not built and has no run.
   * - ER-6
     - Found in the ECO's layout trial, on placement parasitics at SS. With
       the lookup of ``MIN_PT`` in the threshold stage, the path from a
       type bit of ``sel_cand`` through six buffers (145 ps), the lookup, the
       compare and the count into ``threshold_count`` missed setup by
       188 ps, and repair left 136 ps.
     - high
     - Each rank's minimum is looked up from the sorter's output on the edge
       at which select registers the rank, into a register of its own
       (120 flops and a clock gate at N = 8), and the compare reads that
       register. The write delay becomes S + 1 edges (4 at N = 8), and the
       region latency stays 11.
     - ``config`` and ``thresholds`` runs, coverage and mutants on the ECO
       sources, the latency test there, and the ECO's sign-off.
