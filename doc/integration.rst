Integration notes
=================

Alstonite-FMT is delivered as one hard block, ``alstonite_fmt``, that holds
four copies of the slice partition ``fmt_slice``. This page tells you what the
hand-off contains and what the chip must provide around the block. Ports and
protocols are given in the interface page, and formats and registers in the
specification.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and collects their views in
``build/handoff``, with a SHA-256 manifest.

=====================================  ==========================================================
File                                   Contents
=====================================  ==========================================================
``alstonite_fmt.gds``                  the block, with the slices' GDS merged in
``alstonite_fmt.lef``                  abstract, supply pins on M9, reserved M6 bands open
``alstonite_fmt_SS.lib`` (TT, FF)      timing view at each corner
``alstonite_fmt.v``                    netlist without fill and taps
``alstonite_fmt.spef``                 extracted parasitics of the top's own nets
``alstonite_fmt_func.sdc`` (shift)     the block's constraints by mode
``fmt_slice.*``                        the same set for the slice, for flat timing of the chip
=====================================  ==========================================================

Each timing view was written in an OpenROAD session that had only its own
corner loaded, from the final database and its extracted parasitics, with the
constraints read without ``set_driving_cell``. This is needed because a view
written with several corners loaded takes the slow corner's clock-to-output at
the fast corner, which hides hold misses one level up.

The constraints set their port budgets against the mean clock arrival of the
block's registers with ``at_mean_arrival``, which the sign-off command provides
in ``/opt/signoff/sdc.tcl``. Outside this machine, replace that call with the
block's mean clock latency from its timing view.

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

============================================  ================  =================
Ports                                         Input delay (ps)  Output delay (ps)
============================================  ================  =================
``ink_*``, ``rst_n`` (regional layer)         0 to 450
``out_ready`` (serializers)                   0 to 450
``out_valid``, ``out_data``, ``out_last``                       0 to 400
``scan_in``, ``scan_en``                      0 to 450
``scan_out``                                                    0 to 400
============================================  ================  =================

The clock is 1.002 GHz (period 0.998 ns) with 30 ps of setup and 8 ps of hold
uncertainty, and 5% on-chip variation. Every port is registered inside the
block. The port registers sit within 5% of the period of the mean register
clock arrival, so the chip can treat the budgets as measured from that mean.
In the ``shift`` mode every port has 4 ns of the 10 ns period outside the block.
In the functional mode the scan inputs' setup check is cut, because no flop
samples a scan input while ``scan_en`` is low. Their hold is checked.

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
