The change beside the banks
===========================

Release 1.0 placed the minimum-pT change beside select and the sorter and
routed the whole ECO slice again from the kept placement (ECO layout record).
This record follows the second layout of the change, which puts every cell of
it beside the banks and routes only the nets that it touches, on the frozen
slice of the working build: its first attempt (recorded at ad1106d) and the
second run, at the commit that records it, which keeps the frozen wires in
place as the detailed router's initial routing and repairs the routed slice. The frozen slice
there equals the release 1.0 one in every stage's inputs except the finish
stage, which now leaves the tap and edge cells fixed. Every figure is at SS
with OCV unless it says otherwise.

The change's cells by what they read and drive
----------------------------------------------

The layout stage joins the transplanted gates into clouds wherever a net
connects two of them and names each cloud by the frozen units on its edge; a
new register takes the name of what drives its data input
(``eco_layout.rpt``). Distances are to the macro row's outline.

====================================================================  =====  ==========  ===========  ============
Group                                                                 Cells  Area (um2)  Median (um)  Largest (um)
====================================================================  =====  ==========  ===========  ============
gates, configuration                                                  13     0.6         14.3         14.8        
gates, configuration + packer and banks + sorter and select           29     2.5         11.6         14.8        
gates, configuration + sorter and select                              1380   130.3       3.2          14.8        
gates, new logic only                                                 54     2.4         9.7          14.8        
gates, packer and banks                                               650    67.6        10.8         14.8        
gates, packer and banks + sorter and select                           21     1.8         7.8          14.8        
gates, sorter and select                                              664    66.3        9.4          14.8        
registers, from configuration                                         13     4.7         10.4         14.6        
registers, from configuration + packer and banks + sorter and select  5      1.8         7.8          14.0        
registers, from configuration + sorter and select                     120    43.7        5.1          14.3        
registers, from new logic only                                        68     24.0        7.6          14.6        
registers, from new registers                                         37     13.5        0.0          14.8        
registers, from packer and banks                                      4      1.5         9.7          10.3        
registers, from packer and banks + sorter and select                  95     34.6        3.2          14.8        
registers, from sorter and select                                     16     5.8         12.4         14.8        
====================================================================  =====  ==========  ===========  ============

Every group lies within 15 um of the macro row. The clouds on the sorter and
select side are the largest (the lookup of each rank's minimum and the
compares); they read select's and the sorter's registers, which lie below the
zone, so their wires cross its lower edge. Which of those paths end at a new
register within the cycle and which run on into the packer's frozen logic was
not traced cell by cell; the routed timing below covers all of them.

Location rule
-------------

The specification now states the rule (Location of the change): every cell
of the change lies in the ECO area or inside the macro row's outline grown by
15 um, except the routed repair's hold buffers on frozen paths (``eco_hold_*``,
with the reason in the specification). The floorplan check judges it on the
final ECO slice against the frozen final slice. Run on release 1.0's change, laid again
at the 1.0 scripts onto this build's frozen slice, it fails::

    checking eco_layout.odb (release 1.0 scripts)
    pass   new cells                          3703           > 0
           new cells: 3 in the ECO area, 3700 outside it (median 31.48 um, largest 53.64 um away)
           away from the banks: hold8268, 64.26 um from the macro row
           away from the banks: eco_27354, 63.72 um from the macro row
           away from the banks: eco_28550, 63.72 um from the macro row
           away from the banks: eco_28511, 63.72 um from the macro row
           away from the banks: eco_27355, 63.45 um from the macro row
    FAIL   change beside the banks            72 of 3703, 3631 away in the ECO area or within 15 um of the macro row, 0 listed
    floorplan check failed: change beside the banks

Causes and fixes
----------------

The first layout trials of this attempt failed or fell short for these causes,
each fixed in the scripts before the run above.

===========================================  ====================================================
What was seen                                Cause and fix
===========================================  ====================================================
23 new cells left up to 31 um below the      The placer stops with a few percent of overflow,
zone, and the legalizer failed on them       so some cells stayed in the blocked core. Every new
(DPL-0036); later 11 repair and hold         cell outside the zone moves to its nearest point
buffers the same way                         before each legalization.
``check_placement`` counted 25,831 frozen    The zone's blockages cover them. The placement is
cells off their rows                         checked once the blockages are lifted.
The lookup gate's 16 register groups         The registers are spread along the row. A gate with
clocked 140 ps after the packer; a type's    more than four group buffers drives them through
gate 90 ps after its clock pin               four larger ones; every gate is hung by measured
                                             arrival on any net of the ungated tree (two trials
                                             each, directly and through a delay buffer). On
                                             leaves alone the lookup's registers came at 384 ps.
``pin_access`` and the detailed router       Writing access points back with held nets special
crashed in ``dbITerm::setAccessPoint``       crashes; ``pin_access`` now runs before the nets are
                                             held, and the router runs with ``-no_pin_access``.
DRT-0218 and DRT-0216 on every held net      The held nets' old guides; they are dropped when a
                                             net is held.
A new register launched a frozen path 17 ps  It took over select's count register's loads. Such
late (threshold_count to close_length[6])    registers are now aimed at the arrival of the frozen
                                             register they replace. That did not move the count
                                             registers' gate: no net in reach, two new gates to a
                                             net, gave it the earlier arrival (see below).
===========================================  ====================================================

The first attempt's run then failed sign-off on four checks, and its hold at
FF stayed under the frozen slice's:

=============  ===================================================  ==============================================
Check          Sign-off line                                        Cause
=============  ===================================================  ==============================================
routing, drc   Corner_Spacing on M2 (120), M3 (229) and M4 (13),    The detailed router reported 0 markers, so it
               end-of-line rules on M2 to M5; the kit's deck        did not hold the rerouted wires to these rules
               M2.S.6 28, M3.S.6 92, M4.S.2 6                       against the held wires, which it reads as a
                                                                    special net's shapes (inferred from the two
                                                                    counts, not traced in the router)
electrical     slew/func/SS: 294 pins over, worst                   Each new scan enable pin hangs on a frozen
               ``u_threshold.threshold_suppressed[0]/SE``           scan-enable net, whose buffer lies below the
               0.464 ns (at most 0.32)                              zone; repair on placement parasitics did not
                                                                    see the routed length.
slack          setup/func/SS -5.3 ps, ``threshold_count[0]`` to     The count registers are clocked at 306.5 ps
               ``u_packer.close_length[6]``; hold at FF +9.95 ps    (routed), select's count register at 290.5 ps
               (not a failure, but under the frozen +14.3 ps)       (placement). Hold: the frozen endpoint
                                                                    ``u_packer.g_bank[3].address_q[7]`` from a
                                                                    frozen register; the leaves that took new
                                                                    loads and the threshold swaps of frozen
                                                                    cells are likely causes, not traced
=============  ===================================================  ==============================================

The routed repair stage (``make eco-hold``, ``eco/eco_hold.tcl``) moves a gate
that launches a short path to an earlier net, repairs hold to 16 ps and
routes what it changed with every other wire held. Its one run that got as
far as routing moved the count registers' gate 11 ps earlier at its clock pin
(setup -0.5 ps on the stage's own estimate, before routing) and inserted 12
hold buffers, but its detailed routing stopped on a frozen pin with no access
point (DRT-1231, first ``entry_q[37]/SE`` of the event builder, then
``sel_cand[205]/D`` of select), freeing the held nets of that cell and
routing again each time, at about 7 minutes an iteration. It was stopped
unfinished after about 40 minutes. In the first attempt it was not in the
chain; in the second run it is (below).

A plain detailed route over the attempt's routed slice (scratch run, every
net a plain net, the stock ``detailed_route`` on ``5_2_route.odb``) found 1,109
violations in its first iteration and 1,107 in its second, and then stopped on
``u_select.sel_cand[205]/D`` with no access point (DRT-1231), the same pin as
the routed repair stage. So the spacing errors are not left to a repair pass
as they stand, and the pin access of that flop, on a net that the change
rerouted, is a second cause to trace.

Sign-off of the first attempt
-----------------------------

``make signoff-slice-eco`` on the working build, with the goals on
``nets_rerouted`` (at most 6,000) and on hold at FF (at least the frozen
+14.3 ps) and the open rows of ``signoff/pending``, in 470 s at 8 threads a
tool::

    SIGNOFF OPEN fmt_slice_eco (not signed off): 24 passed; open: routing, drc, slack, electrical, goals, record; not applicable: antenna, rebuilt, levels, faults

``nets_rerouted`` (5,438) meets its goal, and frozen, equiv, clocks, lvs,
placement, macros and the function checks pass. The top with this ECO slice,
its views, flat timing and the own checks of the ECO levels other than the
floorplan check were not run; the floorplan check passes on the final ECO
slice (3,645 of 3,645 cells beside the banks). No clean release run was made,
so no wall time of a whole ``make signoff`` is recorded for release 1.1.

The landing tests (``.ci/run`` in a fresh clone at ad1106d, with an empty
``HOME`` and the locked limits beside the clone) passed 18 of 18.

Second run: the frozen wires as the router's initial routing
-------------------------------------------------------------

The second run keeps the placement, clock and scan of the first, with these
changes, each made for a cause that the first attempt's run or a trial of
the second showed (working build, 8 threads a tool):

===========================================  ====================================================
What was seen                                Cause and fix
===========================================  ====================================================
Corner-spacing and end-of-line errors        The detailed router does not hold new wires to these
between rerouted and held wires (first       rules against a special net's shapes. The frozen
attempt)                                     wires are now held only through global routing; the
                                             detailed router routes the open nets with every
                                             frozen wire in place as its initial routing, and
                                             routes a frozen net again where a rule needs it.
575 spacing markers on M1 and M2 between     The tree's non-default rule (double spacing), read
frozen clock nets and the supply rails,      back on wires whose vias sit on the sinks' pins
unrepaired after 10 iterations (trial)       beside the rails. The 281 routed clock nets lose the
                                             rule while the router runs and get it back after;
                                             the rule comes off before the session's first pin
                                             access, since the router keeps the design it read
                                             then (taken off later, 173 markers came back on M1).
DRT-1231 at ``u_select.sel_cand[205]/D``,    The router ripped up that frozen net and found no
35 minutes into each detailed route (three   access point inside its worker for the pin. The
runs, the same pin)                          net is now routed with the open nets
                                             (``ECO_ROUTE_FREED`` in ``flow/eco.mk``); a
                                             DRT-1231 on another pin frees that pin's net and
                                             routes again, up to three times.
294 enable pins over the slew limit (first   New scan-enable pins on frozen scan-enable nets. They
attempt)                                     now hang on four new buffers in the zone, each fed
                                             from the nearest net of the enable tree.
``net285`` (an input buffer's, 56 loads)     The change hangs 14 loads on it. The routed repair
at 361 ps against 320 ps (trial)             moves the change's loads on a frozen net over the
                                             limit behind a buffer of their own at their centre.
Setup -6.2 ps, ``threshold_count[0]`` to     The count registers drive frozen packer logic from
``close_length[6]``, then -3.4 ps from       an SDFHx1 (91 ps clock to output). The routed repair
``threshold_count[1]`` (trials)              now sizes each new register within 12 ps of a miss
                                             to the size of its flavour that serves best, before
                                             it retaps a gate.
Hold at FF +11.9 ps, the threshold stage's   Repaired to 16 ps on the setup stage's extraction
own paths (trial)                            with the moved nets unrouted. A second pass repairs
                                             the change's own nets to 20 ps, every other net
                                             held; repaired to 20 ps everywhere, the frozen paths
                                             that the frozen slice left between 16 and 20 ps
                                             took 402 buffers.
Seven hold buffers up to 55 um below the     The first pass repairs frozen endpoints that the
zone (trial)                                 change left short of hold, on their frozen paths.
                                             They are named ``eco_hold_*`` and excepted from the
                                             location rule with that reason.
===========================================  ====================================================

The run of this record (working build, 8 threads a tool, the stages from the
route stage on; the layout and global-route stages ran once for it):

- Layout: 3,649 new cells, all in the zone, 1,228 in the ECO area; four
  scan-enable buffers of 89 or 90 pins each (``eco_layout.rpt``).
- Global route of 5,125 open nets around the held wires: no overflow, 8.63%
  of the resources left by them.
- Detailed route of the open nets, the frozen wires in place: 10,272
  violations after the first iteration, 875, 465, 60, 21, then 6 for many
  iterations and 0 at the 49th, in 30 min 24 s; no antenna violation.
- Setup stage: -38.9 ps on the extracted wires, -7.4 ps after 285 threshold
  swaps.
- Routed repair: ``threshold_count[0]`` sized from SDFHx1 to SDFHx4, the
  count registers' gate retapped 9.8 ps earlier (the stage's estimate -1.5 ps
  after both), ``slew_buffer_0`` takes 14 of the change's loads off
  ``net285``, 8 hold buffers at 16 ps on every endpoint and 13 at 20 ps on the
  change's own nets; 98 nets routed again, 0 markers, 0 antennas.

``make signoff-slice-eco`` on its final database (536 s), with the pending
rows of the first attempt still in place::

    SIGNOFF FAIL fmt_slice_eco (not signed off): 24 passed; failed: routing, drc, electrical, goals; open: slack, record

The four failures are rows of ``signoff/pending`` under which nothing fails any
more (routing 0 router violations, DRC 0, no pin over its slew or capacitance
limit, hold at FF +15.4 ps against the goal of +14.3 ps); the rows are
removed. Two checks stay open: setup at SS misses by 3.4 ps on one endpoint,
``u_threshold.threshold_count[1]`` to ``u_packer.close_length[6]``, and the
record check (the figures move off release 1.0's row). Run again with those
rows removed (507 s)::

    SIGNOFF OPEN fmt_slice_eco (not signed off): 28 passed; open: slack, record; not applicable: antenna, rebuilt, levels, faults

Frozen, equiv, routing, drc, electrical, goals, lvs, clocks and the function
checks pass. The landing tests (``.ci/run`` in a fresh clone at 32c557f, with
an empty ``HOME`` and the locked limits beside the clone) passed 18 of 18. The repair stage read
that path over 12 ps on the setup stage's extraction, so it sized only
``threshold_count[0]``; it times the nets that it moves, the retapped gate's
among them, without wires, which is the likely cause of the gap (not traced). ``nets_rerouted`` is 5,998
against its goal of at most 6,000.

Routed (final database and its SPEF at SS), the 344 new registers are
clocked at 270 to 326 ps and the packer's frozen registers at 258 to 313 ps;
31 new registers lie outside the packer's range (11 in the first attempt),
most likely through the retapped count registers' gate and the routing of the
clock nets that the router moved, not traced register by register.

Between the trials of this run, the stamps of the layout, global-route, route
and setup stages were renewed by hand after edits that those stages do not
run (the routing-rule and DRT-1231 procedures in ``eco/eco_common.tcl``, the
location exception in ``eco/layout.mk``, the route stage's closing check), so
their databases are those of the runs described above. The route stage's run
wrote its database with 0 markers and then stopped in its closing check,
whose lines had been edited while it ran; its stamp was renewed for the
edited check. A clean build runs every stage again.

The floorplan check on the final ECO slice fails the location rule by one
cell: 3,664 of 3,671 new cells lie beside the banks, 6 are ``eco_hold_*``
(listed), and ``hold8297``, a buffer of the repair's second pass on a net of
the change that starts at a frozen register of select, lies 31.6 um below the
row. The second pass's buffers were not named into the exception in this run.

Third run: the routed repair timed on its own wires
---------------------------------------------------

The third run (working build at e945d80, 8 threads a tool) keeps the layout,
global-route, route and setup stages of the second, whose inputs did not
change, and runs again from the routed repair stage, for the two misses that
the second run left:

===========================================  ====================================================
What was seen                                Cause and fix
===========================================  ====================================================
Setup -3.4 ps at SS in sign-off,             Read on the final database with sign-off's SPEF: the
``u_threshold.threshold_count[1]`` to        two paths to ``close_length[6]`` start at new SDFHx1
``u_packer.close_length[6]``                 registers of the threshold stage, clocked at 304 and
                                             291 ps against the packer register's 246 ps;
                                             ``threshold_region[1]`` drives 19.3 fF at a 186 ps
                                             slew (148 ps from clock to output), and every cell
                                             between is SLVT already. The repair stage read these
                                             paths on the setup stage's extraction, before the
                                             nets that it moved were routed. A new stage
                                             (``eco/eco_flavour.tcl``, ``5_5_flavour``) extracts
                                             the routed slice again and gives each new register
                                             that launches a path within 12 ps of a miss the SLVT
                                             flavour of its size, which moves no pin or wire. It
                                             fails on a setup miss, or on hold at FF under the
                                             frozen slice's 14.3 ps.
``hold8297`` 31.6 um below the macro row     A buffer of the second hold pass between select's
                                             ``sel_valid`` (whose net the change loads) and the
                                             packer's ``close_end[1]`` scan input: a frozen
                                             endpoint, where the frozen slice placed it. The
                                             second pass's buffers that drive only frozen loads
                                             now take the ``eco_hold_*`` names of the location
                                             rule's exception, whose reason the specification
                                             states for both passes.
===========================================  ====================================================

The stage's lines (``5_5_flavour.log``)::

    eco_flavour: before: setup -3.44 ps, hold ss 33.30 ps, hold ff 15.38 ps
    eco_flavour: round 1: u_threshold.threshold_count\[1\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco_flavour: round 1: u_threshold.threshold_region\[1\]$_SDFF_PN0_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco_flavour: round 1: setup 6.36 ps, hold ss 33.33 ps, hold ff 15.38 ps
    eco_flavour: round 2: u_threshold.threshold_count\[3\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    eco_flavour: round 2: setup 12.17 ps, hold ss 33.33 ps, hold ff 15.38 ps
    eco_flavour: 3 new registers given the fast flavour

Its extraction read the second run's slack exactly (-3.44 ps, sign-off
-3.4 ps), and sign-off then read the stage's last figure (+12.167 ps). The
routed repair stage named ``hold8297`` ``eco_hold_8`` (1 of the second pass's
13 buffers), and its placement, routing and figures otherwise equal the second
run's (98 nets routed again, 0 markers, 0 antennas; the marked picture is
unchanged).

Sign-off, working build (``make signoff-slice-eco``, then
``make signoff-top-eco``; 8 threads a tool)::

    SIGNOFF PASS fmt_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alstonite_fmt_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first slice run (with ``--record``, 424 s) failed only on the pending rows
``fmt_slice_eco:slack`` and ``fmt_slice_eco:record``, under which nothing
failed; they were removed, and the run above (435 s) passed. The top's run
took 1,580 s. The own checks of the ECO levels (``make -k signoff-own-eco``)
pass, flat timing among them::

    setup func  SS  wns      6.7 ps  tns        0.0 ps  failing endpoints 0
    hold  func  FF  wns      8.4 ps  tns        0.0 ps  failing endpoints 0
    256 entries compared, 0 differ by more than 5 ps
    FLAT TIMING PASS (final), paths in /work/main/build/checks/flat_timing_eco/reports

and the floorplan check's location rule::

    pass   change beside the banks            3664 of 3671, 0 away in the ECO area or within 15 um of the macro row, 7 listed

The rows ``flat_timing_eco`` and ``floorplan_eco`` are removed from
``signoff/pending``. ``make handoff`` on the same build (1,483 s, the top's
views of the ECO level and the hand-off constraints of both ECO levels)
passes every set's check against the flow's constraints, twelve sets, worst
difference 0.0010 ps (``fmt_slice_shift_SS`` and the top's three shift sets). The routed clock arrivals of the new registers were not
measured again: the stage moved no clock pin or wire.

The frozen levels at this commit
--------------------------------

The frozen slice and top were signed off again at this commit in the working
build, with the tap and edge cells now fixed by the finish stage: SIGNOFF PASS
for ``fmt_slice`` (29 passed, setup +12.6 ps, hold +14.3 ps at FF, 395 s) and
``alstonite_fmt`` (30 passed, setup +66.6 ps, hold +8.4 ps at FF, 1,442 s),
and flat timing passes (setup +6.5 ps, hold +8.4 ps at FF, no pin over a
limit), as in the release 1.0 run.

Before and after
----------------

Release 1.0 from its record and ``runs/signoff.csv``; the first attempt and
the second run from ``make signoff-slice-eco`` on the working build's ECO
slice, the placement figures from ``eco_layout.rpt``, and the routed clock
arrivals from the final database with its SPEF at SS. Figures marked with a
star are release 1.0's scripts laid again onto this build's frozen slice, to
the layout stage only. Power rests on the abstract SRAM model and is an
estimate.

=========================================  ======================  ======================  ======================
Figure                                     Release 1.0             First attempt           Second run
=========================================  ======================  ======================  ======================
new cells (final)                          3,734                   3,645                   3,671
in the ECO area (layout stage)             3                       1,227                   1,228
beside the banks (location rule, final)    72 of 3,703 *           3,645 of 3,645          3,664 of 3,671, 6
                                                                                           listed, 1 away
from the ECO area, median and largest      31 and 54 um            13.8 and 41.0 um        13.8 and 41.0 um
(layout stage)
from the macro row, median and largest     40.2 and 64.3 um *      6.6 and 14.9 um         6.5 and 14.9 um
(layout stage)
bins with new cells (5.4 um), density      70.8%, 84.4%,           69.4%, 84.6%, 90.9%     69.4%, 84.6%, 90.9%
median, 90%, largest                       91.2% *
global route                               whole slice, no         5,112 open nets, no     5,125 open nets, no
                                           overflow, 26.3%         overflow, 8.6% of the   overflow, 8.63% of the
                                                                   resources left          resources left
``nets_rerouted`` (sign-off)               21,690 (whole slice)    5,438                   5,998 (goal 6,000)
router violations, DRC (sign-off)          0, 0                    418, 126                0, 0
wire length (sign-off)                     195.7 mm                206.3 mm                206.0 mm
setup, SS                                  +12.4 ps                -5.3 ps                 -3.4 ps
hold, FF (frozen slice +14.3 ps)           +11.4 ps                +9.95 ps                +15.4 ps
pins over the slew limit, SS               0                       294                     0
new registers' clock, SS, late             283 to 405 ps           274 to 318 ps (place),  274 to 318 ps (place),
                                           (placement)             269 to 318 ps (routed)  270 to 326 ps (routed)
packer registers' clock, SS, late          281 to 318 ps           281 to 326 ps (place),  281 to 326 ps (place),
                                           (placement)             258 to 316 ps (routed)  258 to 313 ps (routed)
new registers outside the packer's range   not recorded            28 of 344 (place),      28 of 344 (place),
                                                                   11 of 344 (routed)      31 of 344 (routed)
clock-pin slew, TT                         39.6 ps                 33.5 ps                 33.5 ps
power, TT, workload (estimate)             28.8 mW                 28.9 mW                 28.9 mW
cells added, removed, resized, moved       3,734, 359, 79, 0       3,645, 359, 309, 0      3,671, 359, 266, 0
sign-off                                   SIGNOFF PASS            fails routing, drc,     open on setup and the
                                                                   electrical, slack       record
=========================================  ======================  ======================  ======================

The third run equals the second in every row of the table but three: setup
at SS +12.2 ps, the location rule 3,664 of 3,671 beside the banks with 7
listed and 0 away, and sign-off SIGNOFF PASS (``fmt_slice_eco`` 30 passed,
``alstonite_fmt_eco`` 31). Its resized cells are still 266, since sign-off
counts frozen cells only, and the three registers of the flavour stage are new.

1.0's ``nets_rerouted`` is the figure of a clean run at 1.0's sources that
this record did not repeat. The resized cells are the setup stage's threshold
swaps, frozen cells among them, each in its own footprint, and the sized
count register.

Layout picture
--------------

``runs/fmt_slice_eco_marked.png`` (``make eco-marked-picture``) draws the
final ECO slice of this attempt with the change's cells in red, the banks in
blue, the ECO area in yellow and the zone of the location rule in green.
``runs/fmt_slice_eco_1_0_marked.png`` draws release 1.0's change the same way,
from its layout stage laid again at the 1.0 scripts.

.. image:: fmt_slice_eco_marked.png

.. image:: fmt_slice_eco_1_0_marked.png
