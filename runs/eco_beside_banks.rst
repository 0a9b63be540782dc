The change beside the banks
===========================

Release 1.0 placed the minimum-pT change beside select and the sorter and
routed the whole ECO slice again from the kept placement (ECO layout record).
This record follows the second layout of the change, which puts every cell of
it beside the banks and routes only the nets that it touches, on the frozen
slice of the working build at the commit that records it. The frozen slice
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
15 um, with no exception listed. The floorplan check judges it on the final ECO
slice against the frozen final slice. Run on release 1.0's change, laid again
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

The run of this record then failed sign-off on four checks, which are open
(``signoff/pending``), and its hold at FF stays under the frozen slice's:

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
unfinished after about 40 minutes. It is not in the chain: the run of this
record goes from the setup stage to the finish stage.

A plain detailed route over the attempt's routed slice (scratch run, every
net a plain net, the stock ``detailed_route`` on ``5_2_route.odb``) found 1,109
violations in its first iteration and 1,107 in its second, and then stopped on
``u_select.sel_cand[205]/D`` with no access point (DRT-1231), the same pin as
the routed repair stage. So the spacing errors are not left to a repair pass
as they stand, and the pin access of that flop, on a net that the change
rerouted, is a second cause to trace.

Sign-off of the attempt
-----------------------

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

Release 1.0 from its record and ``runs/signoff.csv``; this attempt from
``make signoff-slice-eco`` on the working build's ECO slice, the placement
figures from ``eco_layout.rpt``, and the routed clock arrivals from the final
database with its SPEF at SS. Figures marked with a star are release 1.0's
scripts laid again onto this build's frozen slice, to the layout stage only.
Power rests on the abstract SRAM model and is an estimate.

=========================================  =============================  =============================
Figure                                     Release 1.0                    Beside the banks (attempt)
=========================================  =============================  =============================
new cells (final)                          3,734                          3,645
in the ECO area                            3                              1,227
within 15 um of the macro row or in the    72 of 3,703 *                  3,645 of 3,645
ECO area (location rule)
from the ECO area, median and largest      31 and 54 um                   13.8 and 41.0 um
from the macro row, median and largest     40.2 and 64.3 um *             6.6 and 14.9 um
bins with new cells (5.4 um), density      70.8%, 84.4%, 91.2% *          69.4%, 84.6%, 90.9%
median, 90%, largest
global route                               whole slice, no overflow,      5,112 open nets, no overflow,
                                           26.3% of resources             8.6% of the resources left by
                                                                          the held wires
``nets_rerouted`` (sign-off)               21,690 (whole slice)           5,438 of about 33,650 nets
wire length (sign-off)                     195.7 mm                       206.3 mm (frozen 170.1 mm)
setup, SS                                  +12.4 ps                       -5.3 ps
hold, FF                                   +11.4 ps                       +9.95 ps (frozen +14.3 ps)
new registers' clock, SS, late             283 to 405 ps (placement)      274 to 318 ps (placement),
                                                                          269 to 318 ps (routed)
packer registers' clock, SS, late          281 to 318 ps (placement)      281 to 326 ps (placement),
                                                                          258 to 316 ps (routed)
new registers outside the packer's range   not recorded                   28 of 344 (placement),
                                                                          11 of 344 (routed)
clock-pin slew, TT                         39.6 ps                        33.5 ps
power, TT, workload (estimate)             28.8 mW                        28.9 mW
cells added, removed, resized, moved       3,734, 359, 79, 0              3,645, 359, 309, 0
sign-off                                   SIGNOFF PASS                   fails routing, drc, electrical,
                                                                          slack
=========================================  =============================  =============================

1.0's ``nets_rerouted`` is the figure of a clean run at 1.0's sources that
this record did not repeat. The 309 resized cells are the setup stage's
threshold swaps, frozen cells among them; each keeps its footprint.

Layout picture
--------------

``runs/fmt_slice_eco_marked.png`` (``make eco-marked-picture``) draws the
final ECO slice of this attempt with the change's cells in red, the banks in
blue, the ECO area in yellow and the zone of the location rule in green.
``runs/fmt_slice_eco_1_0_marked.png`` draws release 1.0's change the same way,
from its layout stage laid again at the 1.0 scripts.

.. image:: fmt_slice_eco_marked.png

.. image:: fmt_slice_eco_1_0_marked.png
