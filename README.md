# Priego-SDE

Priego-SDE is the stereo corner-disparity engine of an ADAS front-camera SoC, implemented in IHP SG13G2 for a 120 MHz core clock. It keeps the last 16 rows of a rectified stereo pair in a band buffer of eight 512x64 SRAMs, hands each corner from the corner detector to one of four copies of the correlator partition `sde_correlator`, and returns for every corner a 64-bit result with the disparity to 1/16 pixel, a normalized correlation score and a uniqueness flag, a fixed number of cycles after the corner was taken. Thresholds and frame size sit behind AHB-Lite on the fabric clock.

![Routed top, run r12](runs/priego_sde_final_small.png)

The top after detailed routing and fill (run r12): the band buffer's eight banks in four facing pairs down the west edge with their capture flops and pair multiplexers in the channels between them, the top column east of them, and the four correlator partitions around the spine. The routed partition of run r16 is in `runs/sde_correlator_final.png`.

## Targets and results

Each row names the run and the commit its figure comes from. The RTL is frozen at be3b836; figures of the function are from that RTL.

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes per instance | 8 to 16 | 8 | bench `workload`, be3b836 |
| block cycles per corner x lanes | at most 1,200 | 132 x 8 = 1,056 | bench `workload`, be3b836 |
| latency less 4,160 / lanes | at most 380 | 852 - 520 = 332 | bench `workload`, be3b836 |
| latency, one value for every corner | fixed | 852 cycles | bench, every run, be3b836 |
| line and branch coverage | 90 % | partition 99.7 / 99.0 %, top 99.8 / 98.5 % | signoff coverage, r7 |
| partition sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks, on the revised port budgets with the antenna diodes under its pins (r15 without them, r7 before the revision) | signoff, r16, e994238 |
| partition setup, slow / hold, fast, at sign-off | at least 0 | +0.453 / +0.020 ns (r15: +0.559 / +0.027 ns; r7: +0.514 / +0.007 ns) | signoff, r16, e994238 |
| partition IR drop, power | 1.5 % | 0.17 %, 47.49 mW | signoff, r16, e994238 |
| partition starting utilization | 52 % | 53.3 % | r5, 651337d |
| top outline ratio | about 1.5 | 3,392.16 x 2,245.32 um (7,616,485 um2), 1.51 | check_floorplan, r7 |
| plain channel | at most 30 um | 29.76 um | check_floorplan, r7 |
| partition cells (planned 18,000) | 1.5 x 36,000 | 31,297 synthesized | signoff size, r7 |
| top cells (planned 13,000) | 1.5 x 26,000 | 10,190 synthesized | signoff size, r7 |
| top global route | no overflow | none | r7, r8, r12 and r14 |
| top detailed route | no violation | none, no antenna violation | r7, r8, r12 and r14 (before its ECO) |
| top setup, slow, at sign-off | at least 0 | r12: +0.326 ns; r13: -2.32 ns at 3 corner-data ports, from hold delay cells that the ECO set between ports and their buffers (r8: -0.234 ns) | signoff, r12 (276c218) and r13 (a2d7171) |
| top hold at sign-off | at least 0 | r12: -0.041 ns (fast), -0.019 ns (typ), 3 to 6 endpoints into load crossbar scan inputs; r13: -0.053 ns (fast), one endpoint | signoff, r12 (276c218) and r13 (a2d7171) |
| top electrical (slew, load, fanout) and clock slew | signoff | r12: all within their limits; r13: 4 pins over slew (worst 3.39 ns) and 3 over load (worst 519 fF) at the port delay cells, clock slew within (r8: 8 pins over slew, 2 clock buffers at fanout 16, one clock pin at 179 ps against 150) | signoff, r12 (276c218) and r13 (a2d7171) |
| top DRC and LVS | signoff | both pass (DRC 2,357 s, LVS 1,274 s; r8: both pass) | signoff, r12, 276c218 |
| top scan shift on the final netlist | every chain | 20 of 20 chains pass | `scripts/scan_shift.py`, r12 (and r7, r8) |
| bank clock no later than its capture registers | every bank | 8 of 8 lead by 0.82 to 0.85 ns at slow | `scripts/flat_timing.sh`, r12, 276c218 |
| partition ports against their budgets, flat timing (the earlier script, which judged outputs otherwise) | every bit | 7 bits below budget, worst -0.064 ns at u_corr3's `ld_rsp_valid` (fast); flat setup +0.358 ns at slow, hold -0.041 ns at fast (r8: 7 bits, worst -0.070 ns; setup -0.042 ns) | `scripts/flat_timing.sh`, r12, 276c218 |
| top IR drop, static | 1.5 % | estimate: VDD 0.17 % (2.1 mV) in r13, whose run stopped before VSS, after the via stacks added on bare rail crossings; r12: 1.56 % in the middle gap (r8: 0.68 %) | signoff, r13 (a2d7171), VDD only; r12, 276c218 |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL as run: 25 passed; failed: ir, slack, clocks, electrical; open: mutants. Clocks and electrical failed only on pending rows that no longer held (removed since); run again with `--only electrical,slack,clocks` against the present pending rows, electrical and clocks pass and slack stays open on hold | signoff, r12, 276c218 |
| partition port budgets against flat timing | every bit | budgets revised once from r14's extracted route (input hold -0.25 ns); the top has not been built on the revised partition, so the flat table against them is still to come (before the revision: 31 bit rows below budget on r14's route, worst -0.145 ns at u_corr3's `ld_rsp_valid`) | `scripts/flat_timing.sh`, r14 route, 1671bc5 |
| strict antenna deck of the kit notes (own check) | ratio at most 220 | partition GDS alone: no gate over 220. A top GDS streamed from r14's routed database (before its ECO) had 5 partition input gates over 220 (243 to 479), and none with the fixed partition's GDS swapped into all four instances; a top built on the fixed views has not run (r8's top GDS: 3 gates at 457, 362, 233) | `scripts/strict_antenna.sh`, r16 (e994238) and r14's route |
| top mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 16 of 20 (signoff 1.6d sets aside by its rule the peak search's corner-start mutant in u_corr3, one of the five survivors before, and draws another, which the bench catches); four survivors remain, each changing no port in any mode | signoff mutants, own run on fff7197 (bench at 9fd92e6) |
| `make signoff` from a clean checkout | both levels rebuilt and judged | partition SIGNOFF PASS and top SIGNOFF OPEN, reproducing r7 and r8 figure for figure; own checks pass; 11,054 s | release run, 6145aee |

## Closed and open

The design is not signed off: the partition is SIGNOFF PASS (run r16, e994238, on the revised port budgets), the top is not.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and its review (`doc/design_review.rst`, each finding with its test or run and last result), the reference model, the RTL at both levels (frozen at be3b836), the top-level testbench with coverage in CI, constraints for both modes at both levels, the four-state reset simulation and the scan shift simulation, and the partition from RTL to GDS with its views and a whole sign-off run that ends SIGNOFF PASS on its revised port budgets (r15, 90355aa, and again r16, e994238, with its antenna diodes under the pins; `runs/r14_top.rst`). The budgets were revised once from flat timing of the top's extracted route in all four contexts; the before and after tables are in `doc/plan.rst`. The top routes globally with no overflow and in detail with no violation, and in run r12 it met setup, slew, load, fanout and clock slew at sign-off, with DRC and LVS clean. `make signoff` and `make own-checks` now fail unless both levels end SIGNOFF PASS and every own script passes (`scripts/signoff_verdict.sh`), and `scripts/flat_timing.sh` fails on any port below budget or any negative slack. The integration note for chip integration is `doc/integration.rst`.

Open:

- The top is not signed off. Its best run is still r12 (276c218): hold misses at 3 to 6 endpoints into load crossbar scan inputs (-0.041 ns at fast), IR drop 1.56 % against 1.5 %. Run r13 broke setup at three corner-data ports with ECO delay cells set 800 um from their nets; the pin gap now keeps room for the port buffers and their repair (r14: the gap holds its 55 port buffers at their pins, the tree's setup -0.558 ns against r13's -0.984 ns), and port nets are left out of repair.
- The ECO's full reroute came from DRT-1010, which r14's diagnosis traced to extraction in the repairing session; extraction now runs in a session of its own and the ECO routes only the touched nets, up to 500 of them, then repairs hold again on the new routes with delay cells where repair leaves an endpoint. r14's first round touched 3,078 nets in the crowded corner of the column and spine, where the route stage had its last violations. Neither routing only those nets (6,460 violations after 70 minutes) nor routing every net (7,174 after about 115 minutes) converged, and both were stopped, so r14 has no final stage and no sign-off. The ECO's repair of slew and load on placement estimates put 428 buffers into that corner; it should repair only what the extraction finds, and the corner needs room at placement.
- The clock spread: u_corr1's registers run 0.61 ns ahead of the other instances at slow (r14's route). The top's tree now delays each partition's clock pin to the top registers' mean less the view's insertion delay; not yet run. The top has not yet been built on r16's views, so the flat table against the revised budgets is still to come.
- IR drop at the top: the added rail via stacks gave VDD 0.17 % in r13 (an estimate, VSS not solved); no whole sign-off run, and no DRC, has yet run on a database that has them.
- The kit notes' stricter antenna deck found three partition input gates above a ratio of 220 on r8's top GDS. The cause was the partition's input diodes, legalized where only a higher metal joined them to their gates; from e994238 they stand under their pins, and `scripts/strict_antenna.sh` passes on r16's partition GDS (no gate over 220), but it has not run on a top GDS built on those views.
- The hand-off (`make handoff RUN=...`), the top's own views (`make top-views`) and the check of the timing model against flat timing (`scripts/model_timing.py`) have run only on r14's routed database before its ECO, not on a final top. On that database the model was optimistic by up to 0.536 ns at u_corr2's `job_data[26]` (setup, slow), where the top's net has a 1.47 ns slew that the model's single-valued constraints do not see.
- `signoff/pending` lists every sign-off item that fails, with its figure and cause.

## Use

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`; `.ci/run` installs the Debian packages the flow calls (jq, xvfb).

- `make ci` is the test command: the model check, the four-state reset simulation (`scripts/xcheck.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with `scripts/check_flow.tcl` and `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and the synthesized top.
- `make synth|floorplan|pdn|place|cts|grt|route|eco|final LEVEL=sde_correlator` (or `LEVEL=priego_sde`) runs the flow stage by stage into `build/LEVEL`; a stage reruns when the content of its inputs changes. `make abstract LEVEL=sde_correlator` writes the partition's views into `build/sde_correlator/views`, each corner's Liberty in a session of its own.
- `make signoff` builds both levels to GDS, runs `signoff` at both and then `make own-checks`: `check_flow.tcl` and `check_floorplan.tcl` on the final databases, the kit notes' stricter antenna deck on both final GDS (`scripts/strict_antenna.sh`), the reset simulation, the scan shift simulation of both levels (`scripts/scan_shift.py`) and flat timing across both levels (`scripts/flat_timing.sh`).
- `make flat-timing RUN=NAME` times both levels flat into `build/flat` (`ports.csv` and `ports.rst` hold every partition port in all four contexts). `make handoff RUN=NAME` copies the views, SPEF, SDC, budget tables and flat timing reports of both levels into `build/handoff` with a manifest of checksums. `$PYTHON_EXE scripts/check_abstract.py` checks the partition's LEF abstract against its GDS.
- `scripts/path_excerpt.py FOLDER` writes the worst setup and hold paths per mode and corner of a sign-off run's folder (as in `runs/sde_correlator_signoff_paths.txt`). `make tcl LEVEL=... TCL=script.tcl` runs a script of one's own in the flow's environment, for diagnosis; it stamps nothing.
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
