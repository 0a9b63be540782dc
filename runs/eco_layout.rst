Layout of the planned change
============================

The planned change is laid onto the frozen routed slice of the third clean run
(d3acd1c). This record follows it from the first trial to the routed ECO slice.
Every figure is at SS with OCV unless it says otherwise.

First trial
-----------

The first trial ran on the slice of the run at 4665925, whose slice stages equal
those of the third clean run up to the SLVT stage. ``make eco-synth eco-diff
eco-netlist eco-equiv`` transplanted the change (2,974 cells added, 359 removed,
450 packer cones rewired by moving their loads) and proved it equal to the ECO
synthesis. The new cells were legalized into the ECO area and the free sites
beside it (1,042 inside, the rest up to 23.9 um away), hung on the nearest
clock leaves, stitched into chains 7 to 9 and repaired with every frozen net
held. Only the change's nets were then routed, around the frozen wires.

=================================  =========================================
Stage                              Result
=================================  =========================================
placement, setup                   -122.1 ps (type bit, 8 buffers, lookup)
placement, hold                    -12.5 ps
new registers' clock               218 to 378 ps, packer 281 to 322 ps
global route                       overflow 8,359 over the packer
first detailed pass                815,686 markers, then a fault
=================================  =========================================

Causes and fixes
----------------

Clock. Synthesis leaves the new registers on the tree's upper nets, which
loaded the tree and made every measured arrival about 125 ps late, so the
nearest-leaf choice had no good reference. The script now takes the new sinks
off the tree, measures the packer's mean arrival (294 ps), and hangs each new
register on the leaf within 25 um whose arrival is nearest it. A clock gate
counts its own and its buffer's delay (60 to 74 ps). The new registers then
arrive at 272 to 340 ps against the packer's 281 to 318 ps.

Frozen cells. The resizer upsized frozen cells in place, which overlapped
their locked neighbours (DPL-0033). Holding every frozen cell stops the
resizer from buffering in front of them (RSZ-3006), so repair keeps them free
and the script gives each one that came out wider its old size back. Only
flavour swaps, which keep the footprint, stay.

Setup of the threshold stage. With the chains balanced and the clock fixed,
repair on placement parasitics still left the stage at -136.3 ps. The path
runs from a type bit of ``sel_cand`` through six buffers (145 ps), the lookup
of ``MIN_PT``, the compare and the count into ``threshold_count``. The lookup
now happens a cycle earlier, from the sorter's output into a register of its
own, on the edge at which select registers the region (ER-6 in the design
review). The threshold write delay becomes S + 1 edges, and the region
latency stays 11. The change's bench, coverage and mutants at the slice
level, and the latency test, pass on the new sources.

=================================  ============  ============
Placement, after repair            lookup in     lookup a
                                   the stage     cycle earlier
=================================  ============  ============
worst setup                        -136.3 ps     +0.3 ps
cells added by the transplant      2,974         3,169
=================================  ============  ============

Routing. Routing only the change's nets fails because the new cells' pins lie
under frozen wires that the incremental router does not move. The whole
slice's signal and clock wires are now taken off and routed again from the
kept placement, with the M6 bands still blocked, and the result is written as
the slice's global-route stage, so that the slice's own detailed-route, SLVT
and finish stages follow.

Placement for routing. The change has 400 um2 of cells, more than the ECO
area, and its logic reads select and the sorter. Four placements were judged
at global route. The new cells' wirelength decided it.

=========================================  ========  ===========  ==============
New cells placed                           In area   Net length   Global route
=========================================  ========  ===========  ==============
legalized into and beside the area         1,042     not taken    no convergence
                                                                  in 50 rounds
in 5.4 um bins up to 60% density           747       105 mm       overflow 3,659
global placement from the area, 0.62,      72        not taken    not run
timing-driven
global placement, density 0.8              3         25 mm        no overflow
=========================================  ========  ===========  ==============

Legalized into the area, the bins over the area and the packer reached 85 to
104% cell density. The timing-driven global placement kept the resizer's
buffers and overlapped locked cells. Global placement at 0.8, with every frozen
cell fixed, puts the new cells beside select and the sorter, 31 um from the
ECO area at the median and 54 um at most, and legalizes them with one site of
padding. Its global route has no overflow (26.3% of the resources, against
23.0% for the frozen slice) and 254 mm of wire.

Sign-off of the first routed change
-----------------------------------

The first routed change (working build, before the fixes below) ended in
SIGNOFF FAIL with three checks out. Every other check passed, setup at
+14.3 ps and hold at +5.8 ps (FF).

==========================  ================================================  ==========================================
Check                       Sign-off line                                     Fix
==========================  ================================================  ==========================================
frozen                      placement: 359 changes, ``_35690_`` (removed)     the removed gates are listed as exceptions,
                            and 354 more                                      written by ``eco/frozen_except.py``
clocks                      slew/func/TT 211.58 ps (at most 60),              a clock gate's registers are split into
                            ``u_threshold.rank_min[36]``, 120 pins over       groups no larger than the tree's largest
                                                                              leaf, each with its own buffer
electrical                  slew/func/SS 23 pins over, ``eco_41000/A``        the change's nets are repaired with a
                            0.3254 ns (at most 0.32)                          10% slew margin
==========================  ================================================  ==========================================

With those fixes (second routed change) the slice signed off. The floorplan
check then found the chains at 608 to 614 flops, outside its rule of one flop,
because the quota rounded up. The flops are now shared so that the chains end
at 613 and 614 flops.

The top's sign-off on that slice failed only in ``macros``: "lef/fmt_slice: 11
differences from the LEF that the layout was made with". Rerouted, one clock
net (``clknet_leaf_5_clk``) ran on M4 and M5 at y = 124.284 um, 84 nm above
the highest frozen shape, which the abstract's obstructions follow. The top's
wires do not come within 100 nm of that edge, but the abstract must stay the
one the top was made with. Global routing of the change now blocks every
routing layer above the frozen abstract's edge (read from its LEF), and a
stage after the SLVT swaps takes those obstructions off again, because the
abstract is written from every shape of the database, obstructions included.
Flat timing of the chip on the second routed change passed (setup +6.3 ps,
hold +7.3 ps at FF).

Result
------

The third routed change (working build at the commit that records it, on the
third clean run's frozen databases) signs off: ``signoff run
signoff/fmt_slice_eco.toml`` ends in SIGNOFF PASS, 29 passed, and its abstract
is byte for byte the frozen slice's.

=====================================  =================  =================
Figure                                 Frozen slice       With the change
=====================================  =================  =================
setup, SS                              +12.6 ps           +12.4 ps
hold, FF                               +14.3 ps           +11.4 ps
clock-pin slew, TT                     33.5 ps            39.6 ps
cells at synthesis                     24,381             27,809
cell area                              4,646 um2          5,082 um2
power at TT, workload (estimate)       28.3 mW            28.8 mW
IR drop (estimate)                     0.444%             0.444%
cells added, removed, resized, moved   not applicable     3,734, 359, 79, 0
router markers, antenna, DRC, LVS      0, 0, pass, pass   0, 0, pass, pass
=====================================  =================  =================

The 79 resized frozen cells are flavour swaps of the same footprint, most of
them from the SLVT stage (98 cells swapped, new cells included). Global
routing used 26.7% of the resources with no overflow and 255 mm of wire. The
first detailed pass left 10,324 markers and the last none, with no antenna
violation. The new registers' clocks arrive between 283 and 405 ps on
placement parasitics, against the packer's 281 to 318 ps, because each of the
lookup gate's 16 groups has its own buffer and the earliest leaf within
25 um could not make up that delay. Of the 3,734 new cells, 3 lie in the ECO
area and the rest up to 54 um from it (median 31 um). The chains hold 613 and
614 flops. The slice's own scan shift and floorplan checks pass on the result.

The top with the ECO slice in all four placements (``make eco-top-final``,
the frozen top's own layout with the ECO slice's GDS merged in) ends in
SIGNOFF PASS, 30 passed: setup +68.8 ps, hold +7.6 ps (FF), DRC and LVS pass,
IR drop 1.089% (VDD), power 133.8 mW (estimate), and its frozen table (ports,
pins, pin order, outline, placement, netlist, clock tree, base layers and
every metal) passes. The own checks with the change all pass.

=====================  =====================================================
Own check              Result with the change
=====================  =====================================================
flat timing            setup +8.2 ps (func, SS), hold +7.6 ps (FF)
views against flat     25 of 256 entries differ by more than 5 ps, at most
                       14.2 ps (``scan_out`` hold at SS, u_slice0, the view
                       reading worse)
IR sum                 1.533% VDD, 1.297% VSS (2% per rail)
SLVT share             slice 6.7%, spine 3.1%, chip 6.2%
latency                region 11, input 4
four-state reset       pass
scan shift             slice 10 chains, top 46 chains through four ECO slices
floorplan              slice (added utilization 4.9% against 3.5 + 4%,
                       chains 613 and 614), top: pass
=====================  =====================================================

Release bars and hand-off on the working build
-----------------------------------------------

``signoff run signoff/fmt_slice_eco.toml --release`` on the same layout ends in
SIGNOFF PASS, 30 passed, its ``record`` comparing 16 figures with
``runs/signoff.csv``. ``signoff run signoff/alstonite_fmt_eco.toml --release`` ends in SIGNOFF PASS,
31 passed, its ``record`` also comparing 16 figures. ``make handoff`` then collected release 1.0 from
these layouts. All twelve constraint sets of the change's layouts passed their
check against the flow's constraints (worst difference 0.001 ps), the
manifest verifies, and the label finds the GDS that each ECO sign-off run
judged in the hand-off. On this working build the label's line on the own
checks comes from the third clean run's summary (commit d3acd1c), because the
change's own checks were run one by one and not by ``make signoff``.

Not run on the change: a clean ``make signoff`` from a fresh clone at one
commit, so release 1.0 is not recorded.
