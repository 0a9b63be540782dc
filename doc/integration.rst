Integration notes
=================

Alstonite-FMT is delivered as one hard block, ``alstonite_fmt``, that holds
four copies of the slice partition ``fmt_slice``. This page tells you what the
hand-off contains and what the chip must provide around the block. Ports and
protocols are given in the interface page, and formats and registers in the
specification.

Hand-off views
--------------

``make handoff`` builds release 1.0, the design with the minimum-pT change in
every slice, and collects its views in ``build/handoff`` with a release label
and a SHA-256 manifest (Release notes). ``make handoff-frozen`` collects the
frozen design's views in the same way, labelled as not a release.

=====================================  ==========================================================
File                                   Contents
=====================================  ==========================================================
``alstonite_fmt.gds``                  the block, with the slices' GDS merged in
``alstonite_fmt.lef``                  abstract, supply pins on M9, reserved M6 bands open
``alstonite_fmt_SS.lib`` (TT, FF)      timing view at each corner
``alstonite_fmt.v``                    netlist without fill and taps
``alstonite_fmt.spef``                 extracted parasitics of the top's own nets
``alstonite_fmt_func_SS.sdc``          the block's constraints for each mode (``func``, ``shift``)
                                       and corner (SS, TT, FF), with the port budgets resolved
``fmt_slice.*``                        the same set for the slice, for flat timing of the chip,
                                       with its pin order and its Liberty in ``shift``
=====================================  ==========================================================

Each timing view was written in an OpenROAD session that had only its own
corner loaded, from the final database and its extracted parasitics, with the
constraints read without ``set_driving_cell``. This is needed because a view
written with several corners loaded takes the slow corner's clock-to-output at
the fast corner, which hides hold misses one level up.

The slice's boundary arcs in its views are measured on the routed slice
(``flow/fmt_slice/view_arcs.tcl``), not taken from ``write_timing_model``:

- setup and hold of each input, as tables over the slew at ``clk`` and at the
  pin (5 to 300 ps), with the constraints' derates;
- each output's clock-to-output delay and its slew at the pin, as tables over
  the slew at ``clk`` and the load outside the slice (1.44 to 92.16 fF),
  without derates. Each load is set before the parasitics are read, since
  OpenSTA times a load set later as if it were unchanged. An output pin has no
  capacitance of its own in the view, because the tables already hold the
  slice's wire behind the pin;
- each input's capacitance as a range, the least and the most of its wire and
  pins, for the early and the late analysis;
- each input's ``max_transition``, the slowest edge at the pin that keeps
  every pin on its net inside that pin's own limit (305 to 315 ps at SS).
  Drive the slice's pins within it: the top's flow repairs to it, and a top
  that ignores it can break the limit of a cell inside the slice, which a
  timing run on the views cannot see.

The top's constraints give the slice views' delay arcs an early derate of
0.89 in place of 0.95, because a view holds one clock-to-output arc for both
analyses, with the late delay.

Constraints
~~~~~~~~~~~

The flow's constraints set every port budget against the mean clock arrival of
the level's registers. A procedure of the sign-off command's SDC library finds
that mean on the built clock tree and names the register clock pin nearest to
it as the budgets' reference pin (``-reference_pin``). The hand-off
constraints need no such library. ``make handoff`` writes one file for each
level, mode and corner (``fmt_slice_func_SS.sdc`` to
``alstonite_fmt_shift_FF.sdc``), with the reference resolved to numbers and no
``source`` of any other file.

A single file for each mode cannot be exact, because the reference pin's clock
arrival differs by corner, and so does the pin that is nearest the mean. Use
the file of the corner that you time, with the Liberty files of that corner.
OpenSTA times an input delay from the reference pin's clock arrival, and the
required time of an output delay too, taking the late arrival for ``-max`` and
the early one for ``-min``, each with the on-chip variation derates that the
file sets. So in the hand-off files an input delay is the budget plus that
arrival, and an output delay is the budget minus it. The comment above the
budgets names the reference pin and both arrivals. The files set the clock
propagated, because the figures hold only on this layout's clock tree. Every
other line of the flow's constraints is kept with its comment, among them the
clock, uncertainty, derates, case analysis, driving cell, load, and the top's
false path with its reason. The flow sets the Tcl variable ``timing_views``
only to write timing views, and it drops the driving cell, whose delay on
``clk`` is part of the arrival, so keep it unset.

``flow/handoff_constraints.tcl`` writes each file in an OpenROAD session that
loads only its corner's Liberty files, the final database and its extracted
SPEF, and reads the flow's constraints. A second session of the same script
reads the written file in their place and times the setup and hold of every
port except ``clk``. It compares each port with the first session's figures,
prints the worst slack of each port group under both sets, and fails on a
difference over 0.1 ps, on a port that has a path under one set only, or on a
missing input. ``make handoff-constraints`` runs both steps for both levels.
The check takes the written file as an input, so it runs again whenever the
file changes.

On the frozen design's final layouts in the working build at commit
b951eb5, all twelve sets passed the check (404 ports of the slice and 1,385
of the top in each), with a worst difference of 0.001 ps, which is the
timer's single-precision rounding.

In the ``shift`` mode the SE pin of every scan flop is held high and
``scan_en`` itself is left free, because OpenSTA passes no clock through a
clock gate whose test enable is held at 1. Every register is therefore clocked
in both modes, and the shift mode's mean covers all of them. The clock gates'
test enables are timed from ``scan_en`` in this mode.

Outline and pins
----------------

The die is 274.752 by 264.864 um. Inputs enter on the south edge within the
spine's span, on M3, M5 and M7, grouped by input. The output port and the scan
outputs leave on the north edge above the merger. Signals use M1 to M7, and M8
and M9 carry supply only.

One third of the M6 tracks (45 of every 135, in bands 8.64 um apart, 31 bands)
are kept free of the block's metal across the whole die, for the chip's
trigger-timing and monitoring buses. The abstract opens exactly those tracks
and blocks the rest of M6.

Timing budgets
--------------

=====================================================  ================  =================
Ports                                                  Input delay (ps)  Output delay (ps)
=====================================================  ================  =================
``in0_*`` to ``in3_*`` (regional layer)                0 to 450
``rst_n``                                              0 to 450
``out_ready`` (serializers)                            0 to 450
``out_valid``, ``out_data``, ``out_last``                                0 to 400
``scan_in``, ``scan_en``                               0 to 450
``scan_out``                                                             0 to 400
=====================================================  ================  =================

``in0_*`` stands for ``in0_valid``, ``in0_first`` and ``in0_data``, and so on
for inputs 1 to 3. The clock is 1.002 GHz (period 0.998 ns) with 30 ps of
setup and 8 ps of hold uncertainty, and 5% on-chip variation. Every port is
registered inside the block. The port registers sit within 5% of the period of
the mean register clock arrival, so the chip can treat the budgets as measured
from that mean. In the ``shift`` mode every port has 4 ns of the 10 ns period
outside the block. In the functional mode the scan inputs' setup check is cut,
because no flop samples a scan input while ``scan_en`` is low. Their hold is
checked.

Supply
------

The block draws 131.6 mW at TT in the sustained workload, 113.1 mW of it in
the four slices. The static IR drop limit of 2% is shared as 0.5% inside each
slice and 1.5% in the top's grid. The top's share holds only when the package
puts a 16 um bump for each rail every 51.84 um in x and 50 um in y, each
centred on an M9 strap of its net, as ``flow/alstonite_fmt/bumps.py`` places
them. A sparser bump pattern needs a new IR run.

Figures that pass through an SRAM bank rest on the kit's abstract SRAM model,
with 2.5 mW a bank, and are estimates.

Test
----

Scan is full, in 46 chains: ``scan_in[10k+9:10k]`` to ``scan_out`` of the same
bits run through slice k, and ``scan_in[45:40]`` through the spine. Each chain
has at most 1,000 flops. ``scan_en`` high shifts every flop and opens every
clock gate. The chains invert, because the kit's scan flop has only an
inverted output, so the tester's patterns must account for the parity of each
chain's length.

Slice
-----

The slice views (``fmt_slice.*``) are for flat timing of the chip, in which
the four copies of the slice are timed together with the top. The master is
drawn as the west slice (R0) and the east copies are placed MY, so every copy
shows its pins to the spine in the same order from south to north.

Pin order
~~~~~~~~~

Every signal pin lies on the east edge of the R0 master, on M4. The table
gives them from south to north, with the y range of the pin centres. It was
printed by ``tclsh flow/pin_order.tcl build/fmt_slice/views/fmt_slice.lef``
from the slice abstract of the second clean run, and must be printed again
whenever the pins move.

=========  ==================================  =====  =====  ================
Group      Pins                                Count  Layer  y (um)
=========  ==================================  =====  =====  ================
``in_``    ``in_valid``                            1  M4     1.980
``in_``    ``in_first``                            1  M4     2.172
``in_``    ``in_data[0]`` to ``[207]``           208  M4     2.364 to 42.108
``clk``    ``clk``                                 1  M4     42.540
``rst_n``  ``rst_n``                               1  M4     42.732
``cfg_``   ``cfg_valid``                           1  M4     42.924
``cfg_``   ``cfg_addr[0]`` to ``[7]``              8  M4     43.116 to 44.460
``cfg_``   ``cfg_data[0]`` to ``[31]``            32  M4     44.652 to 50.604
``scan_``  ``scan_en``                             1  M4     50.796
``scan_``  ``scan_in[0]`` to ``[9]``              10  M4     50.988 to 52.716
``scan_``  ``scan_out[0]`` to ``[9]``             10  M4     52.908 to 54.636
``ev_``    ``ev_ready``                            1  M4     55.068
``ev_``    ``ev_valid``                            1  M4     55.260
``ev_``    ``ev_last``                             1  M4     55.452
``ev_``    ``ev_data[0]`` to ``[127]``           128  M4     55.644 to 80.028
=========  ==================================  =====  =====  ================

Port budgets
~~~~~~~~~~~~

==========================================  ================  =================
Ports                                       Input delay (ps)  Output delay (ps)
==========================================  ================  =================
``in_*``, ``cfg_*``, ``rst_n`` (spine)      0 to 300
``ev_ready`` (merger)                       0 to 300
``ev_data``, ``ev_last``                                      0 to 300
``ev_valid``                                                  0 to 700
``scan_in``, ``scan_en``                    0 to 300
``scan_out``                                                  0 to 690
==========================================  ================  =================

The budgets count from the mean clock arrival of the slice's registers, as the
top's do (see Constraints). In the ``shift`` mode every port has 4 ns, 40% of
the 10 ns period, outside the slice on each side. Unlike the top, the slice
keeps the setup check of its scan inputs in the functional mode.

How the budgets hold in every placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path across the slice boundary runs from a register of one level to a
register of the other within one period. The top's clock tree is balanced to
the slices' clock pins, so both levels count their budgets from nearly the
same mean arrival. A budget of B outside the slice leaves the slice
998 - 30 - B for its own part, from its clock to an output pin or from an
input pin to the setup of its first register: 668 ps for most ports, 268 ps
for ``ev_valid`` and 278 ps for ``scan_out``.

For most ports the spine's part is one register and a wire, because the spine
places a repeater register beside each slice's ``in_`` and ``cfg_`` pins, and
the merger's receiving registers near the ``ev_`` pins. One spine register
drives the ``rst_n`` pins of all four slices. Two groups take more.
``ev_valid`` passes through the merger's handshake logic before it reaches a
register, and ``scan_out`` runs on to the top's own ``scan_out`` ports and
their 400 ps budget. Their budgets leave each side about half of the time
that the path has to spare.

The table gives the spine's part in each placement, in ps, as flat timing of
the chip prints it (``spine part`` lines of ``tests/run_flat_timing.sh``): the
functional mode at SS, counted from the mean clock arrival of that copy's
registers. For an input it is the latest arrival at the slice's first cell,
and for an output what the setup check leaves after the slice's driving cell,
so the short wire between the pin and that cell counts to the spine. The
figures are from the frozen design's final layouts in the working build at
commit b951eb5.

===========================  ======  ==========  ==========  ==========  ==========
Group                        Budget  u_slice0    u_slice1    u_slice2    u_slice3
===========================  ======  ==========  ==========  ==========  ==========
``in_``                      300     215.1       207.1       195.7       183.8
``cfg_``                     300     213.5       194.4       183.8       190.2
``rst_n``                    300     222.1       225.7       128.8       129.7
``ev_ready``                 300     140.8       141.3       99.7        117.6
``ev_valid``                 700     557.6       469.5       575.9       507.9
``ev_data``, ``ev_last``     300     115.9       130.2       125.0       124.7
``scan_out``                 690     628.5       611.8       601.0       601.2
===========================  ======  ==========  ==========  ==========  ==========

The scan inputs have no functional setup check, and ``scan_en`` is held by
case analysis in that mode. In the same build the slice's sign-off at SS
leaves ``ev_valid`` 122.6 ps and ``scan_out[7]``, its slowest chain output,
57.6 ps of their shares, so the slice's own parts are 145.4 ps and 220.4 ps.
The tightest group against its budget is ``scan_out`` of ``u_slice0``, with
61.5 ps to spare.

Measured slack at each placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the slack of the worst path through each port group of each
copy of the slice in flat timing of the whole chip, in the functional mode, on
the frozen design's final layouts in the working build at commit b951eb5
(``runs/shift_and_budgets.rst``). It is taken from the comparison table that
the flat timing script (``tests/run_flat_timing.sh``) prints for each copy of
the slice. The south slices are ``u_slice0`` (west) and ``u_slice1`` (east),
the north ones ``u_slice2`` and ``u_slice3``. Setup is at SS and hold at FF,
in ps. The scan inputs' setup check is cut in the functional mode.

==========  ==========  ==========  ==========  ==========  ==========
Group       Check       u_slice0    u_slice1    u_slice2    u_slice3
==========  ==========  ==========  ==========  ==========  ==========
in\_        setup SS    +319.6      +287.9      +394.5      +386.4
in\_        hold FF     +53.8       +57.5       +45.4       +52.2
cfg\_       setup SS    +416.6      +425.0      +438.5      +422.7
cfg\_       hold FF     +91.2       +79.4       +63.9       +73.7
rst_n       setup SS    +69.6       +65.7       +182.2      +181.9
rst_n       hold FF     +139.0      +142.5      +72.6       +73.2
ev_ready    setup SS    +210.3      +214.4      +257.5      +238.8
ev_ready    hold FF     +72.0       +70.9       +48.2       +59.6
ev\_        setup SS    +258.1      +330.2      +245.0      +312.4
ev\_        hold FF     +31.6       +28.4       +32.4       +32.6
scan_in     setup SS    cut         cut         cut         cut
scan_in     hold FF     +26.4       +26.0       +89.6       +90.3
scan_out    setup SS    +143.6      +167.2      +237.0      +245.2
scan_out    hold FF     +144.2      +142.9      +107.8      +93.5
==========  ==========  ==========  ==========  ==========  ==========

The reset is the tightest input, because one spine register drives the reset
pins of all four slices, and it leaves the south slices the least slack.
