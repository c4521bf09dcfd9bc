# Priego-SDE

Priego-SDE is the stereo corner-disparity engine of an ADAS front-camera SoC, implemented in IHP SG13G2 for a 120 MHz core clock. It keeps the last 16 rows of a rectified stereo pair in a band buffer of eight 512x64 SRAMs, hands each corner from the corner detector to one of four copies of the correlator partition `sde_correlator`, and returns for every corner a 64-bit result with the disparity to 1/16 pixel, a normalized correlation score and a uniqueness flag, a fixed number of cycles after the corner was taken. Thresholds and frame size sit behind AHB-Lite on the fabric clock.

![Routed partition, run r6](runs/sde_correlator_final_small.png)

The correlator partition after detailed routing (run r6): store A along the outer edge, store B along the spine edge with the pin gaps at both ends, and the lanes, sums, normalizer, peak and refinement logic between them.

## Targets and results

Each row names the run and the commit its figure comes from. The RTL is frozen at be3b836; figures of the function are from that RTL.

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes per instance | 8 to 16 | 8 | bench `workload`, be3b836 |
| block cycles per corner x lanes | at most 1,200 | 132 x 8 = 1,056 | bench `workload`, be3b836 |
| latency less 4,160 / lanes | at most 380 | 852 - 520 = 332 | bench `workload`, be3b836 |
| latency, one value for every corner | fixed | 852 cycles | bench, every run, be3b836 |
| line and branch coverage | 90 % | partition 99.7 / 99.0 %, top 99.8 / 98.5 % | signoff coverage, r6 |
| partition setup, slow, at sign-off | at least 0 | +0.550 ns | signoff, r6, bb089e9 |
| partition hold, fast, at sign-off | at least 0 | +0.011 ns | signoff, r6, bb089e9 |
| partition DRC, LVS, antenna, routing, IR drop | signoff | pass (IR drop 0.17 % against 1.5 %) | signoff, r6, bb089e9 |
| partition electrical (slew, load, fanout) | signoff | one SRAM output 70.63 fF against 64 fF | signoff, r6, bb089e9 |
| partition sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, electrical open | signoff, r6, bb089e9 |
| partition starting utilization | 52 % | 53.3 % | r5, 651337d |
| top outline ratio | about 1.5 | 3,392.16 x 2,245.32 um (7,616,485 um2), 1.51 | check_floorplan, r6 |
| plain channel | at most 30 um | 29.76 um | check_floorplan, r6 |
| partition cells (planned 18,000) | 1.5 x 36,000 | 31,297 synthesized | signoff size, r6 |
| top cells (planned 13,000) | 1.5 x 26,000 | 10,202 synthesized | r6 |
| top global route | no overflow | 198 edges over (best of eight attempts) | r6 |
| top detailed route, GDS and sign-off | signoff | not reached | |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and its review (`doc/design_review.rst`), the reference model, the RTL at both levels (frozen at be3b836), the top-level testbench with coverage in CI, constraints for both modes at both levels, the four-state reset simulation and the scan shift simulation, and the partition from RTL to GDS with its views (LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC) and a whole sign-off run that ends OPEN: every check passes but electrical, where store A's `A_DOUT[6]` drives 70.63 fF against the SRAM's 64 fF limit.

Open:

- The top is not routed. Its global route still overflows over the band buffer, where no vertical layer crosses a bank (R10, `runs/r6_routing.rst`); the best of eight attempts leaves 198 overflowing edges, mostly on the clock tree's branches to the bank clocks. Detailed route, GDS, flat timing on extracted parasitics, scan shift on the final top netlist and the top's sign-off wait on it.
- The partition is not signed off: one SRAM output is over its load limit, since the repair on global routes leaves nets driven by an SRAM alone.
- `make signoff` ran once and stopped at the top's global route.
- Mutants at the top: 24 of 30 against a bar of 26.
- `signoff/pending` lists every sign-off item that fails, with its figure and cause.

## Use

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`; `.ci/run` installs the Debian packages the flow calls (jq, xvfb).

- `make ci` is the test command: the model check, the four-state reset simulation (`scripts/xcheck.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with `scripts/check_flow.tcl` and `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and the synthesized top.
- `make synth|floorplan|pdn|place|cts|grt|route|eco|final LEVEL=sde_correlator` (or `LEVEL=priego_sde`) runs the flow stage by stage into `build/LEVEL`; a stage reruns when the content of its inputs changes. `make abstract LEVEL=sde_correlator` writes the partition's views into `build/sde_correlator/views`, each corner's Liberty in a session of its own.
- `make signoff` builds both levels to GDS, runs `signoff` at both and then `make own-checks`: `check_flow.tcl` and `check_floorplan.tcl` on the final databases, the reset simulation, the scan shift simulation of both levels (`scripts/scan_shift.py`) and flat timing across both levels (`scripts/flat_timing.sh`).
- `scripts/test_checks.sh LEVEL FOLDER` plants the damage in `tests/cases/` into copies of a placed database and expects each check to fail. It takes about 35 minutes at the partition and is run outside CI. `scripts/xcheck.sh --selftest` and `scripts/scan_shift.py --selftest` do the same for the two simulations.

## Layout of the repository

- `rtl/common`, `rtl/corr`, `rtl/top`: the package, wrappers, partition and top level
- `model`: the reference model and the test scene
- `tb`: the top-level testbench, the reset bench and the scan shift bench
- `constraints`: SDC per level and mode
- `flow`, `Makefile`: the flow
- `scripts`, `tests/cases`: our own checks and their bad inputs
- `signoff`: sign-off configurations, the locked limits and the pending list
- `doc`: plan, interface and design review
- `runs`: the run table, run records, layout pictures, congestion maps and worst-path excerpts
