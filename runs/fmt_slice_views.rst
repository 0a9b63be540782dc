Slice timing views against flat timing
======================================

The top's sign-off times the four slices through the slice's Liberty views,
and the same views go to chip integration. In the first clean run, flat timing
missed the scan-input paths into a north slice by 45.5 ps while the top's run
on the views met them. This record compares the two at every slice port group
in all four placements, traces the differences and gives the fix.

Method
------

The flat timing script (``tests/run_flat_timing.sh``) now times the top a
second time in ``sta``, with each slice held as its view, on the same top
netlist and parasitics, and prints the worst setup and hold slack through each
port group of each slice next to the flat figure (``tests/compare_boundary.py``).
A group's paths end at the slice's pin in the view, and at the register inside
the slice in flat timing. The trace below was made on the layouts of the second
clean ``make signoff`` run at 3346aca (read from its build folder, nothing
rebuilt). Differences are the view's slack less the flat slack, the largest
over the four placements.

Causes
------

**Derates.** ``write_timing_model`` measures every arc without the
constraints' on-chip variation derates. The setup arc of ``rst_n`` in the SS
view was 327.7 ps (fall). Timed alone at SS with an ideal input, the path
reads::

    412.8   data arrival time             (late, x 1.05)
     78.8   library setup time
    -30.0   clock uncertainty
    613.4   slack (MET)                   (clock at the gate 137.0 ps, early, x 0.95)

Without the derates the same path gives 393.1 - 144.2 + 78.8 = 327.7 ps, the
view's figure, and with them 354.6 ps. The top does derate a view's delay
arcs, so outputs were nearly right, but it cannot derate a setup or hold
arc, whose data and clock parts take opposite derates. Every input path of the
slice was therefore about 5% of its inside delay too easy in the view.

**Slew.** The view's checks were scalars measured at an ideal edge on ``clk``
and on the pin. The top drives the slices' clock pins at about 125 ps and
their input pins at 20 to 170 ps at SS, so the inside delays in flat timing
were longer again. ``rst_n`` into ``u_slice0`` arrives at 164 ps of slew::

    flat   u_slice0/input286/Y   131.3 ps  (the slice's input buffer at 164 ps in)
    view   u_slice0/rst_n         setup arc 324.9 ps from a 0 ps edge

**Mode.** One view served both modes. In ``shift`` every flop takes its
scan input, so paths into ``D`` are not timed, and the functional view gave
the top hold figures up to 145 ps away from flat timing.

**Clock gates in shift.** OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1. With the constraints' case on ``scan_en``, the
gated registers (5,469 of the slice's 5,790) went untimed in ``shift`` in flat
timing and in the views, while the sign-off command times them. The hold path
``u_regs.g_region[15].phi_q[4]/SI`` at SS reads::

    case on scan_en             No paths found.
    case on the flops' SE pins  26.9 ps (MET)   (sign-off: 26.9 ps)

**Early and late clock-to-output.** One Liberty delay arc serves the early
and the late analysis. The slice's early clock-to-output is 3 to 7% shorter
than its late one (the tree's pins load it less in the early analysis), so
with the late table the view's output hold read up to 25 ps too easy. A
second timing group with the early table was tried and OpenSTA kept only one
of the two.

**The top's port budgets.** Paths from the top's ``scan_in`` ports and to its
``scan_out`` ports carry the top's port budgets, which ``at_mean_arrival``
measures from the mean clock arrival of the registers in the session. On the
views that mean covers the spine's registers alone, and in flat timing the
slices' 23,000 registers as well, so the reference moves by 10 to 20 ps. This
is a difference of the top's constraints between the two kinds of run, not of
the slice's view. The flat report showed the capture reference inside
``u_slice2`` where the view-based run used a spine register.

Fix
---

``flow/fmt_slice/final_views.tcl`` still writes the model with
``write_timing_model`` for its pins and capacitances, and then
``flow/fmt_slice/view_arcs.tcl`` measures every boundary arc again on the
routed slice and ``flow/fmt_slice/view_tables.py`` puts the tables into the
view:

- setup and hold of each input as a table over the slew at ``clk`` and at the
  pin (5, 40, 100 and 200 ps), with the constraints' derates and no
  uncertainty;
- each output's clock-to-output delay as a table over the slew at ``clk`` and
  the load (1.44 to 92.16 fF), without the derates, which the top applies;
- a view for each mode (``fmt_slice_CORNER.lib`` for ``func``,
  ``fmt_slice_shift_CORNER.lib`` for ``shift``), each from a session with one
  corner loaded.

The top's constraints give the views' delay arcs an early derate of 0.89 in
place of 0.95, for the shorter early clock-to-output. In ``shift`` the views,
flat timing and the view-based comparison hold the case on the scan flops' SE
pins and leave the clock gates' test enables free (``flow/shift_case.tcl``).
Flat timing and the comparison take the top's port-budget reference register
from the top sign-off's effective constraints of the same mode and corner.

The first run of the fix wrote the routed views on an ideal clock, because
leaving the port budgets out of the views' constraints also left out
``at_mean_arrival``, which had set the clock propagated. The top's sign-off on
those views found its worst hold at a slice's ``scan_out[8]``, whose
clock-to-output read 57 ps at FF; timed alone the path reads 245 ps. The view
sessions now propagate the clock themselves. The sign-off command
reads one view a corner, so the top's sign-off times ``shift`` on the
functional view, whose hold figures at the slice's ports lie below the shift
view's (compared below).

Before and after
----------------

Largest difference (view less flat, ps) over the four placements, on the
layouts of the run at 3346aca, first with the shipped views and the stock
flat timing, then with the measured tables, the early derate, the case on the
scan flops and the sign-off's reference:

=========  ===============  ===============  ===============  ===============
Group      func SS setup    func SS hold     func FF hold     shift FF hold
=========  ===============  ===============  ===============  ===============
in\_       +66.2 / +3.9     +25.7 / +4.1     +16.9 / +2.2     -37.7 / +2.2
cfg\_      +62.2 / +5.3     +18.2 / +5.7     +12.5 / +2.5     +12.5 / +2.5
rst_n      +62.9 / +4.9     +17.1 / +2.5     +11.7 / +2.0     +11.7 / +2.0
ev_ready   +34.4 / +4.1     +24.2 / +0.9     +14.5 / +0.5     +14.5 / +0.5
ev\_       +11.9 / +0.8     +14.6 / +2.9     +7.8 / +0.4      -79.1 / +0.4
scan_in    cut in func      -39.3 / +2.9     -32.1 / +1.8     -55.2 / +1.8
scan_out   +3.1 / +1.4      +15.8 / +2.4     +18.1 / -3.3     -42.3 / -3.3
=========  ===============  ===============  ===============  ===============

``scan_en`` has no timed path in ``func``. In ``shift`` it is now timed into
the clock gates' test enables, within 5.2 ps. Of 256 entries, 10 differ by
more than 5 ps: ``cfg_`` at SS (5.2 to 5.7 ps, in both modes), and three
shift-mode setup entries of about 9.4 ns slack.

Second trace
------------

On the third clean run's layouts (d3acd1c), 21 of 256 entries still differed
by more than 5 ps, by up to 8.6 ps, and on the change's layouts 25, by up to
14.2 ps (``scan_out`` hold at SS in ``u_slice0``, the view reading worse). The
worst paths of each such entry were reported in both kinds of run, and the
slice was timed alone on the same netlist and parasitics (scratch sessions in
``sta``, not committed). Four causes were found, all in how the view was
written; the parasitics were not one of them, since the flow's ``6_final.spef``
and the sign-off command's per-corner files hold the same capacitance and
resistance on every one of the 33,748 nets.

**Loads set after the parasitics.** ``view_arcs.tcl`` set each output load
after ``read_spef``, which OpenSTA times as if the load were unchanged.
``scan_out[8]`` is driven through 17.8 fF of wire inside the slice. Timed alone
at SS with a 100 ps clock edge::

    load 23.04 fF set before read_spef    late 467.9 ps   slew 181.4 ps (rise)
    load 1.44 fF, then 23.04 fF after     late 419.1 ps   slew  31.3 ps (rise)
    the same, with the SPEF read again    late 467.9 ps   slew 181.4 ps (rise)

The view's clock-to-output tables were therefore right only near the 4 fF
that the constraints set before the parasitics were read.

**Output slew.** The outputs' transition tables were ``write_timing_model``'s
own, indexed by loads of 11.5 to 737 fF and not measured at the pin. The top
read 26.3 ps at ``u_slice0/scan_out[8]`` and 37.4 ps at the next buffer, where
flat timing reads 117.4 ps there; that buffer then took 42.0 ps in place of
55.4 ps.

**Pin capacitance.** An output pin carried the slice's wire behind it as its
capacitance (17.79 fF on ``scan_out[8]``), which the top added to the load it
looked the table up with, although the measured table already holds that
wire: the top looked ``scan_out[8]`` up at 25.0 fF for 7.2 fF outside. An
input pin carried one capacitance, the most that the cells' ranges give
(2.19 fF on ``cfg_addr[3]``), where the early analysis takes the least
(1.90 fF): the top's driver of ``cfg_addr[3]`` read 50.4 ps on the view and
47.9 ps flat, 2.5 of the 5.8 ps by which the view read ``cfg_`` hold easier.

**Slew beyond the table.** The data slews of the input tables ended at
200 ps, and the top drove ``scan_in[3]`` of ``u_slice2`` at 346.5 ps, so the
setup table was extrapolated (7.0 ps off in ``shift`` at SS).

Slew limits
-----------

Flat timing did not check slew or capacitance limits, and the top's sign-off
reads each slice as its view, which carried no slew limit on its inputs. With
the check added to flat timing, the third clean run's layouts and the change's
layouts fail it at SS and FF (``tests/run_flat_timing.sh`` on the working
build, the change's layouts)::

    electrical func  SS  3 pins over their slew or capacitance limit, worst u_slice2/hold2792/A 449.6 against 320.0
      over limit: u_slice2/hold2792/A 449.6 against 320.0
      over limit: u_slice2/hold7732/A 384.5 against 320.0
      over limit: u_slice3/hold7732/A 323.0 against 320.0
    electrical func  FF  1 pins over their slew or capacitance limit, worst u_slice2/hold2792/A 345.3 against 320.0

These are the nets of ``scan_in[0]`` and ``scan_in[3]`` of the north slices,
driven from the top's scan input buffers over long wires. Neither level's
sign-off could see them: the slice's own run drives its inputs with one
BUFx4, and the top's run stops at the view's pin.

Fix
---

``flow/fmt_slice/view_arcs.tcl`` and ``flow/fmt_slice/view_tables.py`` now:

- set each output load and read the parasitics again before measuring it;
- measure each output's slew at the pin and write it as the transition
  tables, over the same clock slews and loads as the delays;
- give output pins no capacitance of their own, and each input the least and
  the most capacitance of its net (``rise_capacitance_range`` and
  ``fall_capacitance_range``);
- give each input a ``max_transition``: the edge at every input rises in 5 ps
  steps until a pin on its net goes over its own limit, and the last edge
  that passed is the limit (305 ps on ``clk``, 310 to 315 ps elsewhere, at SS
  and FF);
- measure the input checks at data slews up to 300 ps.

Flat timing fails on any pin over its slew or capacitance limit and prints
each one. The top's flow repairs to the views' slew limits in its tree and
routing stages (``repair_design``). On the third clean run's top at the tree
stage, with the new views and placement parasitics, a scratch run of that
repair found 21 nets over their limit, 14 of them at slice pins (up to
416.6 ps at ``u_slice2/scan_in[0]`` against 310 ps), and inserted 43 buffers;
``u_slice2/scan_in[0]`` then read 50.1 ps. The fourth clean run rebuilt the top
with them (release record).

Largest difference (view less flat, ps) over the four placements after the
fix, with views written by the fixed scripts on the same layouts (the third
clean run's, and the change's from the working build), in ``func`` and for
hold in ``shift`` at FF:

=========  ===================  ===================  ===================
Group      SS setup             SS hold              FF hold
=========  ===================  ===================  ===================
in\_       -1.7 / -2.4          +0.8 / +0.8          +1.0 / +1.0
cfg\_      +1.5 / +1.1          +0.9 / +0.9          -0.6 / -0.6
rst_n      +1.1 / +0.3          -1.0 / -0.7          +0.2 / -0.2
ev_ready   -0.3 / -0.2          +0.3 / +0.3          +0.1 / -0.1
ev\_       -0.2 / -0.2          +0.7 / +0.6          -2.4 / -2.4
scan_in    cut in func          +1.3 / +1.2          +1.2 / +1.2
scan_out   +1.1 / +1.2          -2.4 / -2.7          -4.9 / -4.9
=========  ===================  ===================  ===================

Each cell gives the frozen layouts, then the change's. Of 256 entries (24 with
no timed path in either run), none differs by more than 5 ps on either set of
layouts, against 21 and 25 before; the largest is ``scan_out`` hold at FF in
``u_slice0``, where the view reads 4.9 ps worse.

In the fourth clean run (0d09817, release record), which rebuilt the top with
the views' slew limits, no pin is over its slew or capacitance limit in flat
timing, at either corner or in either mode, and no entry differs by more than
5 ps: the largest is 2.7 ps on the frozen design (``scan_out`` hold at FF in
``u_slice1``) and 2.6 ps with the change (the same group in ``u_slice0``).

Open
----

- One clock-to-output arc serves the early and the late analysis, with a
  fixed early derate of 0.89 in the top's constraints. The early table is
  measured and written, but OpenSTA keeps one arc a pin pair, so the
  ``scan_out`` hold difference at FF (2.7 ps in the release run) rests on
  that derate.
- The view cannot show how the top's wire at an input shields the slice's
  wire behind the pin; at the slews the top now drives, this stays within the
  figures above.
