# Priego-SDE

Priego-SDE is the stereo corner-disparity engine of an ADAS front-camera SoC, implemented in IHP SG13G2 for a 120 MHz core clock. It keeps the last 16 rows of a rectified stereo pair in a band buffer of eight 512x64 SRAMs, hands each corner from the corner detector to one of four copies of the correlator partition `sde_correlator`, and returns for every corner a 64-bit result with the disparity to 1/16 pixel, a normalized correlation score and a uniqueness flag, a fixed number of cycles after the corner was taken. Thresholds and frame size sit behind AHB-Lite on the fabric clock.

![Placed top level, run r5](runs/priego_sde_place_small.png)

The top level `priego_sde` after placement (run r5): the band-buffer banks in a column on the west edge, the top's logic in the column beside them and the spine, and the four partitions as abstracts.

## Targets and results

Figures are from commit 651337d (8 lanes, run r5) unless the row says otherwise. Placement figures are at the slow corner with ideal clocks and estimated parasitics, so they are estimates of what routing will give.

| target | limit | measured | run |
|---|---|---|---|
| lanes per instance | 8 to 16 | 8 | bench `workload`, 651337d |
| block cycles per corner x lanes | at most 1,200 | 132 x 8 = 1,056 | bench `workload`, 651337d |
| latency less 4,160 / lanes | at most 380 | 852 - 520 = 332 | bench `workload`, 651337d |
| latency, one value for every corner | fixed | 852 cycles | bench, every run |
| placed setup WNS, partition (slow, 8.333 ns, OCV 5 %, 250 ps) | no worse than -0.42 ns at placement | -0.045 ns (TNS -0.374) | r5 |
| placed setup WNS, top | no worse than -0.42 ns at placement | -0.024 ns (TNS -0.024) | r5 |
| partition starting utilization | 52 % | 53.2 % (check_floorplan), 53.3 % (flow report) | r5 |
| top outline ratio | about 1.5 | 3,392.16 x 2,245.32 um, 1.51 | r5 |
| plain channel | at most 30 um | 29.76 um | r5 |
| partition cells (planned 18,000) | 1.5 x 36,000 | 31,139 | r5 |
| top cells (planned 13,000) | 1.5 x 26,000 | 10,093 | r5 |
| setup and hold at sign-off, IR drop, DRC, LVS | signoff | not run yet | |

## Closed and open

Closed at this commit: the specification (`doc/plan.rst`, `doc/interface.rst`) and its review table (`doc/design_review.rst`), the reference model, the full RTL at both levels, the top-level testbench, constraints for both modes at both levels, and the flow through placement at both levels with checks of the placed partition.

Open:

- The design is not signed off. A whole `signoff run` of the partition at 055c7c2 (before the last two RTL commits) passed lock, design, bench, coverage, mutants and size, and every bench run passed on the synthesized netlist from random starts; every check that needs the routed database, its netlist or the GDS failed, since clock tree, routing, GDS and views from a routed partition are not built yet. `signoff run --early` passes at both levels. The top has not had a whole run.
- Mutants: the bench catches 28 of 30 drawn over the partition's modules and 18 of 20 in its control logic, but only 24 of 30 over the top's modules against a bar of 26; `signoff/pending` lists each survivor and what is known of it.
- The partition misses setup at placement by 0.045 ns and the top by 0.024 ns (`runs/r5_two_cycle_paths.rst`).
- The partition's clock tree meets setup (+0.112 ns) and hold (+0.030 ns), and its global route has no overflow, but after global route setup misses by 0.657 ns on single multipliers (refinement, lane, normalizer) and hold by 0.127 ns at the band stores' data pins; no repair after global route and no extraction have been run (`runs/r5_two_cycle_paths.rst`). The top has not had its clock tree or global route, so the top column's congestion (R10) is not yet known.
- `signoff/pending` lists every sign-off item that is known to fail, with its figure.

## Use

The project needs the machine's `signoff` command (the sign-off tool), Yosys with read_slang, OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`; `.ci/run` installs the Debian packages the flow calls (jq, xvfb).

- `make ci` is the test command: the model check, `signoff run --only lock,design,bench,mutants` at both levels, the partition through placement with `scripts/check_flow.tcl` and `scripts/check_floorplan.tcl`, and `signoff run --early` on the placed partition and the synthesized top.
- `make synth|floorplan|pdn|place|cts|grt LEVEL=sde_correlator` (or `LEVEL=priego_sde`) runs the flow stage by stage into `build/LEVEL`; a stage reruns when the content of its inputs changes. `make abstract LEVEL=sde_correlator` writes the partition's LEF and its Liberty models at slow, typical and fast.
- `scripts/test_checks.sh LEVEL FOLDER` plants the damage in `tests/cases/` into copies of a placed database and expects each check to fail. It takes about 35 minutes at the partition and is run outside CI.

## Layout of the repository

- `rtl/common`, `rtl/corr`, `rtl/top`: the package, wrappers, partition and top level
- `model`: the reference model and the test scene
- `tb`: the top-level testbench
- `constraints`: SDC per level and mode
- `flow`, `Makefile`: the flow
- `scripts`, `tests/cases`: the flow's own checks and their bad inputs
- `signoff`: sign-off configurations and the locked limits
- `doc`: plan, interface and design review
- `runs`: the run table, run records, layout pictures and worst-path excerpts
