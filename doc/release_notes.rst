Release notes
=============

Release 1.1, in progress
------------------------

Release 1.1 is not released: its levels pass sign-off, but no release run
has been made, and release 1.0 stays the release: its commit,
0d09817, keeps building it with ``make handoff``. Release 1.1 carries the same
change with the same function, patches and tests, laid out again on the frozen
slice (Specification, Location of the change):

- Every cell of the change lies in the ECO area or within 15 um of the macro
  row, a rule that the ECO slice's floorplan check judges.
- Only the nets whose pins changed, the new nets and the frozen nets whose
  wires cross a new cell are routed again. Global routing holds every other
  wire; the detailed router keeps it as initial routing and moves a frozen
  wire only where a spacing rule needs it.
- New clock gates hang by measured arrival on the ungated tree, and registers
  that take over a frozen register's loads are aimed at its arrival. The new
  scan-enable pins hang on buffers of their own in the zone.
- A routed repair stage sizes new registers, retaps a gate, buffers the
  change's loads off a frozen net over the slew limit and repairs hold on the
  extracted slice. A last stage extracts the routed slice again and gives
  each new register that launches a path within 12 ps of a setup miss the
  fast threshold flavour of its size, which moves no wire.
- The finish stage leaves the tap and edge cells fixed at both levels.
- The shift constraints of both levels hold the scan flops' SE pins high in
  place of ``scan_en``, so the clock gates pass the clock and every register
  is timed in shift, in sign-off, flat timing, the views and the hand-off
  constraints alike. The flow fails at scan stitching on an endpoint that the
  shift set leaves unconstrained.
- The slice's outputs ``ev_valid`` and ``scan_out`` have budgets of their own,
  700 ps and 690 ps outside the slice, which the spine's part fits in all four
  placements (Integration notes, Port budgets).

In the working build at e945d80 (third run of the change beside the banks
record), with the new shift and budget constraints, the ECO slice signs off
(``fmt_slice_eco`` SIGNOFF PASS, 30 passed: setup +12.2 ps at SS, hold
+15.4 ps at FF against the frozen slice's +14.3 ps, 0 router violations, 0 DRC
errors, 5,998 nets rerouted against 21,690 for release 1.0), and so does the
top with it (``alstonite_fmt_eco``, 31 passed). Flat timing with the ECO slice
passes (setup +6.7 ps, hold +8.4 ps at FF, 0 of 256 view entries over 5 ps),
as do the location rule (3,664 of 3,671 cells beside the banks, 7 listed, 0
away) and every other own check of the ECO levels. The frozen levels signed
off in the working build at b951eb5 (both SIGNOFF PASS, flat timing and every
own check passing; Shift and budgets record). A clean ``make signoff`` in a
fresh clone, whose ECO levels built at 1886e3d, repeated every figure and
passed every item (Shift and budgets record, clean run). No release run
(``--release``) was made for 1.1. Release 1.0's figures below are unchanged.

Release 1.0
-----------

Release 1.0 of Alstonite-FMT is the block ``alstonite_fmt`` in ASAP7 at
1.002 GHz, with the slice ``fmt_slice`` in all four placements carrying the
minimum-pT ECO. The ECO replaces zero-pT suppression with a programmable
minimum pT for each candidate type, and the region header's spare bits count
the suppressed candidates (Specification, Planned change). It is laid onto the
frozen routed slice by the scripts in ``eco/``, with the RTL and test changes
as patches applied to a copy of the frozen sources. The slice's outline, pins
and macro placement are those of the frozen slice. The top's own layout is the
frozen one, and its GDS carries the ECO slice.

The frozen design stays buildable from the same checkout, because the ECO
never edits the frozen sources or scripts. It is not part of the release.

Building the hand-off
---------------------

``make handoff`` (or ``make``) builds the ECO slice and its views, the top with
the ECO slice and its views, and the resolved constraints of both levels, and
collects them in ``build/handoff``. Each constraint set is checked against the
flow's constraints on the same layout before it is collected (Integration
notes, Constraints), and a set that fails stops the build. The hand-off is
collected in ``build/handoff.partial`` and moved to ``build/handoff`` only when
it is complete, so a collection that fails leaves the previous hand-off as it
was.

==================================  =================================================
Target                              What it builds
==================================  =================================================
``make handoff``                    release 1.0 in ``build/handoff``
``make eco-top-views``              abstract and Liberty of the top with the ECO slice
``make eco-handoff-constraints``    the twelve resolved constraint sets of the ECO
                                    layouts, each checked
``make handoff-frozen``             the frozen design's hand-off in
                                    ``build/handoff_frozen``, labelled as not a release
==================================  =================================================

Contents
--------

===========================================  ==================================================
File                                         Contents
===========================================  ==================================================
``README``                                   what the folder holds
``RELEASE``                                  release label: commit, sign-off runs, estimates
``MANIFEST``                                 SHA-256 sum of every other file
``alstonite_fmt/alstonite_fmt.gds``          the block, with the ECO slice merged in
``alstonite_fmt/alstonite_fmt.lef``          block abstract with the reserved M6 tracks open
``alstonite_fmt/alstonite_fmt_SS.lib``       block timing view at SS (also TT and FF)
``alstonite_fmt/alstonite_fmt.v``            top netlist
``alstonite_fmt/alstonite_fmt.spef``         parasitics of the top's own nets
``alstonite_fmt/alstonite_fmt_func_SS.sdc``  block constraints for each mode (``func``,
                                             ``shift``) and corner, budgets resolved
``fmt_slice/fmt_slice.gds``                  the ECO slice
``fmt_slice/fmt_slice.lef``                  slice abstract
``fmt_slice/fmt_slice_SS.lib``               slice timing view at SS (also TT and FF)
``fmt_slice/fmt_slice_shift_SS.lib``         slice timing view in scan shift (also TT and FF)
``fmt_slice/fmt_slice.v``                    slice netlist
``fmt_slice/fmt_slice.spef``                 slice parasitics
``fmt_slice/fmt_slice_func_SS.sdc``          slice constraints for each mode and corner
``fmt_slice/fmt_slice_pin_order.rst``        slice pin order, printed from the abstract
``signoff/``                                 sign-off configurations with the limits and port
                                             budgets, the list of open items, and the report
                                             of each sign-off run
``eco/``                                     the ECO's scripts and patches
``runs/``                                    run records and the runs table
===========================================  ==================================================

The slice views are for flat timing of the chip with the four copies of the
slice. Use each constraint file with the Liberty files of its own corner. The
pin order, budgets and constraint files are described in the Integration
notes.

Power, and every figure that passes through an SRAM bank, rest on the kit's
abstract SRAM model (2.5 mW a bank) and are estimates.

Release label
-------------

``RELEASE`` is written when the hand-off is collected. It names the commit of
the checkout and whether that checkout had local changes. For each sign-off
run it gives the verdict from the run's report and every GDS that the run
judged, with the file of the hand-off that has the same SHA-256 sum. A run
that did not judge the handed-off GDS says so, and a run that is missing is
listed as not run. Check that all four runs passed and judged the GDS of this
folder before you pass the hand-off on.

Sign-off
--------

Release 1.0 is signed off when one ``make signoff`` run from a clean checkout
gives ``SIGNOFF PASS`` in every configuration below and every own check
passes (Sign-off, Running it).

============================  ===============================================================
Configuration                 What it judges
============================  ===============================================================
``fmt_slice``                 the frozen slice
``alstonite_fmt``             the frozen top with the frozen slice in all four placements
``fmt_slice_eco``             the ECO slice, with the slice's limits and its frozen parts held
                              to the frozen slice
``alstonite_fmt_eco``         the top with the ECO slice in all four placements
own checks                    flat timing, SLVT share, IR sum, latency, four-state run, scan
                              shift and floorplan, on the frozen and the ECO levels
============================  ===============================================================

Sign-off record
~~~~~~~~~~~~~~~

From the release run and its ``RELEASE`` label (release record).

=====================  ==========================================================
Item                   Result
=====================  ==========================================================
Release run            fourth clean ``make signoff``, with every sign-off run a
                       release run, then ``make handoff``, in a fresh clone
Commit                 0d09817
``fmt_slice``          SIGNOFF PASS, 29 passed
``alstonite_fmt``      SIGNOFF PASS, 30 passed
``fmt_slice_eco``      SIGNOFF PASS, 30 passed
``alstonite_fmt_eco``  SIGNOFF PASS, 31 passed
Own checks             all pass at both levels, frozen and with the ECO
=====================  ==========================================================
