Verification
============

The design is verified against the specification by one self-checking
testbench at the top level, a Python reference model, and a few tests of the
project's own for what the testbench cannot see. Sign-off (``signoff run``)
runs the testbench on the RTL and on the netlists, measures coverage and draws
mutants. The slice is tested where it stands, through the top-level testbench.

Reference model
---------------

``model/fmt_model.py`` turns accepted input beats into the exact output words,
with the formats, the sort and keep rules, the packing and the CRC of the
specification. It does not predict which regions overflow or which events are
not stored or withheld, because that depends on how long the output is
blocked. A caller can name those, and the model computes every other word.
``model/test_fmt_model.py`` holds 27 worked examples. Run them with
``make model``.

``tests/cases/gen_cases.py`` writes the stimulus and expected-output files in
``tests/cases/`` from fixed seeds. ``make check-cases`` regenerates them and
fails when a committed file differs.

Testbench
---------

``tb/alstonite_fmt_tb.sv`` drives the four inputs and ``out_ready`` and keeps
its own scoreboard, written from the specification. It checks every output
word, the CRC-32 trailer, ``out_last``, the crossing numbers and their order,
and that a word not taken is held. In runs that block the output, a region may
come as its header alone with ``overflow`` set and an event may come empty or
withheld, and every other field is still checked exactly.

=========================  ==============================================================
Run                        What it covers
=========================  ==============================================================
``workload``               all inputs at full rate, 25 cycles apart, 25-word events,
                           ``out_ready`` high; prints ``crossing_cycles`` and
                           ``overflow_regions`` and fails above 25 cycles or on a dropped
                           region
``workload_phase``         the same with the inputs in phase
``workload_gaps``          the same with gaps in ``valid``
``random`` (seeds 1, 2)    random traffic, limits, centers and ``out_ready``
``config``                 writes directly after a region's last beat and inside a region
``first``                  early ``first`` inside a region, at a boundary and in
                           consecutive cycles, missing ``first``, beats after 64
``reset``                  reset of 4 cycles from a random state, released at several
                           phases of the rotation, a beat in the first cycle after it
``stall``                  ``out_ready`` low past 32 events a slice and past the
                           64-entry order queue
``overflow``               regions that do not fit, and their flags
``vectors`` (two cases)    word-for-word comparison with the model's expected files
=========================  ==============================================================

Tests of the project's own
--------------------------

================================  ==========================================================
Test                              What it does
================================  ==========================================================
``make check-latency``            measures the region latency (limit 16) and the input
                                  latency (limit 4) with hierarchical probes, and fails
                                  above either
``tests/run_xcheck.sh``           four-state Icarus run of the top from an unknown state,
                                  failing on an unknown control output after reset
``tests/run_scan.sh``             shifts a pattern through every scan chain of a stitched
                                  netlist and fails on a wrong bit
``make check-floorplan``          holds the placed slice to the floorplan and scan targets
``make check-top-floorplan``      holds the top to the floorplan: slice orientations,
                                  channels, pin edges, the M6 bands across the die and the
                                  routing layers
``tests/run_scan.sh`` at the top  follows the 46 chains of the top through the slices'
                                  netlists and shifts a pattern through all of them
``make check-bumps``              derives the top's supply bumps from the power grid again
                                  and fails when either top sign-off configuration (frozen
                                  or with the ECO slice) differs
================================  ==========================================================

Minimum-pT change
-----------------

The planned change is verified on its own copy of the sources, so the frozen
RTL, testbench, model and vectors stay as they are and ``make check-cases``
still holds the committed vectors. ``make eco-src`` copies ``rtl/``, ``tb/``,
``model/`` and ``tests/`` to ``build/eco/src`` and applies the patches in
``eco/``. The RTL patch adds ``fmt_threshold``, and ``eco/tests.patch`` changes
the model, the generator and its vectors, the testbench and the latency test.
``signoff/fmt_slice_eco.toml`` and ``signoff/alstonite_fmt_eco.toml`` judge the
copy with the locked limits of each level.

The patched model holds ``MIN_PT`` for types 0 to 7 at 0x40 to 0x47, keeps a
candidate that passes while fewer than the limit pass ahead of it, writes the
suppressed count into header bits [4:0] (zero for a region dropped to its
header), and samples the minimums with a region's last beat, as it does the
limit. Its tests grow to 37, with one or more for each of these rules, and the
unlisted-address test now writes 0x3F and 0x48 instead of 0x40.

The patched generator writes one more case, ``thresholds``: minimums written
two and one cycles before and one and two cycles after regions' last beats on
every input, each aimed to move a candidate of that region across its minimum,
a stretch in which nearly every candidate is suppressed, limits that cut the
same regions, and a write inside a region that an early ``first`` discards.
The generator fails unless each of these occurs at least twice, counting a
write only when the region's output depends on its side of the last beat. The
``thresholds`` files are committed in ``eco/tests.patch`` with the generator.
The frozen cases regenerate byte for byte under the patched model, because
reset minimums leave the output unchanged. The landing tests regenerate every
case in a copy of ``build/eco/src`` and fail when a file differs.

The testbench keeps its twelve runs, and the threshold cases join them.

==================================  ==================================================================
Run                                 Threshold cases
==================================  ==================================================================
``workload`` (all three)            minimums on every type and two more writes an event; slot 0 of each
                                    beat is of a type whose minimum it passes, so every event stays at
                                    25 words and no region may drop
``random`` (seeds 1, 2)             random writes to 0x40 to 0x47 among the other registers, with
                                    minimums near small, typical and saturated pT and random bits
                                    above [14:0]
``config``                          a minimum written two cycles before a region's last beat (directly
                                    and past an idle cycle), one before, one after, and two after (past
                                    an idle cycle and past the next beat) on every input, each aimed at
                                    a candidate of that region; a region whose candidates are all
                                    suppressed; the keep rule swept over every pattern of passing and
                                    suppressed candidates, every nonzero count and every limit from 0 to
                                    8 and 31 (5,110 regions)
``first``                           minimums on every input while firsts come early, back to back and
                                    missing, and a write inside each region that an early ``first``
                                    discards
``reset``                           minimums written before the traffic, high ones in the idle cycles
                                    just before and during each reset, which must not survive it, and
                                    low ones in the first cycles after it
``stall``                           a random minimum with each event of the first phase
``overflow``                        minimums of 12,000 on types 0 to 3 while slice 0 overflows, random
                                    ones on every input afterwards; a dropped region must show a
                                    suppressed count of zero
``vectors`` ``random,first_rules``  both frozen cases word for word, with a reset between them, so the
                                    reset minimums give the frozen output exactly
``vectors`` ``thresholds``          the generated case above, checked by the model's words and by the
                                    testbench's own scoreboard
==================================  ==================================================================

The vectors runs take a comma-separated list of cases in ``+case`` and the
folder of the files in ``+vector_dir`` (``tests/cases`` unless given). Each run
prints how many regions suppressed a candidate, suppressed all of them, and
kept a candidate ranked below a suppressed one, which is the packer's
compaction that the frozen design never reached.

The patched latency test states the specification's latencies (11 cycles for
a region and 4 for an input) and fails when a measured one differs, as it does
on the frozen RTL, whose region latency is 10.

The figures below come from the function run of each ECO configuration
(``signoff run ... --only lock,design,bench,coverage,mutants``) and the
patched latency test, as the landing tests run them, on the RTL patch and
``eco/tests.patch`` together.

===============================  ======================  =======================
Figure                           Slice                   Top
===============================  ======================  =======================
Bench runs                       12 of 12 pass           12 of 12 pass
``bench_crossing_cycles``        25.00                   25.00
Regions dropped in the workload  0                       0
Lines covered                    100% (388 of 388)       99.7% (642 of 644)
Branches covered                 100% (115 of 115)       99.5% (202 of 203)
Mutants, all                     30 of 30 (1 set aside)  30 of 30 (1 equivalent)
Mutants, control                 20 of 20                20 of 20
Region and input latency         11 and 4 cycles         11 and 4 cycles
===============================  ======================  =======================

The lines and branch that the top misses are the frozen ones in
``fmt_merger``. The frozen configurations exclude nothing from coverage, so the
ECO configurations exclude nothing either.

In the first top-level run one mutant survived, a count of passing candidates
ahead of the last rank inflated by two. Only a region whose last rank passes
below suppressed candidates, with a limit between the true count and the
inflated one, shows it, so the ``config`` run gained the sweep of the keep
rule, which catches it.

Known gaps
----------

The packer compacts the kept candidates of each group of four without assuming
that they form a prefix. In the frozen design the keep mask is always a
prefix, so no input reaches the other cases, and a mutant there survives
(``rtl/fmt_packer.sv``, the compaction's write index). The planned change's
bench reaches them. The ECO's own mutant draws do not include that mutant, so
it was checked by hand: the same fault (a kept candidate dropped when no
candidate ahead of it in its group is kept), placed at the second, third or
fourth position of a group, passes all twelve frozen runs on the frozen RTL.
On the ECO RTL it fails the ``config``, ``first``, ``stall``, ``overflow`` and
``vectors`` ``thresholds`` runs at each of the three positions.

A minimum that lands one cycle early is not visible at the ports, because a
configuration beat and a candidate beat never share a cycle on one input. The
testbench therefore tells a delay of S + 1 from S + 2 and from S - 1, but not
from S.

The testbench checks overflow and withheld events for consistency only, since
the model does not predict them.
