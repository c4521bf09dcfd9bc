# Priego-SDE

Priego-SDE is the stereo corner-disparity engine of an ADAS front-camera SoC, implemented in IHP SG13G2 for a 120 MHz core clock. It keeps the last 16 rows of a rectified stereo pair in a band buffer of eight 512x64 SRAMs, hands each corner from the corner detector to one of four copies of the correlator partition `sde_correlator`, and returns for every corner a 64-bit result with the disparity to 1/16 pixel, a normalized correlation score and a uniqueness flag, a fixed number of cycles after the corner was taken. Thresholds and frame size sit behind AHB-Lite on the fabric clock.

![Routed top, run r17](runs/priego_sde_final_small.png)

The top after detailed routing, ECO and fill (run r17). The band buffer's eight banks stand in four facing pairs down the west edge, with their capture flops and pair multiplexers in the channels between them. The top column is east of them, and the four correlator partitions stand around the spine. The routed partition of run r16 is in `runs/sde_correlator_final.png`.

## Targets and results

Each row names the run and the commit its figure comes from. The RTL was frozen at be3b836, and the signed-off figures are from that RTL. The top's RTL has changed since (9318a4d and e986f56, below under Open), and the function rows that name e986f56 come from sign-off's function checks on it. The closing run is one `make signoff SIGNOFF_ARGS=--record` from a clean clone of fc6e6f5, with an empty home folder; its build folder held run r17's databases, and every stage reported its inputs unchanged (partition: r16's databases, rebuilt byte for byte; top: r17). It ended `make signoff: PASS` (runs/r17_top.rst, `runs/make_signoff_fc6e6f5.txt`).

| target | limit | measured | run, commit |
|---|---|---|---|
| lanes per instance | 8 to 16 | 8 | bench `workload`, be3b836 |
| block cycles per corner x lanes | at most 1,200 | 132 x 8 = 1,056 | bench `workload`, closing run; the same on e986f56 |
| latency less 4,160 / lanes | at most 380 | 852 - 520 = 332 | bench `workload`, closing run; the same on e986f56 |
| latency, one value for every corner | fixed | 852 cycles | bench, every run, closing run; the same on e986f56, `row_overwrite` among the runs |
| line and branch coverage | 90 % | partition 99.7 / 99.0 %, top 99.8 / 98.5 % (e986f56: top 99.8 / 98.6 %) | signoff coverage, closing run; e986f56 |
| partition sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks (lock not applicable in the clone, which has no lock beside it; `signoff lock` passes in the project); 30 checks with lock and record beside the lock, and `--release` PASS | closing run, fc6e6f5 (r16's databases); release 1.0.1, df239cf |
| partition setup, slow / hold, fast, at sign-off | at least 0 | +0.453 / +0.020 ns | closing run, fc6e6f5 |
| partition IR drop, power | 1.5 % | 0.17 %, 47.49 mW | closing run, fc6e6f5 |
| partition starting utilization | 52 % | 53.3 % | r5, 651337d |
| top outline ratio | about 1.5 | 3,392.16 x 2,245.32 um (7,616,485 um2), 1.51 | check_floorplan, closing run |
| plain channel | at most 30 um | 29.76 um | check_floorplan, closing run |
| partition cells (planned 18,000) | 1.5 x 36,000 | 31,297 synthesized | signoff size, closing run |
| top cells (planned 13,000) | 1.5 x 26,000 | 10,190 synthesized; e986f56: 10,423 without mapping's buffers (flow report, sign-off's size check not run) | signoff size, closing run; `build/priego_sde/reports/synth_units.txt`, e986f56 |
| top sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks (lock not applicable in the clone, as above); 31 checks with lock and record beside the lock, and `--release` PASS | closing run, fc6e6f5 (r17's databases); release 1.0.1, df239cf |
| top setup, slow / hold, fast, at sign-off | at least 0 | +0.194 / +0.100 ns (r12: +0.326 / -0.041 ns) | closing run, fc6e6f5 |
| top electrical (slew, load, fanout) and clock slew | signoff | all within their limits; clock pin slew 48.5 ps | closing run, fc6e6f5 |
| top IR drop, static, VDD and VSS | 1.5 % | 0.18 % (2.13 mV), both nets solved, with the rail via stacks (r12: 1.56 %) | closing run, fc6e6f5 |
| top DRC and LVS | signoff | both pass, on the database with the rail via stacks | closing run, fc6e6f5 |
| top power | | 239.58 mW, each partition at its own 47.49 mW | closing run, fc6e6f5 |
| top global and detailed route | no overflow, no violation | none; 0 violations, no antenna violation | r17 (flow 0f3d90d) |
| top mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 16 of 20 (signoff 1.6d sets aside the peak search's corner-start mutant by its rule, once its proof finishes, and draws another). The proof is capped at 38 s of CPU. On all 15 cores the prover reported 34.6 s in the closing run and ran out at release 1.0 (25 of 30); `make signoff` now gives the top 8 cores, where it reported 29.0 s and, at `--release`, 28.3 s. `signoff/pending` keeps a `tool:` row for it | closing run, fc6e6f5; release 1.0, 4e5b185; release 1.0.1, df239cf |
| top scan shift on the final netlist | every chain | 20 of 20 chains at the top and 4 of 4 in the partition | `scripts/scan_shift.py`, closing run |
| partition ports against their revised budgets, flat timing | every bit, setup at slow and hold at fast | every bit in all four contexts within budget at both corners and in both modes; least margins +0.072 ns hold (u_corr3 `ld_bank[0]`, slow) and +0.646 ns setup; flat setup +0.088 ns at slow, hold +0.020 ns at fast; table `runs/r17_ports.rst` | `scripts/flat_timing.sh`, r17, fc6e6f5 (and again in the closing run) |
| bank clock no later than its capture registers | every bank | 8 of 8, both corners and modes | `scripts/flat_timing.sh`, r17 |
| strict antenna deck of the kit notes (own check) | ratio at most 220 | no gate over 220 in either final GDS; at the top 4 gate shapes between the kit's 200 and 220, none in the partition | `scripts/strict_antenna.sh`, closing run |
| partition input pin slew against its limit (0.070 ns slow, 0.040 typical, 0.025 fast) | every input pin of every instance | r21: 4 pins over the slow limit (worst u_corr2 `ld_rsp_data[21]`, 0.083 ns) and 11 over the fast limit (0.046 ns), all u_corr2 `ld_rsp_data`; median 0.032 ns at slow, 0.014 ns at fast. r17: up to 1.549 ns at slow, 540 of 544 pins over 0.10 ns (`runs/pin_slew_r17.rst`) | `scripts/flat_timing.sh`, r21 (3d87fb3, `runs/r19_top.rst`); r17 |
| partition timing model against flat timing | no port bit optimistic by more than 0.02 ns (setup at slow, hold at fast) | r21 with the views of a7dee85: u_corr0 to u_corr2 within 0.012 ns; u_corr3 optimistic at 145 figures, at most +0.024 ns (`job_data[46]`, hold, fast), a listed miss; largest pessimism 3.306 ns (u_corr3 `rst_n`, test bypass). r17 with the views of 97e1895: at most +0.042 ns; r17's handed-off views: up to 0.596 ns | `scripts/model_timing.py`, r21 (`runs/r19_top.rst`); r17 (`runs/slew_limit_models.rst`) |
| top timing model against the top's own timing | no port bit optimistic by more than 0.02 ns | at most +0.0003 ns at the driver's slew, 0.3 and 0.8 ns; `rst_n` 6.14 ns pessimistic | `scripts/top_model_check.py`, r17's database (`runs/top_model_r17.rst`) |
| LEF abstract against GDS | pins, layers, obstructions | every check passes, at the block's origin and at its four placed instances in the top | `scripts/check_abstract.py`, r17 |
| `make signoff` from a clean checkout | both levels SIGNOFF PASS, every own check passing | `make signoff: PASS`, 3,397 s | closing run, fc6e6f5 |
| release run: `make signoff` on the release commit | both levels SIGNOFF PASS, every own check passing | `make signoff: PASS`, 2,902 s: partition SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks, lock and record among them), own checks pass | release 1.0.1, df239cf (`v1.0.1`) |
| `signoff run --release` at each level | SIGNOFF PASS, nothing open | top SIGNOFF PASS, 31 checks, 645 s; partition SIGNOFF PASS, 30 checks, 540 s | release 1.0.1, df239cf (`v1.0.1`) |
| release 1.0, the first release run | as above | partition SIGNOFF PASS (and `--release` PASS), top SIGNOFF OPEN on mutants (tool row), own checks pass; `make signoff: FAIL`, 3,631 s | release 1.0, 4e5b185 (`v1.0`) |

## Closed and open

The design is signed off at release 1.0.1, and the work after it (below, under Open) is not yet rebuilt into a release. Since e986f56 the top's RTL on main differs from the signed-off one: a corner whose band a new row can reach during its copy is answered STALE. No top with that RTL has been routed yet, so main's top is not signed off. Release 1.0.1 is commit df239cf, tagged `v1.0.1` (`runs/release_1.0.1.rst`). From a clean checkout beside the lock, `make signoff` ended `make signoff: PASS` in 2,902 s: both levels SIGNOFF PASS and every own check passing. `signoff run --release` then passed at both levels: the top with 31 checks, the partition with 30. The hand-off, `make handoff RUN=r17` on the same checkout, holds 43 files and comes from run r17.

Release 1.0.1 carries release 1.0's design and figures unchanged. Release 1.0 is commit 4e5b185, tagged `v1.0` (`runs/release_1.0.rst`). Its top ended SIGNOFF OPEN on its mutants (25 of 30), because sign-off's proof that sets aside one mutant ran out at its fixed 38 s CPU limit while all 15 cores were busy. Release 1.0.1 changes only two things: the top's sign-off in `make signoff` runs on 8 cores, and the pending row says why.

The commits after the release (a80ebc4, b545636, a528119, e9a29a8, and 63fdf3c after the run on 457f497 below) only rearrange code in the flow and in the own checks. Each was rebuilt on r17's databases:

- every stage that reran gave the same database or view, byte for byte;
- the later stages reported their inputs unchanged;
- the own checks printed the same lines.

So the release's figures also stood for main up to 64821d8. The commits after that change the views and the top's flow (Open). Each commit message says what was rerun. `make signoff` from a clean checkout of 457f497 beside the lock then ended `make signoff: PASS` in 3,287 s, with no stage rerun, both levels SIGNOFF PASS on the same figures and every own check passing (`runs/make_signoff_457f497.txt`).

Closed:

- the specification (`doc/plan.rst`, `doc/interface.rst`) and its review (`doc/design_review.rst`, each finding with its test or run and its result in the closing run, which the release run on df239cf passed again);
- the reference model, and the partition's RTL (frozen at be3b836);
- the top-level testbench with coverage in CI;
- constraints for both modes at both levels;
- the four-state reset simulation and the scan shift simulation;
- the partition from RTL to GDS with its views, on port budgets revised once from flat timing (before and after tables in `doc/plan.rst`);
- the top from RTL to GDS on those views, with partition clocks balanced to the top's registers and an ECO on extracted values that holds each partition input to its budget (run r17, `runs/r17_top.rst`);
- the hand-off views (`make handoff RUN=r17`, 43 files with a manifest, release commit df239cf);
- the integration note for chip integration (`doc/integration.rst`).

`make signoff` and `make own-checks` fail unless both levels end SIGNOFF PASS and every own script passes (`scripts/signoff_verdict.sh`). `scripts/flat_timing.sh` fails on any port below budget or any negative slack; it did so on r17's database before the ECO's budget step (4 bit rows of `ld_rsp_valid`, hold at slow).

Open:

- The top's RTL changed after the freeze, and its layout is open. The interface note had said that a new row could not overwrite a band being copied. Rows that end early can bring two row starts within a few edges of a take, and the new row's first words then reached the band before the copy read it, so the corner came back MATCHED from mixed rows. The pixel writer now reports each row start with its slot, the dispatcher compares row starts against each job's band until 104 edges after the take, and the result merge answers such a corner STALE (9318a4d, e986f56; rule under "Corner port" in `doc/interface.rst`). The bench run `row_overwrite` gives the failing sequence and eleven more trials on all four instances; it fails on the frozen RTL and passes on e986f56, as do the other bench runs and the four-state reset simulation. Sign-off's function checks on e986f56 pass lock, design, bench and coverage, with the top's mutants OPEN under the `tool:` row (below). The layouts since (`runs/r22_top.rst`):
  - r22 (9318a4d) and r23 (e986f56) were stopped in detailed routing: r22 on the take's select in the window compares (-1.180 ns at the global route stage), r23 at -5.929 ns after the global placer had drawn the pin repeaters toward the load crossbar (112 partition pins over the slow limit at placement);
  - the floorplan now fixes each partition input's `sg13g2_buf_16` in the rows in front of its pin, and the top holds back 0.2 of Metal3 in place of 0.3 (c3df55b). At placement 5 pins are over the slow limit, all `scan_in`, and the global route stage ended at -0.024 / +0.054 ns with no overflow;
  - r24, on c3df55b (8 threads), was stopped in detailed routing at iteration 43 with 16 violations, all in one spot of the load crossbar in the column (x 818 to 848 um, y 1,181 to 1,189 um), where the cells fill 95 % of the area after the clock tree stage; r21 had reached 0 in 4,097 s. Its ECO, sign-off, flat timing and model check were not run. Spreading that spot is the next step (`runs/r22_top.rst`).
- Release 1.1 is not made. Since the release, the partition's views carry a slew limit on every input and transition tables with derated checks (97e1895), flat timing checks every partition input pin against the limit (7a8ddb8), the model check joins `make own-checks` at 0.02 ns (1429993), and the top's views are made the same way with their own check in `make handoff` (76f8924). The partition's databases were rebuilt byte for byte each time. The top gets a pair of repeaters at every partition input, set in at the floorplan (f105387). Run r18 on that flow stopped in its global route stage at -10.686 ns. The causes and the changes since are in `runs/r19_top.rst`:
  - the column's vertical layers were full where it meets the spine, so nets that repair touched were routed round the partitions: the top now holds back 0.15 of Metal2 in place of 0.3 (744e324);
  - legalizing all cells after each repair moved 600 to 1,400 of them by more than 10 um: at the top only the cells that repair added or resized are now legalized (3d87fb3), and a scratch copy of the stage ended at -0.009 / +0.011 ns;
  - the global placer left some repeaters far from their pins, so repair put a weak buffer on the wire to the pin (97 pins over the slow limit at r19's global route): the ECO now reads the fast views with their limit and puts an `sg13g2_buf_16` at every pin over either limit (f712ca1);
  - the views' clock pin carries the load that the top's `sg13g2_buf_16` sees behind the net's resistance (90.0 fF at slow for the 146.2 fF lump; a7dee85), and the model check counts the top's budgets from flat timing's reference latency itself (08c8944).

  With all of these, run r21 (3d87fb3) routed the top with no violation and ended its ECO at +0.406 / +0.087 ns (flow). On r21, flat timing found every partition port bit within budget, setup +0.406 ns, hold -0.003 ns at fast (the removal check of `hresetn` at the status crossing), and 4 partition input pins over the slow limit and 11 over the fast one, all u_corr2 `ld_rsp_data` bits whose ECO buffer was legalized about 425 um from its pin. The model check found u_corr0 to u_corr2 within 0.012 ns and u_corr3 up to 0.024 ns optimistic (145 figures). The top's sign-off on r21 failed on those pins' slews (`electrical`) and on `record`, whose figures moved with the new top (cell area 508,611 um2, wire 2.364 m, setup +0.406 ns); its other 29 checks passed, DRC, LVS, IR drop, slack (+0.406 / +0.087 ns), power (240.25 mW) and mutants among them (`runs/r19_top.rst`). So release 1.1 is not made, and the release's figures above (r17, fc6e6f5 and df239cf) are still the latest signed-off ones for the top. What is left before the release run is listed at the end of `runs/r19_top.rst`.
- Model check, a listed miss: on r21, u_corr3 is optimistic by 0.021 to 0.024 ns at 145 figures (134 hold at fast, 11 setup at slow), against the tolerance of 0.02 ns. Its clock pin's driver stands 100 um from the pin, and the top's wire between them sees only the view's clock pin load (52.7 fF at fast), where flat timing hangs the partition's whole clock net behind it. The other three instances are within 0.012 ns. Against r17, the views of 97e1895 had been optimistic at 201 figures by up to 0.042 ns.
- The `crn_valid` input path and its 18 `rebuffer` cells were read, not mended (run record).
- `signoff/pending` holds one row, a `tool:` row for the top's mutants. The sign-off rule that sets aside the peak search's corner-start mutant has a fixed 38 s CPU limit on its proof. The proof took 28 to 31 s on 8 cores and up to 34.6 s on 15, and ran out on 15 at release 1.0, so the count is 26 of 30 in some runs and 25 of 30 in others. A top mutants run at `-j 4` on 16f08ca, on a new machine, reported 30.74 s and passed with 26 of 30 and 17 of 20, and the top's mutants passed in a CI rehearsal of f712ca1 too, but in a CI rehearsal of 3d87fb3 the proof ran out and they were OPEN under the row. The row stays, since the verdict still turns on machine load. The bench's new run `counter_age` catches control mutant 109 (17 of 20 in a mutants run with it). The other survivors change no port in any cycle (`runs/mutants_top_1.1.rst`), so no bench case can stand in for the set-aside.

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
