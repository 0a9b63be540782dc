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
                                  and fails when the sign-off configuration differs
================================  ==========================================================

Known gaps
----------

The packer compacts the kept candidates of each group of four without assuming
that they form a prefix. In the frozen design the keep mask is always a
prefix, so no input reaches the other cases, and a mutant there survives
(``rtl/fmt_packer.sv``, the compaction's write index). The planned change's
bench cases reach them.

The testbench checks overflow and withheld events for consistency only, since
the model does not predict them.
