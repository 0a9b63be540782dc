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

RTL freeze is declared (see the specification), and the slice's outline is
fixed at 103.68 x 125.28 um. Both levels were rebuilt from a clean clone by
`make signoff` and judged in full (`runs/make_signoff.rst`). The slice ends in
SIGNOFF PASS, flat timing of the whole chip passes, and every own check
passes. The top's run was open only on its missing record row, which a second
run of the same layout wrote; judged again, the top ends in SIGNOFF PASS and
the summary in `overall PASS`. The planned change (the late ECO) has not been
built, so the design is not yet handed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps | slack at least 0 | slice +17.1 ps, top +72.5 ps | `make signoff`, second clean run |
| Hold at SS and FF, 8 ps | slack at least 0 | slice +5.6 ps, top +1.3 ps (FF) | same |
| Setup and hold, both levels flat | slack at least 0 | setup +11.1 ps (func, SS), hold +3.6 ps (FF) | `tests/run_flat_timing.sh`, same run |
| DRC, LVS, router markers | none | 0, pass, 0 at both levels | same |
| Clock-pin slew at TT | at most 60 ps | slice 33.8 ps, top 25.7 ps | same |
| Static IR drop | slice 0.5%, top 1.5%, 2% per rail | slice 0.444%, top 1.069% (VDD), sum 1.513% | same, and `tests/check_ir_sum.py` |
| Output rate (`bench_crossing_cycles`) | at most 25 | 25.00 in the staggered, in-phase and gapped workloads | `signoff` bench, both levels |
| Regions dropped in the workload | 0 | 0 | same |
| Region latency | at most 16 cycles | 10 | `tests/run_latency.sh` |
| Input latency | at most 4 cycles | 4 | same |
| Slice cells | 54,000 (planned 27,000) | 24,381 at synthesis (N = 8) | slice sign-off |
| Spine cells | 26,000 (planned 13,000) | 20,097 at synthesis | top sign-off |
| Slice utilization | 48% | 46.5% of the free area, placed | `make check-floorplan` |
| Top channels | at most 10 um | 3.456 to 4.992 um | `make check-top-floorplan` |
| SLVT share | at most 32% | slice 6.6%, spine 3.1%, chip 6.0% (final) | `tests/check_vt.tcl` |
| Coverage | 90% lines and branches | slice 100% and 100%, top 99.7% and 99.5% | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 control | slice 30 and 20, top 29 and 20 | `signoff` mutants |
| Power at TT, workload | none | slice 28.3 mW, top 131.6 mW | `signoff` power |

Figures that pass through a bank rest on the kit's abstract SRAM model and are
estimates, and so is the power that the IR drop rests on (2.5 mW a bank).

## Known weaknesses

- Hold is thin: the slice keeps 5.6 ps at FF, the top 1.3 ps (an input port to its south register), and flat timing of the chip 3.6 ps.
- One mutant survives in the packer's non-prefix compaction, which only the planned change reaches (`doc/verification.rst`).
- The constraints set port budgets with `at_mean_arrival` from the sign-off command's `/opt/signoff/sdc.tcl`, so the hand-off constraints need that file or a replacement (`doc/integration.rst`).
- The IR drop at the top holds only for the bump pattern of `flow/alstonite_fmt/bumps.py`.
- The planned change (per-type minimum pT) is specified but not built.

## Using it

You need the tools installed on this machine: OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make test` | the landing tests: model, vectors, bump points, the testbench with coverage and mutants at both levels, latency, four-state check, the slice through global placement with its floorplan and scan checks, and the early sign-off run of each level |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make signoff` | every level to GDS, both sign-off runs and the project's own checks, with a summary in `build/signoff/summary.txt` |
| `make` or `make handoff` | every level to GDS and the hand-off views in `build/handoff` |

`build/` holds every result and is never committed. A stage reruns only when
the content of its inputs changes.

## Documents

- `doc/specification.rst`: formats, registers, rules, pipeline, floorplan, power grid and clocking
- `doc/interface.rst`: ports, protocols and the outcome of every conflict
- `doc/integration.rst`: hand-off views, budgets, supply and test
- `doc/verification.rst`: the testbench runs and the project's own tests
- `doc/signoff.rst`: how the design is signed off
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the runs table and a record of each run that decided something
