Run r19: the top's global route stage, and the top rebuilt with repeaters and table views
========================================================================================

Run r18 stopped in the top's global route stage (``slew_limit_models.rst``). This record gives the cause, the change that mended it, and the runs since. Each scratch run below started from the clock tree database of the flow of 16f08ca (8 threads), the same as r18's: the clock tree stage gave -0.018 / +0.017 ns, as in r18.

Cause
-----

A copy of the global route step (``flow/grt.tcl``) with a measurement after each of its steps was run on that database, in a scratch folder. It reported the worst slacks, the nets over 0.3 pF and the cells that moved more than 10 um in each legalization (flow sessions, ns):

.. list-table:: The global route step, step by step (scratch, 7 or 8 threads)
   :header-rows: 1

   * - step
     - placement density 0.62, Metal2 0.3
     - density 0.52, Metal2 0.3
     - density 0.62, Metal2 0.15
   * - first global route: setup / hold
     - -0.597 / -0.149
     - -1.126 / -0.175
     - -0.917 / -0.128
   * - after repair_design, legalized, routed again: setup; cells moved over 10 um
     - -0.857; 1,304
     - -1.042; 675
     - -1.107; 1,265
   * - after repair_timing (setup, hold): setup / hold
     - +0.058 / +0.060
     - +0.053 / -0.100
     - +0.058 / +0.046
   * - legalized and routed again: cells moved over 10 um; setup / hold
     - 797; -7.347 / -0.024
     - 321; -3.467 / -0.100
     - 667; -0.274 / +0.045

Repair met timing each time. The loss came in the last incremental global route. On the run at density 0.52, the reset net ``net4586`` (driver ``fanout4590``, six pins, 1,058 um of half-perimeter) had 1,324 um of guides before the last legalization and 4,572 um after it, although its driver had moved by one row: it was routed east along the spine, down the channel between the east partitions, along the die's south edge and up the column. Its buffer then took 4.57 ns. The gui's heat map of the column (x 815 to 1,005 um) after the first global route read, on average per 100 um of height:

- Metal2: 93 to 96 % between y 900 and 1,100 um, where the column meets the spine, and 46 to 85 % elsewhere;
- Metal4: 90 to 94 % there, 27 to 81 % elsewhere.

Both are the column's vertical layers. With 0.3 of Metal2 held back, the column had no vertical track left where it meets the spine. The incremental route keeps every net that was not touched, so a touched net that had to cross there went round the partitions. A lower placement density (0.52) cut the cells moved by half but not the detours, and gave a worse clock tree (-1.107 ns). Holding back 0.15 of Metal2 in place of 0.3 (the third column) left the stage at -0.274 / +0.045 ns, as in r17 (-0.248 / +0.025 ns). A full global route after each repair in place of the incremental one (not in the table) ended at -1.592 / -1.982 ns, with the same kind of weak gate behind long wires.

So the flow holds back 0.15 of Metal2 at the top from 744e324. The partition keeps its own adjustments.

Partition input pins at r19's global route
------------------------------------------

Run r19 is the top built with that change (flow of 744e324, 8 threads) on the partition views of 97e1895, whose clock pin still carried the lumped load. Its global route stage ended at -0.578 / +0.064 ns (flow session); the worst path is the load crossbar's select fanout, a chain of ``sg13g2_buf_1`` that repair built. The slew at the 544 partition inputs on its global routes, with the flow's wire capacitance scale, one session for each corner:

- 447 pins are driven by their own ``sg13g2_buf_16`` repeater: none over the slow limit (worst 0.069 ns), 30 over the fast limit of 0.025 ns (worst 0.038 ns, median 0.014 ns);
- 97 pins are driven by an ``sg13g2_buf_2`` or ``sg13g2_buf_4`` that repair put on the wire between the repeater and the pin: up to 0.210 ns at slow and 0.073 ns at fast.

The global placer places the repeaters with the rest, and a chain of buffers costs it the same wire wherever it stands between its driver and its pin, so some repeaters ended far from their pins. Setting every repeater back in front of its pin after global placement (ca710a4, in a scratch run with the new views) made the spine's edges dense and the nets into the repeaters long: that global route stage ended at -2.936 ns, with u_corr3's clock routed over 3.8 mm of guides and a load crossbar register driving 1.06 pF. It was reverted (02fc6ec). Instead the ECO now reads the partitions' fast views with their limit (f712ca1). It already put an ``sg13g2_buf_16`` at every partition input that extraction found over the slow limit, and now does so for the fast limit too. The other stages keep the copy of the fast view without the limit, since ``repair_design`` stops on it (RSZ-0090).

Run r20: the first build on the new views
-----------------------------------------

Run r20 is ``make signoff`` from a clean checkout of f712ca1 beside the lock, with an empty build folder and an empty home folder (8 threads), meant as the release candidate. Its partition came out byte for byte r16's (final netlist ``af9bb1fd643d``), and the partition's views now carry the clock pin load of a7dee85. The top's clock tree stage gave -0.004 / +0.031 ns, but its global route stage ended at -5.845 ns (TNS -69.7 ns, 419 endpoints), all in the load crossbar's select paths: ``u_load_xbar/_2555_`` (``sg13g2_nand2_1``) drove 0.510 pF, its net 142 um of half-perimeter on 2,023 um of guides. The run was stopped in detailed routing. A scratch copy of the step on r20's clock tree database showed where the moves come from. The level's legalization after ``repair_timing`` ran ``detailed_placement`` over all cells, which moved 759 cells by more than 10 um, at most 115 um, for a total of 19,297 um. A second round of repair brought the stage back to -0.177 ns, and the legalization after it moved 584 cells and left -5.107 ns.

.. list-table:: The global route step on r20's clock tree database (scratch, 6 or 7 threads, flow sessions, ns)
   :header-rows: 1

   * - variant
     - after repair_timing
     - end of the step
   * - as in the flow (all cells legalized, incremental route)
     - +0.050 / +0.038
     - -0.760 / +0.027
   * - full global route in place of the last incremental one
     - +0.050 / +0.038
     - -1.030 / +0.008
   * - a second repair round, all cells legalized
     - -0.177 / +0.041
     - -5.107 / +0.041
   * - only the cells that repair added or resized legalized, the rest locked
     - +0.054 / +0.011
     - -0.009 / +0.011

The last variant moved 474 and 148 cells by more than 10 um, all of them new or resized, and left 140 slew and load violators against 301. It is the flow's from 3d87fb3 (``GRT_LEGALIZE_REPAIRED`` at the top; the partition legalizes all cells as before).

Run r21: the top routed on the new views
----------------------------------------

Run r21 continued r20's checkout, moved to 3d87fb3: the partition's global route stage ran again and gave the same database (its later stages reported their inputs unchanged), and the top ran again from its global route stage (8 threads, empty home folder). Figures are the flow's own sessions unless they name flat timing or sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r17
   * - clock tree: setup / hold (ns)
     - -0.004 / +0.031
     - -0.533 / +0.030
   * - global route stage: setup, TNS / hold (ns); overflow; time
     - -0.128, -0.21 / +0.011; none; 104 s
     - -0.248, -0.27 / +0.025; none; 314 s
   * - detailed route: violations; antenna rounds; time
     - 0, one antenna net left by the last round; 4,097 s
     - 0; 3; 3,663 s
   * - ECO: cells added or resized; buffers at pins over a limit; nets routed again
     - round 1: 353; 116; 699. Round 2: 23; 10; 46
     - round 1: 230; 459 nets. Round 2: 17; 34 nets
   * - final: setup / hold (ns)
     - +0.406 / +0.087
     - as the closing run

Flat timing of r21 (``scripts/flat_timing.sh``, both levels extracted):

- setup +0.406 ns at slow, every partition port bit within its budget (least margins +0.413 ns setup, u_corr2 ``job_data[25]``, and +0.103 ns hold, u_corr3 ``ld_bank[0]``);
- hold -0.003 ns at fast, at 4 endpoints: the removal check of ``hresetn`` at ``u_cfg_cdc/status_corners[29]_reg`` and its neighbours;
- partition input slew: median 0.032 ns at slow and 0.014 ns at fast; 4 pins over the slow limit (worst u_corr2 ``ld_rsp_data[21]``, 0.083 ns against 0.070) and 11 over the fast limit (worst the same pin, 0.046 ns against 0.025). r17 reached 1.549 ns.

The pins over the limit are all u_corr2 ``ld_rsp_data`` bits. The ECO gave them an ``sg13g2_buf_16`` at the pin, but its legalization, with every other cell locked, found no free site near the pin and set the buffer about 425 um away in the column (``eco_load_2_68257`` at 976, 842 um for the pin at 1,212, 1,031 um), so the buffer drives 576 um of wire.

The model check (``scripts/model_timing.py``, 0.02 ns) compared 1,672 pin figures. u_corr0, u_corr1 and u_corr2 are within 0.012 ns everywhere, where r17's views of 97e1895 were up to 0.042 ns optimistic. u_corr3 is optimistic at 145 figures by 0.021 to 0.024 ns: 134 hold figures at fast and 11 setup figures at slow. Its clock pin's driver stands 100 um from the pin (201 um of guides), and the top's wire between them sees only the view's 52.7 fF at fast, where in flat timing the partition's whole clock net hangs behind it. The largest pessimism is u_corr3 ``rst_n``, 3.306 ns (test bypass). The slow session's reference register was 0.035 ns off flat timing's reference, and the port delays moved by that.

Sign-off of the top on r21 (``signoff run -j 8``): ``SIGNOFF FAIL priego_sde (not signed off): 29 passed; failed: electrical, record``, in 1,244 s. DRC, LVS, IR drop, power (240.25 mW), slack (setup +0.406 ns, hold +0.087 ns) and mutants passed. ``record`` failed on three figures that moved with the new top: cell area 508,611 um2 (recorded 473,355), setup slack +0.406 ns (recorded +0.194) and wire length 2.364 m (recorded 2.301 m). ``slack`` passed at all 42 items. ``electrical`` failed on the same u_corr2 ``ld_rsp_data`` pins, 4 over the slow limit, 8 over the typical limit of 0.040 ns and 9 over the fast limit. The partition's own sign-off in the same checkout passed (SIGNOFF PASS, 30 checks, 2,073 s at ``-j 3``).

The sign-off verdict lines, the failed items and the flat timing and model check summaries are in ``r21_signoff_excerpt.txt``, and the worst paths of each check, mode and corner of that sign-off run in ``priego_sde_signoff_paths_r21.txt`` (``scripts/path_excerpt.py``). r21's routed layout is ``priego_sde_final_r21.png`` and its congestion map at the end of the global route stage ``priego_sde_grt_congestion_r21.png``.

What is left
------------

- The ECO's buffer at a partition pin needs a free site near the pin; the rows in front of u_corr2's load response pins are full. A buffer placed by the ECO more than a few rows from its pin should be refused, or room kept in front of the pins.
- The removal check of ``hresetn`` at the status crossing, -0.003 ns at fast in flat timing.
- u_corr3's model figures, 0.004 ns over the tolerance, from the top's wire to its clock pin.
- Sign-off's ``record`` figures need renewing with ``--record`` once a top passes, and then the release run from a clean checkout, ``signoff run --release`` at both levels and ``make handoff``.
