Sign-off
========

Alstonite-FMT is signed off at two levels. The slice (``fmt_slice``) is
hardened once and judged by ``signoff run signoff/fmt_slice.toml``. The top
(``alstonite_fmt``) places it four times and is judged by
``signoff run signoff/alstonite_fmt.toml``, which reads the slice's run. A few
targets that the command does not measure are checked by the project's own
scripts, on the same layouts and on the netlists and parasitics that the
command writes. The design is signed off when both runs end in
``SIGNOFF PASS`` and every own check passes.

Running it
----------

``make signoff`` builds the slice through its routed views
(``slice-final-views``), then runs the slice's sign-off beside the top's back
end (``top-final``), then the top's sign-off and the own checks. The slice must
come before the top's sign-off, because the top's ``levels`` check reads the
slice's run. It then does the same for the ECO levels (see ECO levels below).
Every item runs even when an earlier one fails, so that one run shows all the
work that is left.

You can run one part alone:

==============================  =============================================================
Target                          What it runs
==============================  =============================================================
``make signoff-slice``          ``signoff run signoff/fmt_slice.toml -j 8``
``make signoff-top``            ``signoff run signoff/alstonite_fmt.toml -j 8``
``make signoff-own``            every own check below, on the existing sign-off runs
``make signoff-own-ITEM``       one own check, for example ``make signoff-own-vt``
``make signoff-slice-eco``      ``signoff run signoff/fmt_slice_eco.toml -j 8``
``make signoff-top-eco``        ``signoff run signoff/alstonite_fmt_eco.toml -j 8``
``make signoff-own-eco``        every own check of the ECO levels
==============================  =============================================================

Each item's log is kept in ``build/signoff/logs/ITEM.log``. The sign-off runs
write their reports in ``build/signoff/fmt_slice/`` and
``build/signoff/alstonite_fmt/``, and those of the ECO levels in
``build/signoff/fmt_slice_eco/`` and ``build/signoff/alstonite_fmt_eco/``.

Own checks
----------

=============  ============================================================  ============================
Item           Command                                                       Passes when
=============  ============================================================  ============================
flat_timing    ``sh tests/run_flat_timing.sh``                               setup and hold slack are not
                                                                             negative in either mode at
                                                                             SS and FF, and no pin is over
                                                                             its slew or capacitance limit
vt             ``openroad -exit tests/check_vt.tcl``                         SLVT is at most 32% of the
                                                                             logic cells of each level
                                                                             and of the chip
ir_sum         ``python3 tests/check_ir_sum.py``                             slice plus top static IR
                                                                             drop is at most 2% on each
                                                                             rail
latency        ``sh tests/run_latency.sh``                                   region latency at most 16
                                                                             cycles, input latency at
                                                                             most 4
xcheck         ``sh tests/run_xcheck.sh``                                    no control output is unknown
                                                                             after reset
scan           ``sh tests/run_scan.sh SLICE_ODB fmt_slice 10`` on the final  every chain of the final
               slice                                                         slice shifts correctly
top_scan       ``sh tests/run_scan.sh TOP_ODB alstonite_fmt 46 SLICE_ODB``   every chain of the final top
               on the final databases of both levels                         shifts correctly, through
                                                                             the slices
floorplan      ``make check-floorplan``                                      the slice's floorplan and
                                                                             scan targets hold
top_floorplan  ``make check-top-floorplan CHECK_DB=TOP_ODB`` on the top's    the top's channels, pins,
               final database                                                orientations and M6 bands
                                                                             hold
=============  ============================================================  ============================

Every check fails when an input is missing or cannot be read, and prints a
line that starts with the check's name and ``FAIL``.

Flat timing
~~~~~~~~~~~

The sign-off command times the top with the slice's Liberty view, so it does
not see paths inside the slices. ``tests/flat_timing.tcl`` times both levels
together in OpenSTA. It reads the slice's and the top's ``layout/final.v``
from their sign-off runs and links the top with each of ``u_slice0`` to
``u_slice3`` as the slice netlist. It then reads the top's
``parasitics/CORNER.spef`` and the slice's once for each copy with
``read_spef -path``, and checks that every net with a load is annotated. Each
mode (``constraints/alstonite_fmt_func.sdc`` and
``constraints/alstonite_fmt_shift.sdc``) is timed at SS and FF in a session
of its own, with propagated clocks and the kit's Liberty files that the slice
flow uses at that corner.

The top's constraints do not reach the SRAM banks inside the slices, so the
script gives them the same 10% derate as the slice's constraints do. The top's
port budgets take the reference register that the top's sign-off run chose
(its ``timing/MODE/CORNER/effective.sdc``), because ``at_mean_arrival`` on the
flat netlist would average over the slices' registers as well.

For each session, the script prints the worst setup and hold slack, the total
negative slack and the number of failing endpoints, and every pin over its
slew or capacitance limit (``report_check_types``), which fails the check.
Neither sign-off run sees such a pin where the top drives a slice: the
slice's run drives its inputs with one buffer, and the top's stops at the
view's pin. For each slice it prints
the worst setup and hold path that enters and that leaves it, and the worst
path of each port group. The full paths are written to
``build/checks/flat_timing/reports/``. In the functional mode at SS it also
prints the spine's part of every slice port budget in each placement
(``spine part`` lines), counted from the mean clock arrival of that copy's
registers: for an input, its latest arrival at the slice's first cell, and
for an output, what the setup check leaves after the slice's driving cell.
These figures are a record for the budget table in the integration notes and
do not decide the verdict.

On the final layouts the script then times the top again with each slice held
as its Liberty view (``tests/view_timing.tcl``, the shift view in ``shift``)
and prints, for every port group of every copy, the flat and the view-based
slack side by side (``tests/compare_boundary.py``), marking differences over
5 ps. The table is a record and does not decide the verdict; a missing or
unparsed line does fail the check.

Before the final layouts exist, you can prove the script on placed databases::

    sh tests/run_flat_timing.sh --placed SLICE_ODB TOP_ODB

This writes each level's netlist and a placement estimate of its parasitics
with OpenROAD, and times with ideal clocks. Every line is marked as placed,
and the figures are estimates only.

SLVT share
~~~~~~~~~~

``tests/check_vt.tcl`` counts the logic cells of the final slice and of the
top's own cells by threshold flavour, taking the flavour from the cell name
(``_L``, ``_R`` or ``_SL``). Taps, fill and decap cells have no signal pin and
are not counted. The chip total is four times the slice plus the top. To point
it at other databases, set ``VT_SLICE_DB`` and ``VT_TOP_DB``.

IR drop
~~~~~~~

The drops of the two levels add, so the 2% limit is shared as 0.5% for the
slice and 1.5% for the top, and each level's run holds its own share.
``tests/check_ir_sum.py`` reads ``ir_drop_pct`` and the drop of each supply
net from both runs' ``report.json`` and sums them rail by rail. Where one
level gives no figure for each net, it sums the two levels' worst drops.

ECO levels
----------

The minimum-pT change is signed off as two more levels. The ECO slice
(``make eco-views``) is judged by ``signoff/fmt_slice_eco.toml``. The top with
the ECO slice (``make eco-top-final``) keeps the frozen top's layout, so its
final database, DEF, netlist, SPEF and synthesis netlist in
``build/alstonite_fmt_eco`` are copies of the frozen top's. Only its GDS is
streamed again, with the ECO slice's GDS merged in and the ECO slice's
abstract in the layer tech file. ``signoff/alstonite_fmt_eco.toml`` judges it
with the same limits and supply bumps as the frozen top, and its ``[frozen]``
table holds the top's ports, pins, pin order, outline, placement, netlist,
clock tree, base layers and every routing layer to the frozen top's final
DEF. The check refuses a start that is byte for byte the judged database,
which the copied database is, so the DEF stands in for the frozen database.

Each own check runs again on the ECO levels, with its item name ending in
``_eco``:

=================  ==============================================================
Item               What differs from the frozen check
=================  ==============================================================
flat_timing_eco    ``SLICE_OUT``, ``TOP_OUT`` and ``SLICE_VIEWS`` name the ECO runs
                   and views
vt_eco             ``VT_SLICE_DB`` and ``VT_TOP_DB`` name the ECO databases
ir_sum_eco         ``--slice`` and ``--top`` name the ECO runs' reports
latency_eco        the patched test in ``build/eco/src``, which also requires the
                   region latency of 11 cycles that the change states
xcheck_eco         the patched RTL in ``build/eco/src/rtl``
scan_eco           the final ECO slice
top_scan_eco       the ECO top's final database, through the final ECO slice
floorplan_eco      the final ECO slice, judged against the frozen final slice
top_floorplan_eco  the ECO top's final database
=================  ==============================================================

``floorplan_eco`` reads the frozen slice's final database as well
(``CHECK_FROZEN_DB``). The floorplan sized the slice for its utilization
target with an allowance of cells for the change (``ECO_CELLS``), so in place
of the utilization rule the check requires that the change adds no more
utilization than that allowance, at the frozen mean cell size, plus the
target's tolerance. Fill is left out of both databases. It also fails when no cell is new, and prints how many new cells
lie in the ECO area, how far the others lie from it, and the area's density.
It judges the location rule (Specification, Location of the change): every new
cell lies in the ECO area or inside the macro row's outline grown by
``ECO_ROW_REACH`` (15 um), unless its name matches a pattern in
``ECO_LOCATION_EXCEPTIONS`` (``eco_hold_*``), and it prints the five new cells furthest
from the row. On release 1.0's change (its layout stage rerun on the frozen
slice of this build, at the scripts of 1.0) the rule fails with 72 of 3,703
new cells inside and the furthest 64.3 um from the row.

Summary and open items
----------------------

``make signoff`` writes ``build/signoff/summary.txt`` with one line for each
item: its name, its verdict and the last line of its log. It ends with the
overall verdict and exits with an error if any item fails.

=======  ======================================================================
Verdict  Meaning
=======  ======================================================================
PASS     the item passed
OPEN     a sign-off run ended in ``SIGNOFF OPEN``, or an own check failed and
         ``signoff/pending`` lists its name as a key (for example
         ``flat_timing``), with its figure and cause
FAIL     anything else, including an item that never ran
=======  ======================================================================
