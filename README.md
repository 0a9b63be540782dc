# Alstonite-FMT

Alstonite-FMT is the output formatter of a Level-1 trigger correlator, built in
ASAP7 at 1.002 GHz (period 0.998 ns). Crossings are time-multiplexed over four
slices, each with its own 288-bit input. A slice compresses each particle-flow
candidate to 48 bits, sorts every region of 8 candidates by pT, truncates it to
a configured count, packs the survivors behind a 16-bit region header and
stores the event in four 256x64 SRAM banks. The spine at the center of the die
carries the inputs to the slices, decodes in-band configuration beats into
register writes, and merges the slices' events in crossing order onto one
128-bit valid/ready output with an event header and a CRC-32 trailer.

The slice (`fmt_slice`) is one hardened partition, placed four times around
the spine in the top level (`alstonite_fmt`).

![Routed top level](runs/alstonite_fmt_routed.png)

## Status

Release 1.0 is signed off. The fourth clean `make signoff` run (commit
0d09817, `runs/release_signoff.rst`) rebuilt the frozen design and the design
with the late change (a minimum pT for each candidate type) from a fresh
clone, with every sign-off run a release run (`signoff run --release`): SIGNOFF
PASS for `fmt_slice` (29 passed), `alstonite_fmt` (30), `fmt_slice_eco` (30)
and `alstonite_fmt_eco` (31), and flat timing and every own check pass at both
levels. `make handoff` in the same clone collected the release. The change is
laid onto the frozen routed slice by the scripts in `eco/`
(`runs/eco_layout.rst`). Both outlines are fixed: the slice at 103.68 x 125.28
um, the top at 274.752 x 264.864 um, both goals in the locked limits.

Since release 1.0 the shift constraints hold every scan flop's SE pin in
place of `scan_en`, so that every register is clocked and timed in both modes,
and the slice gives `ev_valid` and `scan_out` output budgets of their own
(700 and 690 ps outside the slice), which the spine's measured part fits in all
four placements (integration notes, budgets). With these constraints the
frozen levels were rebuilt from an empty build folder in the working build at
commit b951eb5 and signed off there: SIGNOFF PASS for `fmt_slice` and
`alstonite_fmt`, with flat timing and every own check passing
(`runs/shift_and_budgets.rst`). A clean `make signoff` from a fresh clone
(laid at c02fe9d and brought to 1886e3d, with changes to the ECO levels only,
before its ECO levels began; 3 h 49 min on 15 cores) then passed every item at
both the frozen levels and the levels with the change, with the same figures
(`runs/shift_and_budgets.rst`, clean run).

Release 1.1 is in progress: its levels pass sign-off, but no release run
has been made, so release 1.0 stays the release, built from commit 0d09817. Release 1.1 lays the same change beside
the banks and routes only the nets that it touches (`runs/eco_beside_banks.rst`).
Global routing holds every frozen wire; the detailed router routes the open
nets with the frozen wires in place as its initial routing; a routed repair
stage sizes, retaps, buffers and repairs hold on the extracted slice, and a
last stage extracts the routed slice again and gives the new registers that
still launch near-critical paths the fast threshold flavour, which moves no
wire. In the working build at e945d80 (third run of that record) the ECO
slice signs off: SIGNOFF PASS for `fmt_slice_eco` (30 passed; setup +12.2 ps
at SS, hold +15.4 ps at FF against the frozen slice's +14.3 ps, 0 router
violations and 0 DRC errors, 5,998 nets rerouted against a goal of 6,000) and
for `alstonite_fmt_eco` (31 passed). Flat timing with it passes (setup
+6.7 ps, hold +8.4 ps at FF, 0 of 256 view entries over 5 ps), and so does
every own check of the ECO levels, the location rule among them (3,664 of
3,671 cells beside the banks, 7 listed hold buffers on frozen paths, 0 away).
The clean run above repeats these figures. No release run (`--release`) has
been made for 1.1. The sources at this commit build that
candidate, not release 1.0, with `make handoff`.

The table gives release 1.0's figures, all from its release run.

| Target | Limit | Frozen design | With the change | Run |
|---|---|---|---|---|
| Outline | slice 12,990 um2, top 72,772 um2 (goals) | 12,989 and 72,772 um2 | same | sign-off |
| Setup at SS, 5% OCV, 30 ps | slack at least 0 | slice +12.6 ps, top +66.6 ps | slice +12.4 ps, top +67.7 ps | sign-off |
| Hold at SS and FF, 8 ps | slack at least 0 | slice +14.3 ps, top +8.4 ps (FF) | slice +11.4 ps, top +8.4 ps (FF) | sign-off |
| Setup and hold, both levels flat | slack at least 0, no pin over its slew or capacitance limit | setup +6.5 ps, hold +8.4 ps, no pin over | setup +8.2 ps, hold +8.4 ps, no pin over | `tests/run_flat_timing.sh` |
| Slice views against flat timing | every port group within 5 ps | 0 of 256 over, largest 2.7 ps | 0 of 256 over, largest 2.6 ps | same |
| DRC, LVS, router markers | none | 0, pass, 0 at both levels | 0, pass, 0 at both levels | sign-off |
| Clock-pin slew at TT | at most 60 ps | slice 33.5 ps, top 25.6 ps | slice 39.6 ps, top 25.6 ps | sign-off |
| Static IR drop | slice 0.5%, top 1.5%, 2% per rail | slice 0.444%, top 1.071%, sum 1.514% | slice 0.444%, top 1.089%, sum 1.533% | sign-off, `tests/check_ir_sum.py` |
| Output rate (`bench_crossing_cycles`) | at most 25 | 25.00 | 25.00 | `signoff` bench, both levels |
| Regions dropped in the workload | 0 | 0 | 0 | same |
| Region latency | at most 16 cycles | 10 | 11 | `tests/run_latency.sh` |
| Input latency | at most 4 cycles | 4 | 4 | same |
| Slice cells at synthesis | 54,000 (planned 27,000) | 24,381 (N = 8) | 27,809 | slice sign-off |
| Spine cells at synthesis | 26,000 (planned 13,000, now about 20,100) | 20,097 | same | top sign-off |
| SLVT share | at most 32% | slice 6.4%, spine 3.1%, chip 5.9% | slice 6.7%, spine 3.1%, chip 6.2% | `tests/check_vt.tcl` |
| Coverage | 90% lines and branches | slice 100/100, top 99.7/99.5 | slice 100/100, top 99.7/99.5 | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 29 and 20 | slice 30 and 20, top 30 and 20 | `signoff` mutants |
| Power at TT, workload | none | slice 28.3 mW, top 131.9 mW | slice 28.8 mW, top 133.8 mW | `signoff` power |
| Change on the frozen slice | no frozen cell moved | not applicable | 0 moved, 3,734 added, 359 removed, abstract unchanged | `signoff` frozen, `make eco-compare` |

Figures that pass through a bank rest on the kit's abstract SRAM model and are
estimates, and so is the power that the IR drop rests on (2.5 mW a bank).

## Known weaknesses

- Release 1.0's change does not lie beside the banks: 3 of its 3,734 cells are in the ECO area and the rest up to 54 um from it, beside select and the sorter, and every signal and clock wire of its slice is routed again (`runs/eco_layout.rst`). It stays open under `eco_location` in `signoff/pending` until release 1.1 lands.
- The detailed router stops on `u_select.sel_cand[205]/D` without an access point (DRT-1231) whenever it moves that frozen net, so the net is routed with the change (`ECO_ROUTE_FREED`); another such pin costs a route of about 35 minutes before the retry frees it.
- The routed clock nets lose the tree's non-default rule while the detailed router runs (their vias at the sinks' pins stand closer to the rails than the rule's spacing), and get it back after; a frozen clock net that the router moves is routed at the default spacing.
- In both runs of the change beside the banks 28 of the 344 new registers are clocked outside the packer's range at placement; once routed, 11 in the first attempt and 31 in the second (270 to 326 ps against the packer's 258 to 313 ps).
- The setup stage's threshold swaps act on frozen cells too (309 resized in the first attempt, 266 in the second run, each in its own footprint).
- `duplicates` finds code repeated by the change beside the banks: `tree_below` in `eco/eco_common.tcl` repeats the tree walk of `flow/fmt_slice/cts.tcl`, and `eco/eco_route.tcl` and `eco/eco_hold.tcl` repeat the marker count of `flow/common.tcl`. They stay because merging them edits scripts that the frozen slice's stages read, which would rebuild it; `split_cells` and `split_sinks` are now one procedure. The routed repair's second hold pass repeats the frozen-cell hold of `eco_hold_frozen` (`eco/eco_hold.tcl`, `eco/eco_common.tcl`); it stays, because merging them edits `eco/eco_common.tcl`, which every ECO stage reads, and would build the whole ECO slice again.
- A slice view holds one clock-to-output arc for the early and the late analysis, and the top's constraints derate it by 0.89 in the early analysis. In the release run the views agree with flat timing within 2.7 ps at every port group, but this rests on that fixed derate (`runs/fmt_slice_views.rst`).
- Flat timing is the only check that sees a slew or capacitance limit inside a slice driven from the top: each level's sign-off stops at the other's boundary. The slice views now carry each input's slew limit, and the top's flow repairs to it (`runs/fmt_slice_views.rst`).
- Release 1.0's final databases hold the tap and edge cells placed, not fixed; the finish stage now fixes them at both levels (at this commit's frozen build, sign-off passes with them fixed: `fmt_slice` 29 passed, `alstonite_fmt` 30).
- The setup stages of the slice and of the ECO slice (`flow/fmt_slice/route_setup.tcl`) run `flow/fmt_slice/extract.tcl` without counting it among their stamped inputs, so an edit to it alone does not rebuild them; the ECO's flavour stage counts it. Its last edit left the slice's extraction as it was (the routed stage is now a setting whose default is the slice's routing).
- The flow checks the shift set's endpoints once, at scan stitching, and the functional set at every stage that repairs; later stages add only buffers.
- The top's IR drop holds only for the bump pattern of `flow/alstonite_fmt/bumps.py`.
- A rebuild repeats the layout and timing exactly, but the slice's databases from global route on differ in bytes (pin-access numbering), and the SPEF and GDS carry timestamps (`runs/fmt_slice_repeatability.rst`).

## Using it

You need the tools installed on this machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make test` | the landing tests: model, vectors, bump points, the testbench with coverage and mutants at both levels, latency, four-state check, the slice through global placement with its floorplan and scan checks, and the early sign-off run of each level |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | the frozen levels and then the levels with the change, all four sign-off runs and the own checks of both, with a summary in `build/signoff/summary.txt` |
| `make` or `make handoff` | the design with the change and its views in `build/handoff`, labelled, with constraints by level, mode and corner checked against the flow's (release 1.0 at commit 0d09817; at this commit the release 1.1 candidate, labelled as not a release) |
| `make eco-src`, `make eco-equiv`, `make eco-views`, `make eco-top-final` | the change: patched sources, the netlist transplant onto the routed slice with its proof, the ECO slice to GDS and views, and the top with the ECO slice |
| `make eco-marked-picture`, `make eco-hold` | the ECO slice's picture with the change's cells marked; the routed repair stage of the ECO slice |

`build/` holds every result and is never committed. A stage reruns only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: formats, registers, rules, pipeline, floorplan, power grid and clocking
- `doc/interface.rst`: ports, protocols and the outcome of every conflict
- `doc/integration.rst`: hand-off views, budgets, supply and test
- `doc/verification.rst`: the testbench runs and the project's own tests
- `doc/signoff.rst`: how the design is signed off
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release_notes.rst`: what release 1.0 contains
- `eco/`: the change's patches and scripts
- `runs/`: the runs table and a record of each run that decided something
