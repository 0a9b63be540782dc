Shift timing of the gated registers and the slice's ev_valid and scan_out budgets
==================================================================================

Two timing checks were weaker than the specification asks. The shift mode
held ``scan_en`` at 1, which leaves the gated registers unclocked in OpenSTA,
and the slice's 300 ps output budget did not hold for ``ev_valid`` and
``scan_out`` in the chip. Both are constraint changes on a design that is laid
out. The machine's build folder was empty at the start, so every level was
rebuilt from its sources, first at 2651f56 and then at b951eb5, in the working
build (15 cores, 8 threads a tool). No clean ``make signoff`` has run at these
sources.

Shift mode
----------

**Cause.** Both shift constraint files held ``scan_en`` at 1 by case analysis.
The constant reaches the test enable of every clock gate, and OpenSTA then
passes no clock edge through the gate. Flat timing and the slice's shift views
moved the case onto the scan flops by a procedure of their own, but the
sign-off configurations, the hand-off constraints and the flow read the files
as they were, and the flow's unconstrained-endpoint check read only the
functional set.

**Fix.** Both shift files now hold the SE pin of every scan flop at 1 and
leave ``scan_en`` free, so the clocks pass the gates and the gates' test
enables are timed from ``scan_en``. On a netlist from synthesis, which has no
scan flop yet, nothing is held. The procedure that moved the case is gone, so
sign-off, flat timing, the views and the hand-off read one set. The scan-stitch
stage of both levels now checks the shift set's endpoints in an OpenROAD
session of its own (``flow/check_constrained.tcl``), after the functional
check.

The check on the slice's stitched database (``3_2_scan_stitch.odb`` of the
build at 2651f56) with the previous shift file::

    Warning: There are 8032 unconstrained endpoints.
    Error: check_constrained.tcl, 8 timing setup is incomplete

and with the new file::

    every endpoint is constrained by /work/main/constraints/fmt_slice_shift.sdc

On the top's stitched database the previous file passes the same check,
because the spine has no clock gate (no ICG cell in its netlist, 133 in the
slice's). The slices' gated registers reach the top's timing only through the
slice's shift views and in flat timing.

Sign-off's count of timed endpoints of the slice, over both modes, rose from
24,234 (release 1.0's row of ``runs/signoff.csv``) to 24,367, by the number of
the slice's clock gates. The worst shift setup path now ends at a gate's test
enable::

    setup/shift/SS  4.7131 ns (at least 0), scan_en to u_packer.g_bank[0].g_unit[3].u_unit_gate.u_cell/SE

The slice's hand-off constraints (``make handoff-constraints-slice``) passed
their check against the flow's in all six sets, worst difference 0.0010 ps.
The shift sets now take their reference register from the mean of every
register, and at SS it is the functional set's
(``u_event_builder.descriptors[443]$_DFF_P_/CLK``, 269.441 ps late). The
top's six sets (``make handoff-constraints-top``) passed too, worst
difference 0.0010 ps. The sets of the layouts with the change were not run.

Shift timing needed no repair at either level: the flow's hold repair already
ran with ``scan_en`` free, so the chains' hold paths through gated registers
were repaired with the rest.

Slice output budgets
--------------------

**Cause.** Every slice output had 300 ps outside the slice, which leaves the
slice 668 ps. Behind ``ev_valid`` the merger's handshake logic comes before a
register, and ``scan_out`` runs on to the top's ``scan_out`` ports and their
400 ps budget, so a slice that used its 668 ps on either would pass its own
sign-off and fail the chip.

**Measurement.** Flat timing now prints the spine's part of every slice budget
in each placement (``spine part`` lines, functional mode at SS, counted from
the mean clock arrival of the copy's registers), and fails without all 36
lines. On the build at 2651f56, with first budgets of 650 ps for ``ev_valid``
and 640 ps for ``scan_out``::

    mean clock func  SS u_slice0  406.8 ps over 5790 registers
    spine part func  SS u_slice0 ev_valid    557.6 ps  at u_slice0/output416/Y
    spine part func  SS u_slice0 scan_out    628.5 ps  at u_slice0/wire2671/Y
    spine part func  SS u_slice2 ev_valid    575.9 ps  at u_slice2/output416/Y

The flat timing run of ``make signoff-own-flat_timing`` at 2651f56 failed in
that report's first version (``get_pins -leaf is not a known keyword or
flag``), with every slack met; the lines above are from the corrected script
run by hand on the same layouts, which is the version committed at b951eb5.
That left ``scan_out`` 11.5 ps of its 640 ps on the spine's side, while the
slice kept 107.6 ps of its share (``output_setup/func/SS`` at ``scan_out[7]``).

**Fix.** The budgets were set so that each side keeps about half of the
path's spare time: 700 ps outside for ``ev_valid`` and 690 ps for
``scan_out``, in the slice's functional constraints and in both slice
sign-off configurations. The integration notes give the budget table with the
spine's part of every group in all four placements.

Results
-------

The slice's layout did not change with either constraint change: its sign-off
figures at b951eb5 equal release 1.0's to the last digit, and the top's stages
found their inputs unchanged and were not run again.

==========================================  =====================  =====================
Figure                                      Release 1.0            Working build, b951eb5
==========================================  =====================  =====================
``fmt_slice`` sign-off                      PASS, 29 passed        PASS, 28 passed
``alstonite_fmt`` sign-off                  PASS, 30 passed        PASS, 29 passed
Top setup SS, hold FF                       +66.6 ps, +8.4 ps      +66.6 ps, +8.4 ps
Top hold, shift SS and FF                   not recorded           +29.1 ps, +8.4 ps
Flat setup SS, hold FF, both modes          +6.5 ps, +8.4 ps       +6.5 ps, +8.4 ps
Views against flat, over 5 ps               0 of 256               0 of 256
Slice setup, func SS                        +12.6 ps               +12.6 ps
Slice hold, func FF                         +14.3 ps               +14.3 ps
Slice hold, shift SS and FF                 not recorded           +37.4 ps, +14.3 ps
Slice timed endpoints                       24,234                 24,367
Slice ``ev_valid`` output, SS               not budgeted apart     +122.6 ps of 268 ps
Slice ``scan_out[7]`` output, SS            not budgeted apart     +57.6 ps of 278 ps
Spine part, ``ev_valid``, worst placement   not measured           575.9 ps of 700 ps
Spine part, ``scan_out``, worst placement   not measured           628.5 ps of 690 ps
==========================================  =====================  =====================

The release run's sign-off runs counted one item more because their
``record`` check compared figures; the runs here wrote them (``--record``), so
``record`` was not applicable. Release 1.0's flat figures are of the frozen
design in its release run. The own checks (flat timing, threshold-voltage
share, IR sum, latency, four-state, scan shift of both levels, both
floorplan checks) passed at b951eb5. The summary of the runs, less the
repeated lines::

    slice        PASS  SIGNOFF PASS fmt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    top          PASS  SIGNOFF PASS alstonite_fmt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing  PASS  FLAT TIMING PASS (final)

The slice's sign-off took 388 s and the top's 1,613 s at 8 jobs. The slice's
flow from synthesis to its views took 45 min at b951eb5 (51 min at 2651f56)
and the top's 44 min at 2651f56.

With the change
---------------

The ECO levels at these sources are release 1.1's attempt at the change
beside the banks (change beside the banks record). Laid onto the rebuilt
frozen slice in 63 min, the ECO slice gives that record's second-run figures
exactly. With the new constraints its shift mode times every register and
passes (hold +33.3 ps at SS, +15.4 ps at FF), and the spine's parts with it
stay within the budgets (``scan_out`` at most 636.6 ps of 690, at
``u_slice0``, and ``ev_valid`` at most 582.5 ps of 700, at ``u_slice2``).
The levels and own checks::

    slice_eco    OPEN  SIGNOFF OPEN fmt_slice_eco (not signed off): 28 passed; open: slack, record
    top_eco      OPEN  SIGNOFF OPEN alstonite_fmt_eco (not signed off): 30 passed; open: levels
    flat_timing_eco FAIL  FLAT TIMING FAIL (final)
    floorplan_eco FAIL  change beside the banks: 3664 of 3671, 1 away, 6 listed

The top with the ECO slice fails only because the slice's run is open. Flat
timing with the ECO slice misses setup at SS on the ECO slice's open endpoint
in every copy::

    u_slice2/u_packer.close_length[6]$_SDFFCE_PP0P_/D  -8.90 (VIOLATED)
    u_slice3/u_packer.close_length[6]$_SDFFCE_PP0P_/D  -8.61 (VIOLATED)
    u_slice0/u_packer.close_length[6]$_SDFFCE_PP0P_/D  -8.42 (VIOLATED)
    u_slice1/u_packer.close_length[6]$_SDFFCE_PP0P_/D  -8.15 (VIOLATED)

Both own checks' misses were then listed in ``signoff/pending``
(``flat_timing_eco``, ``floorplan_eco``). The other own checks with the change
(threshold-voltage share, IR sum, latency, four-state, scan shift of both
levels, top floorplan) passed. The third run of the change beside the banks
record (e945d80) mends the setup miss and the location rule, and the rows are
gone; the clean run below judges it.

Clean run
---------

``make signoff`` ran in a fresh clone, with an empty build folder and the
locked limits beside it, on 15 cores at 8 threads a tool. The clone was laid
at c02fe9d and brought forward to 4d839fb and then 1886e3d while its frozen
levels were judged, before its ECO levels began, so that they build the third
run of the change beside the banks record. Between c02fe9d and 1886e3d only the
ECO's scripts, ``flow/eco.mk``, the hand-off's labels, the records and
``signoff/pending`` changed, and ``flow/fmt_slice/extract.tcl``, which the
frozen slice had already run and whose default stage is the one that it read.
The summary's header therefore names c02fe9d.

Wall times (stamps and logs of the clone): the slice from synthesis to its
views 50 min (17:53 to 18:43), its sign-off 529 s beside the top's back end
(34 min); the top's sign-off 1,239 s; the frozen own checks 12 min; the ECO
slice from its sources to its views 65 min; its sign-off 468 s beside the
ECO top's copy and GDS (6 min); the ECO top's sign-off 1,511 s; the ECO own
checks 15 min; 13,758 s (3 h 49 min) in all.

The summary (``build/signoff/summary.txt``)::

    make signoff in /var/cache/clean9/repo
    commit c02fe9d

    slice        PASS  SIGNOFF PASS fmt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    top          PASS  SIGNOFF PASS alstonite_fmt: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing  PASS  FLAT TIMING PASS (final), paths in build/checks/flat_timing/reports
    vt           PASS  VT PASS: SLVT at most 32.0% at each level and overall
    ir_sum       PASS  IR SUM PASS: slice and top together at most 2.0% on every rail
    latency      PASS  LATENCY PASS
    xcheck       PASS  PASS: no control output unknown after reset
    scan         PASS  PASS: scan shift of fmt_slice
    top_scan     PASS  PASS: scan shift of alstonite_fmt
    floorplan    PASS  floorplan check passed
    top_floorplan PASS  top floorplan PASS
    slice_eco    PASS  SIGNOFF PASS fmt_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    top_eco      PASS  SIGNOFF PASS alstonite_fmt_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat_timing_eco PASS  FLAT TIMING PASS (final), paths in build/checks/flat_timing_eco/reports
    vt_eco       PASS  VT PASS: SLVT at most 32.0% at each level and overall
    ir_sum_eco   PASS  IR SUM PASS: slice and top together at most 2.0% on every rail
    latency_eco  PASS  LATENCY PASS
    xcheck_eco   PASS  PASS: no control output unknown after reset
    scan_eco     PASS  PASS: scan shift of fmt_slice
    top_scan_eco PASS  PASS: scan shift of alstonite_fmt
    floorplan_eco PASS  floorplan check passed
    top_floorplan_eco PASS  top floorplan PASS

    overall PASS

The frozen levels' figures equal those of the working build at b951eb5 above,
to the last digit: slice setup +12.6 ps at SS, hold +14.3 ps at FF and shift
hold +37.4 ps at SS; top setup +66.6 ps, hold +8.4 ps at FF and shift hold
+29.1 ps at SS; flat timing setup +6.5 ps at SS and hold +8.4 ps at FF, 0 of
256 view entries over 5 ps, and the spine's parts as in the table above
(``ev_valid`` 469.5 to 575.9 ps of 700, ``scan_out`` 601.0 to 628.5 ps of 690).
The ECO levels' figures equal the third run's in the change beside the banks
record: the flavour stage read -3.44 ps and then +12.17 ps after the same three
swaps, ``fmt_slice_eco`` setup +12.2 ps at SS, hold +15.4 ps at FF, shift hold
+33.3 ps at SS, 5,998 nets rerouted, and its ``record`` check passed against
the row that the working build wrote; flat timing with the ECO slice setup
+6.7 ps at SS, hold +8.4 ps at FF, 0 of 256 view entries over 5 ps; the
location rule 3,664 of 3,671 beside the banks, 7 listed, 0 away. The spine's
parts with the ECO slice stay within the budgets: ``ev_valid`` 476.1 to
582.5 ps of 700, ``scan_out`` 600.5 to 636.6 ps of 690.

``make handoff`` in the same clone at 1886e3d (1,560 s: the ECO top's views
and the hand-off constraints of both ECO levels) passed every set's check
against the flow's constraints, twelve sets, worst difference 0.0010 ps, and
labelled the folder::

    Alstonite-FMT release 1.1 candidate, with the minimum-pT ECO beside the banks, not a release
    ...
      fmt_slice_eco: PASS, signoff 1.6d
        judged build/fmt_slice_eco/final/6_final.gds, the same as fmt_slice/fmt_slice.gds
      alstonite_fmt_eco: PASS, signoff 1.6d
        judged build/alstonite_fmt_eco/final/6_final.gds, the same as alstonite_fmt/alstonite_fmt.gds
        judged build/fmt_slice_eco/final/6_final.gds, the same as fmt_slice/fmt_slice.gds

    Own checks, from make signoff: commit c02fe9d, overall PASS

Not run
-------

- No sign-off run with the release bars (``--release``) at these sources, so
  no release 1.1 is cut; release 1.0 stays the release.
- The clone's ``make signoff`` did not start from one commit (see above); no
  clone was laid at 1886e3d alone.

The landing tests (``.ci/run`` in a fresh clone with an empty ``HOME``)
passed 18 of 18 at 7d99128 in 14 min, at db0761a in 13 min, at 4d839fb in
15 min, and at 752bff2 in 15 min.
