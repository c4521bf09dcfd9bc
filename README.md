# Priego-SDE

Priego-SDE is the stereo corner-disparity engine of an ADAS front-camera SoC, implemented in IHP SG13G2 for a 120 MHz core clock. It keeps the last 16 rows of a rectified stereo pair in a band buffer of eight 512x64 SRAMs, hands each corner from the corner detector to one of four copies of the correlator partition `sde_correlator`, and returns for every corner a 64-bit result with the disparity to 1/16 pixel, a normalized correlation score and a uniqueness flag, a fixed number of cycles after the corner was taken. Thresholds and frame size sit behind AHB-Lite on the fabric clock.

![Routed top, run r26](runs/priego_sde_final_r26.png)

The top after detailed routing, ECO and fill (run r26, written by the flow's final stage). The band buffer's eight banks stand in four facing pairs down the west edge, with their capture flops and pair multiplexers in the channels between them. The top column is east of them, and the four correlator partitions stand around the spine. The routed partition of run r16 is in `runs/sde_correlator_final.png`.

## Targets and results

Each row names the run and the commit its figure comes from. Main's top is run r26: the top RTL that answers STALE where a new row can reach a band during its copy (e986f56), laid out on the flow of 3234566 (`runs/r22_top.rst`). Its sign-off is one `signoff run -j 8 --record` of the top on 3234566, its own checks one `make own-checks RUN=r26` on the same build. The partition is run r16's, rebuilt byte for byte; its sign-off is the one in `make signoff` on c0c3f4d, since no input of the partition changed after it. Release 1.0.1 (df239cf, frozen RTL, top run r17) is the last release; its rows are at the end.

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes per instance | 8 to 16 | 8 | bench `workload`, r26 sign-off |
| block cycles per corner x lanes | at most 1,200 | 132 x 8 = 1,056 | bench `workload`, r26 sign-off |
| latency less 4,160 / lanes | at most 380 | 852 - 520 = 332 | bench `workload`, r26 sign-off |
| latency, one value for every corner | fixed | 852 cycles, in every bench run, `row_overwrite` among them | bench, r26 sign-off |
| line and branch coverage | 90 % | top 99.8 / 98.6 %, partition 99.7 / 99.0 % | signoff coverage, r26 sign-off; c0c3f4d |
| partition sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, lock among them (record written, not compared) | `make signoff SIGNOFF_ARGS=--record`, c0c3f4d (r16's databases) |
| partition setup, slow / hold, fast, at sign-off | at least 0 | +0.453 / +0.020 ns | the same run |
| partition IR drop, power | 1.5 % | 0.17 %, 47.49 mW | the same run |
| partition starting utilization | 52 % | 53.3 % | r5, 651337d |
| partition cells (planned 18,000) | 1.5 x 36,000 | 31,297 synthesized | signoff size, c0c3f4d |
| top outline ratio | about 1.5 | 3,392.16 x 2,245.32 um (7,616,485 um2), 1.51 | check_floorplan, r26 |
| plain channel | at most 30 um | 29.76 um | check_floorplan, r26 |
| top cells (planned 13,000) | 1.5 x 26,000 | 10,497 synthesized | signoff size, r26 sign-off |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, DRC, LVS, routing, slack, electrical, IR drop, power and lock among them; mutants open under the `tool:` row (below); record written, not compared | r26 sign-off, 3234566 |
| top setup, slow / hold, fast, at sign-off | at least 0 | +0.361 / +0.003 ns (function and shift modes alike; worst paths in `runs/priego_sde_signoff_paths_r26.txt`) | r26 sign-off |
| top electrical (slew, load, fanout) and clock slew | signoff | all within their limits; clock pin slew 44.4 ps | r26 sign-off |
| top IR drop, static, VDD and VSS | 1.5 % | 0.155 % (1.86 mV) | r26 sign-off |
| top DRC and LVS | signoff | both pass | r26 sign-off |
| top power | | 242.13 mW, each partition at its own 47.49 mW | r26 sign-off |
| top global and detailed route | no overflow, no violation | no overflow; 0 violations after 12 iterations, two antenna repair rounds, 0 antenna violations | r26 (flow) |
| top mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30 and 17 of 20: the proof that sets aside one mutant ran out at sign-off's 38 s CPU cap (`tool:` row); 26 of 30 where it ends | r26 sign-off |
| top scan shift on the final netlist | every chain | 20 of 20 chains at the top and 4 of 4 in the partition | `scripts/scan_shift.py`, r26 own checks |
| partition ports against their revised budgets, flat timing | every bit, setup at slow and hold at fast | every bit in all four contexts within budget at both corners and in both modes; least margins +0.096 ns hold (u_corr3 `ld_rsp_valid`, slow) and +0.373 ns setup (u_corr2 `job_data[24]`); flat setup +0.361 ns at slow, hold +0.003 ns at fast; table `runs/r26_ports.rst` | `scripts/flat_timing.sh`, r26 own checks |
| bank clock no later than its capture registers | every bank | 8 of 8, both corners and modes | `scripts/flat_timing.sh`, r26 own checks |
| partition input pin slew against its limit (0.070 ns slow, 0.040 typical, 0.025 fast) | every input pin of every instance | none over: worst 0.053 ns at slow, 0.023 ns at fast | `scripts/flat_timing.sh`, r26 own checks |
| strict antenna deck of the kit notes (own check) | ratio at most 220 | no gate shape at the kit's ratio of 200 or above in either final GDS | `scripts/strict_antenna.sh`, r26 own checks |
| partition timing model against flat timing | no port bit optimistic by more than 0.02 ns (setup at slow, hold at fast) | nowhere: largest optimism +0.013 ns (u_corr1 `scan_out[0]`, setup, slow) over 1,672 pin figures; largest pessimism 3.298 ns (u_corr1 `rst_n`, test bypass) | `scripts/model_timing.py`, r26 own checks |
| `make own-checks` | every own check passing | `own-checks: PASS`, 1,659 s | r26: the build of 3234566, checked from e50245b with uncommitted run records and README |
| LEF abstract against GDS | pins, layers, obstructions | every check passes, at the block's origin and at its four placed instances in the top | `scripts/check_abstract.py`, r17 (the partition's GDS and abstract are unchanged since) |
| top timing model against the top's own timing | no port bit optimistic by more than 0.02 ns | r17: at most +0.0003 ns; not run on r26 | `scripts/top_model_check.py`, r17's database (`runs/top_model_r17.rst`) |
| release run: `make signoff` on the release commit | both levels SIGNOFF PASS, every own check passing | `make signoff: PASS`, 2,902 s: partition SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks, lock and record among them), own checks pass | release 1.0.1, df239cf (`v1.0.1`), frozen RTL, top r17 |
| `signoff run --release` at each level | SIGNOFF PASS, nothing open | top SIGNOFF PASS, 31 checks, 645 s; partition SIGNOFF PASS, 30 checks, 540 s | release 1.0.1, df239cf (`v1.0.1`) |

## Closed and open

Release 1.0.1 (commit df239cf, tag `v1.0.1`, `runs/release_1.0.1.rst`) is signed off at both levels with every own check passing; its hand-off (`make handoff RUN=r17`, 43 files) and the integration note (`doc/integration.rst`) describe it. Main differs from it in the top's RTL: a corner whose band a new row can reach during its copy is answered STALE (9318a4d, e986f56; the rule is under "Corner port" in `doc/interface.rst`). Main's top, run r26, passes every sign-off check but mutants, which stays open under the `tool:` row, so main's top is SIGNOFF OPEN, not signed off.

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`) and its review (`doc/design_review.rst`, each finding with its test or run and its result in the closing run of release 1.0.1's design);
- the reference model, and the partition's RTL (frozen at be3b836);
- the top-level testbench with coverage in CI, with the run `row_overwrite`: it fails on the frozen top RTL (9 wrong results, the case of rows that end early first) and passes on main;
- constraints for both modes at both levels;
- the four-state reset simulation and the scan shift simulation;
- the partition from RTL to GDS with its views, on port budgets revised once from flat timing (before and after tables in `doc/plan.rst`), signed off;
- main's top from RTL to GDS on those views (run r26): pin repeaters fixed in front of the partition pins, room for the clock tree stage where the column meets the spine, partition clocks balanced to the top's registers, and an ECO on extracted values; every sign-off check passes but mutants (`runs/r22_top.rst`);
- the partition's views against flat timing of r26: no port bit optimistic by more than 0.02 ns (r21 had left u_corr3 up to 0.024 ns optimistic);
- release 1.0.1 with its hand-off views and the integration note for chip integration.

No script or patch of an earlier ECO or metal change is left outside the flow: the ECO is the flow's `eco` stage, which r26 ran.

`make signoff` and `make own-checks` fail unless both levels end SIGNOFF PASS and every own script passes (`scripts/signoff_verdict.sh`). `scripts/flat_timing.sh` fails on any port below budget, any negative slack or any partition input pin over its slew limit; the top's floorplan stops (FLW-0075) if a row runs across a macro.

Open:

- The top's mutants, a `tool:` row in `signoff/pending`. The sign-off rule that sets aside the peak search's corner-start mutant caps its proof at 38 s of CPU. The proof ended in some earlier runs (28 to 31 s) and ran out in others; in r26's sign-off, with nothing else running, it ran out, so the count is 25 of 30 (at least 85 %, 26) with 17 of 20 in control logic. The mutant changes no port in any cycle, and the draw's other survivors change no port either (`runs/mutants_top_1.1.rst`), so no bench case can stand in for the set-aside. Until the row closes, `make signoff` ends FAIL on the top's verdict.
- Hold at fast is +0.003 ns at sign-off and in flat timing, on paths inside the dispatcher (`job_word[14]` to the entries' corner registers). An ECO round repairs only where some path misses, so nothing added margin there.
- Release 1.1 is not made, and the hand-off and the integration note still describe release 1.0.1 (r17): `make handoff RUN=r26`, the top's model check on r26 and the integration note's figures for r26 are not done.
- The result merge's flag ring keeps one flag for each job in flight on an instance and assumes one result for every job. A job that an instance dropped with `job_error` would shift the later flags on that instance until the core reset. The dispatcher's spacing of jobs prevents that case, and no bench run covers it.
- In r21 the `crn_valid` input path and its 18 `rebuffer` cells were read, not mended (`runs/r19_top.rst`); r26's were not read.

The layouts after release 1.0.1 and what each changed are in the run records (`runs/r19_top.rst`, `runs/r22_top.rst`) and the run table (`runs/runs.rst`).

## Use

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`; `.ci/run` installs the Debian packages the flow calls (jq, xvfb).

- `make ci` is the test command: the model check, the four-state reset simulation (`scripts/xcheck.sh`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through placement with `scripts/check_flow.tcl` and `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and the synthesized top.
- `make synth|floorplan|pdn|place|cts|grt|route|eco|final LEVEL=sde_correlator` (or `LEVEL=priego_sde`) runs the flow stage by stage into `build/LEVEL`; a stage reruns when the content of its inputs changes. `make abstract LEVEL=sde_correlator` writes the partition's views into `build/sde_correlator/views`, each corner's Liberty in a session of its own.
- `make signoff` builds both levels to GDS, runs `signoff` at both (the top on `TOP_SIGNOFF_CORES`, 8 by default, for the reason in `signoff/pending`) and then `make own-checks`: `check_flow.tcl` and `check_floorplan.tcl` on the final databases, the kit notes' stricter antenna deck on both final GDS (`scripts/strict_antenna.sh`), the reset simulation, the scan shift simulation of both levels (`scripts/scan_shift.py`) flat timing across both levels (`scripts/flat_timing.sh`, which also holds every partition input pin to the slew limit of the partition's views) and the partition's model against flat timing (`scripts/model_timing.py`, 0.02 ns).
- `make flat-timing RUN=NAME` times both levels flat into `build/flat` (`ports.csv` and `ports.rst` hold every partition port in all four contexts). `make handoff RUN=NAME` copies the views, SPEF, SDC, budget tables and flat timing reports of both levels into `build/handoff` with a manifest of checksums, after `scripts/top_model_check.py` has held the top's own views against the top's timing. `$PYTHON_EXE scripts/check_abstract.py` checks the partition's LEF abstract against its GDS.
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
