Release 1.0: fourth clean run
=============================

Release 1.0 rests on this run. It rebuilt the frozen design and the design
with the change with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
at 0d09817, with no later commit pulled and the locked limits copied beside
the clone before the run started, and then ran ``make handoff`` in the same
clone. Every sign-off run was a release run (``signoff run --release``), so
each compared its figures with ``runs/signoff.csv`` (the ``record`` check)
and allowed no open item. The sign-off run took 3 h 16 min on 12 cores at 8 threads a tool.

Changes since the third clean run
---------------------------------

- The late change: its RTL, bench and model patches, and the ECO layout
  scripts in ``eco/`` (ECO layout record).
- The slice's views: output tables measured with each load read into the
  parasitics, output slews measured at the pin, no output pin capacitance,
  input capacitance ranges and slew limits (slice views record, second
  trace).
- Flat timing fails on any pin over its slew or capacitance limit.
- The finish stage places again every cell that an ECO kept locked. The
  frozen levels' tap and edge cells, which the flow had left locked, are
  therefore placed (not fixed) in their final databases; their locations are
  unchanged.

A first attempt at ea3d8ed was stopped while the slice's sign-off ran, when
the views were found wrong at the outputs and the slew limits unseen (slice
views record). The top of this run differs from the third run's by the
repair to the views' slew limits: its tree stage found 23 nets over their
slew limit and inserted 136 buffers (96 in 3 nets before), and its global
route stage 8 nets and 10 buffers. The slices' databases are the third run's
in every cell, net and location.

Verdict
-------

From ``build/signoff/summary.txt``::

    commit 0d09817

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

Figures
-------

======================================  ==================  ==================  ==================  ==================
Figure                                  fmt_slice           alstonite_fmt       fmt_slice_eco       alstonite_fmt_eco
======================================  ==================  ==================  ==================  ==================
Sign-off, items passed                  29                  30                  30                  31
Die area (goal)                         12,989 um2          72,772 um2          12,989 um2          72,772 um2
Setup, SS (sign-off)                    +12.6 ps            +66.6 ps            +12.4 ps            +67.7 ps
Hold, FF (sign-off)                     +14.3 ps            +8.4 ps             +11.4 ps            +8.4 ps
Register clock slew, TT                 33.5 ps             25.6 ps             39.6 ps             25.6 ps
Port register skew, SS                  23.9 ps             24.7 ps             26.1 ps             24.7 ps
Static IR drop, worst rail              0.444%              1.071%              0.444%              1.089%
Power, TT, workload (estimate)          28.3 mW             131.9 mW            28.8 mW             133.8 mW
DRC, LVS, router markers                clean, pass, 0      clean, pass, 0      clean, pass, 0      clean, pass, 0
Coverage, lines / branches              100% / 100%         99.7% / 99.5%       100% / 100%         99.7% / 99.5%
Mutants caught, all                     30 of 30            29 of 30            30 of 30            30 of 30
Cells placed                            30,383              23,829 (own)        33,758              23,829 (own)
======================================  ==================  ==================  ==================  ==================

The change on the frozen slice (``fmt_slice_eco``, ``frozen`` and goals):
3,734 cells added, 359 removed (each listed as an exception), 79 resized, 0
moved; ports, pins, pin order, outline and placement kept. The same figures
as the working build's run on the third clean run's slice, as the ECO's start
is the same slice.

Own checks
----------

==================  ===================================================  ===================================================
Check               Frozen design                                        With the change
==================  ===================================================  ===================================================
Flat timing         setup +6.5 ps (func, SS), hold +8.4 ps (FF), no pin  setup +8.2 ps (func, SS), hold +8.4 ps (FF), no
                    over its slew or capacitance limit                   pin over its slew or capacitance limit
Views against flat  0 of 256 entries over 5 ps, largest 2.7 ps           0 of 256 entries over 5 ps, largest 2.6 ps
                    (``scan_out`` hold at FF, ``u_slice1``)              (``scan_out`` hold at FF, ``u_slice0``)
IR sum              VDD 1.514%, VSS 1.423%                               VDD 1.533%, VSS 1.423%
SLVT share          slice 6.4%, top 3.1%, chip 5.9%                      slice 6.7%, top 3.1%, chip 6.2%
Latency             region 10 cycles, input 4                            region 11 cycles, input 4
Four-state          no control output unknown after reset                same
Scan shift          slice 10 chains, top 46 chains                       slice 10 chains, top 46 chains through four
                                                                         ECO slices
Floorplan           slice and top pass                                   slice and top pass
==================  ===================================================  ===================================================

Hand-off
--------

``make handoff`` in the same clone checked the twelve resolved constraint
sets of the layouts with the change against the flow's constraints on the
same layouts (worst port-slack difference 0.0010 ps, in ``alstonite_fmt``
``shift``), and collected release 1.0 in ``build/handoff``. Every file's
SHA-256 sum matched its ``MANIFEST`` line afterwards. The label, less the line
that names the clone's folder::

    Alstonite-FMT release 1.0, with the minimum-pT ECO

    commit 0d09817e057a80c697560a5e518d35e02c0c0ebd

    Sign-off runs
      fmt_slice: PASS, signoff 1.6d, release bars
        judged build/fmt_slice/final/6_final.gds, which this hand-off does not carry
      alstonite_fmt: PASS, signoff 1.6d, release bars
        judged build/alstonite_fmt/final/6_final.gds, which this hand-off does not carry
        judged build/fmt_slice/final/6_final.gds, which this hand-off does not carry
      fmt_slice_eco: PASS, signoff 1.6d, release bars
        judged build/fmt_slice_eco/final/6_final.gds, the same as fmt_slice/fmt_slice.gds
      alstonite_fmt_eco: PASS, signoff 1.6d, release bars
        judged build/alstonite_fmt_eco/final/6_final.gds, the same as alstonite_fmt/alstonite_fmt.gds
        judged build/fmt_slice_eco/final/6_final.gds, the same as fmt_slice/fmt_slice.gds

    Own checks, from make signoff: commit 0d09817, overall PASS

The frozen design's GDS files are not part of the release, so the label says
the hand-off does not carry them.

Record
------

After the hand-off, ``signoff run CONFIG --record`` was run for each of the
four configurations in the same clone, on the same layouts, each into a
folder of its own, to write the release run's figures into
``runs/signoff.csv``: all four ended in SIGNOFF PASS (the ``record`` check not
applicable while recording). The slices' rows did not change. The tops'
rows changed by the repair to the views' slew limits: setup slack 68.8 to
66.6 ps (frozen) and 67.7 ps (with the change), hold 7.6 to 8.4 ps, cell
area 3,532.0 to 3,543.4 um2, wire 290,185 to 290,802 um. The release run's
own ``record`` checks had passed against the previous rows, all within 2%.

A CI trial in a fresh clone at 0d09817, with an empty HOME, ran ``.ci/run``:
18 of 18 tests passed.

Figures that pass through a bank, and the power, rest on the kit's abstract
SRAM model and are estimates.
