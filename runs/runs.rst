Runs
====

One row per run that decided something. Slack is at SS (0.63 V, 100 C) with 5%
OCV and 30 ps setup uncertainty. Figures through a bank rest on the kit's
abstract SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial N = 16
     - fmt_slice
     - placement, repair
     - +8.0
     - 0
     - not recorded
     - not run
     - not run
     - 17,910 free
     - fmt_slice_placement.rst
   * - trial N = 8
     - fmt_slice
     - placement, repair
     - +48.8
     - 0
     - -9.5 (ideal clocks)
     - 0
     - not run
     - 12,990 die
     - fmt_slice_placement.rst
   * - slice, last netlist
     - fmt_slice
     - placement, repair
     - +21.7
     - 0
     - -9.5 (ideal clocks)
     - 0 (global route)
     - not run
     - 12,989 die
     - fmt_slice_placement.rst
   * - slice on global-route parasitics
     - fmt_slice
     - global route (scratch)
     - -30.4
     - -352
     - not run
     - 0
     - not run
     - 12,989 die
     - fmt_slice_placement.rst
   * - top, four spine chains
     - alstonite_fmt
     - placement, scratch repair
     - +143.6
     - 0
     - -0.2 (ideal clocks)
     - not run
     - not run
     - 72,772 die
     - alstonite_fmt_placement.rst
   * - top, six spine chains
     - alstonite_fmt
     - placement, stitch, repair
     - +80.2
     - 0
     - -0.8 (ideal clocks)
     - not run
     - not run
     - 72,772 die
     - alstonite_fmt_placement.rst
   * - slice, first full pass
     - fmt_slice
     - routed, GDS, full sign-off
     - +17.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 12,989 die
     - fmt_slice_routing.rst
   * - top, cells in the channels (trial)
     - alstonite_fmt
     - global route, legalization failed
     - -1,935 before repair
     - not recorded
     - not recorded
     - 0 after 5 min of retries
     - not run
     - 72,772 die
     - alstonite_fmt_routing.rst
   * - top, clock tree
     - alstonite_fmt
     - clock tree and repair
     - +75.9
     - 0
     - +2.2
     - not run
     - not run
     - 55,622 design
     - alstonite_fmt_clock_tree.rst
   * - top, first full pass
     - alstonite_fmt
     - routed, GDS, full sign-off
     - +43.7
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 72,772 die
     - alstonite_fmt_routing.rst
   * - top, preview on the new grid
     - alstonite_fmt
     - routed, GDS, full sign-off (scratch)
     - +26.7
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 72,772 die
     - make_signoff.rst
   * - slice, make signoff (clean clones)
     - fmt_slice
     - routed, GDS, full sign-off
     - +17.1
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 12,989 die
     - make_signoff.rst
   * - top, first clean run
     - alstonite_fmt
     - routed, GDS, full sign-off
     - +7.3
     - 0
     - +0.4 (FF)
     - 0
     - 0
     - 72,772 die
     - make_signoff.rst
   * - top, second clean run
     - alstonite_fmt
     - routed, GDS, full sign-off
     - +72.5
     - 0
     - +1.3 (FF)
     - 0
     - 0
     - 72,772 die
     - make_signoff.rst
   * - slice, hold margin 18, swaps under 5 ps (4665925)
     - fmt_slice
     - routed, GDS, full sign-off
     - +5.3
     - 0
     - +14.3 (FF)
     - 0
     - 8,430 (patch wires lost)
     - 12,989 die
     - hold_margin.rst
   * - top on measured views (4665925)
     - alstonite_fmt
     - routed, GDS, full sign-off
     - +68.8
     - 0
     - +7.6 (FF)
     - 0
     - slice's only
     - 72,772 die
     - hold_margin.rst
   * - flat timing of that run
     - both
     - flat timing
     - -0.8
     - -2.4
     - +7.6 (FF)
     - not applicable
     - not applicable
     - not applicable
     - hold_margin.rst
   * - slice, third clean run (d3acd1c)
     - fmt_slice
     - routed, GDS, full sign-off
     - +12.6
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 12,989 die
     - closure_signoff.rst
   * - top, third clean run (d3acd1c)
     - alstonite_fmt
     - routed, GDS, full sign-off
     - +68.8
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 72,772 die
     - closure_signoff.rst
   * - flat timing, third clean run
     - both
     - flat timing
     - +6.5
     - 0
     - +7.6 (FF)
     - not applicable
     - not applicable
     - not applicable
     - closure_signoff.rst
   * - ECO layout trial on the run at 4665925
     - fmt_slice
     - placed, first detailed-route pass (scratch)
     - -122.1 (placement estimate)
     - not recorded
     - -12.5 (placement estimate)
     - 8,359 (global route)
     - 815,686 router markers, then a fault
     - 12,989 die
     - eco_layout.rst
   * - ECO, bins near the ECO area (working build)
     - fmt_slice
     - global route, repair
     - -194.0 (global route)
     - not recorded
     - -43.9 (global route)
     - 1,464 (M4 to M6 derated 0.1)
     - not run
     - 12,989 die
     - eco_layout.rst
   * - ECO, first routed change (working build)
     - fmt_slice
     - routed, GDS, full sign-off (FAIL: frozen, clocks, electrical)
     - +14.3
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 12,989 die
     - eco_layout.rst
   * - ECO, second routed change (working build)
     - fmt_slice and alstonite_fmt
     - full sign-off (slice PASS, top FAIL: macros)
     - slice +12.3, top +68.8
     - 0
     - slice +7.3, top +7.6 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - eco_layout.rst
   * - ECO, second routed change, flat timing
     - both
     - flat timing
     - +6.3
     - 0
     - +7.3 (FF)
     - not applicable
     - not applicable
     - not applicable
     - eco_layout.rst
   * - ECO, third routed change (working build)
     - fmt_slice
     - routed, GDS, full sign-off (PASS)
     - +12.4
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 12,989 die
     - eco_layout.rst
   * - ECO, third routed change, top (working build)
     - alstonite_fmt
     - full sign-off with the ECO slice (PASS)
     - +68.8
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 72,772 die
     - eco_layout.rst
   * - ECO, third routed change, flat timing
     - both
     - flat timing
     - +8.2
     - 0
     - +7.6 (FF)
     - not applicable
     - not applicable
     - not applicable
     - eco_layout.rst
   * - views fix, scratch repair of the third clean run's top (working build)
     - alstonite_fmt
     - tree stage, repair_design only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 43 buffers in 21 nets
     - fmt_slice_views.rst
   * - fourth clean run (release 1.0, 0d09817)
     - fmt_slice and alstonite_fmt
     - full sign-off, release (PASS, PASS)
     - slice +12.6, top +66.6
     - 0
     - slice +14.3, top +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - release_signoff.rst
   * - fourth clean run, the change (release 1.0, 0d09817)
     - fmt_slice_eco and alstonite_fmt_eco
     - full sign-off, release (PASS, PASS)
     - slice +12.4, top +67.7
     - 0
     - slice +11.4, top +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - release_signoff.rst
   * - fourth clean run, flat timing (frozen, change)
     - both
     - flat timing
     - +6.5, +8.2
     - 0
     - +8.4, +8.4 (FF)
     - not applicable
     - not applicable
     - not applicable
     - release_signoff.rst
   * - change beside the banks, first attempt (working build)
     - fmt_slice_eco
     - full sign-off (FAIL: routing, drc, electrical, slack)
     - -5.3
     - -5.3
     - +9.95 (FF)
     - 0 (global route of the open nets)
     - 126 in the kit's deck
     - 12,989 die
     - eco_beside_banks.rst
   * - change beside the banks, second run (working build)
     - fmt_slice_eco
     - full sign-off (OPEN: slack, record; 28 passed)
     - -3.4
     - -3.4
     - +15.4 (FF)
     - 0 (global route of the open nets)
     - 0
     - 12,989 die
     - eco_beside_banks.rst
   * - frozen levels at the same commit (working build)
     - fmt_slice and alstonite_fmt
     - full sign-off (PASS, PASS), flat timing (PASS)
     - slice +12.6, top +66.6, flat +6.5
     - 0
     - slice +14.3, top +8.4, flat +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - eco_beside_banks.rst
   * - shift on the scan flops, slice budgets 650 and 640 ps (working build, 2651f56)
     - fmt_slice and alstonite_fmt
     - full sign-off (PASS, PASS), flat timing (FAIL in its new budget report, slack met)
     - slice +12.6, top +66.6, flat +6.5
     - 0
     - slice +14.3, top +8.4, flat +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - shift_and_budgets.rst
   * - slice budgets 700 and 690 ps (working build, b951eb5)
     - fmt_slice and alstonite_fmt
     - full sign-off (PASS, PASS), flat timing and own checks (PASS)
     - slice +12.6, top +66.6, flat +6.5
     - 0
     - slice +14.3, top +8.4, flat +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - shift_and_budgets.rst
   * - change beside the banks, third run: routed flavour stage (working build, e945d80)
     - fmt_slice_eco and alstonite_fmt_eco
     - full sign-off (PASS, PASS), flat timing and own checks with the change (PASS)
     - slice +12.2, top +67.7, flat +6.7
     - 0
     - slice +15.4, top +8.4, flat +8.4 (FF)
     - 0 (global route of the open nets)
     - 0
     - 12,989 and 72,772 die
     - eco_beside_banks.rst
   * - fifth clean run (c02fe9d, ECO levels at 1886e3d)
     - all four levels
     - full sign-off (PASS, PASS, PASS, PASS), flat timing and every own check (PASS)
     - slice +12.6, top +66.6, ECO slice +12.2, ECO top +67.7, flat +6.5 and +6.7
     - 0
     - slice +14.3, top +8.4, ECO slice +15.4, ECO top +8.4, flat +8.4 (FF)
     - 0
     - 0
     - 12,989 and 72,772 die
     - shift_and_budgets.rst
