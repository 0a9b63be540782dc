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
