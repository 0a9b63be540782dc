Top power feed
==============

The top's grid ends in vertical M9 straps, 1.6 um wide, in VSS and VDD pairs
over horizontal M8 straps of the same width. The first full run had both at a
17.28 um pitch and missed the top's 1.5% drop budget. The grid now has them
every 5.76 um (``flow/alstonite_fmt/pdn.tcl``). Sign-off feeds each net at
the points listed under ``[power]`` in the top's configuration, which stand
for the bumps that the package puts over the block, and
``flow/alstonite_fmt/bumps.py`` derives them from the grid.

Feed points
-----------

Each rail has a 16 um pad every 51.84 um in x (nine strap pitches) and every
50 um in y, in five rows centred on the die (y = 32.4 to 232.4 um). VDD pads
are centred on VDD straps at x = 30.12 + 51.84 i, and VSS pads on VSS straps at
x = 56.92 + 51.84 i. A pad feeds every strap of its net that lies wholly under
it (three at the 5.76 um pitch) at five points 4 um apart, because a single
point a bump crowds the current into one node of the thin M9. That gives 375
points a rail.

Results
-------

All runs below are sign-off's own ``power`` and ``ir`` checks
(``signoff run --only power,ir``). The limit at the top is 1.5% of 0.7 V at
TT. The trials of the second pass added straps to a copy of the first pass's
final database (pdngen on the routed layout), so their signal wiring is the
first pass's.

==========================================  ========  ========  ===============================
Run                                         VDD       VSS       Grid and feed
==========================================  ========  ========  ===============================
first pass, final layout                    2.74%     2.04%     M8/M9 17.28 um, one strap a pad
trial A                                     1.57%     1.27%     M8/M9 8.64 um, every strap under
                                                                a pad
trial B                                     1.50%     1.24%     as A, M7 straps doubled as well
trial C                                     1.14%     0.91%     M8/M9 5.76 um, pads of trial A
trial D (the committed grid and bumps)      1.07%     0.88%     M8/M9 5.76 um, pads from
                                                                ``bumps.py``
==========================================  ========  ========  ===============================

Trial D reads::

    PASS  ir           2 of 2 items passed, 291 s
            note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 375 points of power.sources

Power is 131.6 mW, of which the four slices draw 113.1 mW (28.27 mW each, from
their own sign-off run). Their current enters the top's grid at their M6 pins
and reaches the bumps over M7, M8 and M9, so the worst drop sits at the slices.
Doubling the M7 straps gained only 0.07%, so the M8 and M9 pitch decides the
drop, and the kit caps those straps at 2 um wide. With the slice's own 0.444%,
trial D sums to 1.51% on VDD, within the 2% that the two levels share.

Not checked
-----------

The trials are estimates for the routed layout of the second pass, whose
figures come from its own full run (see ``alstonite_fmt_signoff.rst``). The
first pass's trials with 40 um bumps are left out here, because the grid they
were made for is gone. Density rules of M8 and M9 at the finer pitch are
judged by that run's DRC, not by these trials.
