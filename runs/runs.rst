Runs
====

Setup figures are from the slow corner (1.08 V, 125 C) at 8.333 ns with 250 ps of setup uncertainty, 5 % derates and scan flops in. Up to placement the clocks are ideal and the wire parasitics estimated from placement; from r4 on, global-route rows have a built clock tree and parasitics from the global routes, and hold figures are at the fast corner. Rows marked sign-off are the ``signoff`` command's own figures on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - die (um)
     - cells (no buffers)
   * - r1
     - 3201fa3 to 2bff3e4
     - sde_correlator, 16 lanes
     - placement
     - -0.132
     - -0.602
     - not run
     - not run
     - not run
     - 1,361.28 x 1,156.68
     - 43,432
   * - r1
     - 3201fa3
     - priego_sde
     - placement
     - -0.164
     - -0.834
     - not run
     - not run
     - not run
     - 3,771.36 x 2,509.92
     - 10,052
   * - r2
     - f80e6cd
     - sde_correlator, 8 lanes
     - placement
     - -0.123
     - -0.520
     - not run
     - not run
     - not run
     - 1,171.68 x 1,024.38
     - 30,553
   * - r2
     - f80e6cd
     - priego_sde
     - placement
     - -0.024
     - -0.024
     - not run
     - not run
     - not run
     - 3,392.16 x 2,245.32
     - 10,093
   * - r3
     - 055c7c2
     - sde_correlator, 8 lanes
     - placement
     - -0.111
     - -0.789
     - not run
     - not run
     - not run
     - 1,171.68 x 1,024.38
     - 30,579
   * - r3
     - 055c7c2
     - priego_sde
     - placement
     - -0.024
     - -0.024
     - not run
     - not run
     - not run
     - 3,392.16 x 2,245.32
     - 10,093
   * - r4
     - 055c7c2
     - sde_correlator, 8 lanes
     - global route
     - -0.816
     - -16.506
     - -0.058 (fast)
     - 0
     - not run
     - 1,171.68 x 1,024.38
     - 30,579
   * - r5
     - 651337d
     - sde_correlator, 8 lanes
     - placement
     - -0.045
     - -0.374
     - not run
     - not run
     - not run
     - 1,171.68 x 1,024.38
     - 31,139
   * - r5
     - 651337d
     - sde_correlator, 8 lanes
     - global route
     - -0.657
     - -14.616
     - -0.127 (fast)
     - 0
     - not run
     - 1,171.68 x 1,024.38
     - 31,139
   * - r5
     - 651337d
     - priego_sde
     - placement
     - -0.024
     - -0.024
     - not run
     - not run
     - not run
     - 3,392.16 x 2,245.32
     - 10,093

   * - r6
     - feaf103
     - sde_correlator, 8 lanes
     - routed, sign-off
     - -0.495
     - -5.16
     - -0.004 (fast)
     - 0
     - pass
     - 1,171.68 x 1,024.38
     - 31,297
   * - r6
     - bb089e9
     - sde_correlator, 8 lanes
     - routed, sign-off
     - +0.550
     - 0
     - +0.011 (fast)
     - 0
     - pass
     - 1,171.68 x 1,024.38
     - 31,297
   * - r6
     - bdbeae0
     - priego_sde
     - global route
     - +0.026 (tree)
     - 0
     - +0.025 (fast, tree)
     - 198
     - not run
     - 3,392.16 x 2,245.32
     - 10,202
   * - r7
     - f1f67e5
     - sde_correlator, 8 lanes
     - routed, sign-off PASS
     - +0.514
     - 0
     - +0.007 (fast)
     - 0
     - pass
     - 1,171.68 x 1,024.38
     - 31,297
   * - r7
     - 4ba648d
     - priego_sde
     - routed, GDS, sign-off without DRC
     - +0.330
     - 0
     - -0.122 (slow)
     - 0
     - 4 markers
     - 3,392.16 x 2,245.32
     - 10,190
   * - r8
     - c3b5a8f
     - priego_sde
     - routed, GDS, whole sign-off
     - -0.234
     - -0.234
     - -0.069 (fast)
     - 0
     - pass
     - 3,392.16 x 2,245.32
     - 10,190
   * - release
     - 6145aee
     - both, make signoff from a clean clone
     - whole sign-off at both levels
     - +0.514 / -0.234
     - 0 / -0.234
     - +0.007 / -0.069 (fast)
     - 0
     - pass
     - as r7 and r8
     - 31,297 / 10,190
   * - r9
     - 58d1a32, less the port delays
     - priego_sde
     - ECO, stopped (EST-0005)
     - -0.755 (extracted)
     - 
     - -0.151 (fast, extracted)
     - 0
     - not run
     - 3,392.16 x 2,245.32
     - 10,190
   * - r12
     - 276c218
     - priego_sde
     - routed, GDS, whole sign-off
     - +0.326 ns
     - 0
     - -0.041 (fast)
     - 0
     - pass
     - 3,392.16 x 2,245.32
     - 10,190
   * - r13
     - a2d7171
     - priego_sde
     - routed, GDS, sign-off stopped after timing, electrical and VDD IR
     - -2.322 (sign-off)
     - -3.39
     - -0.053 (fast)
     - 0
     - not run
     - 3,392.16 x 2,245.32
     - 10,190
   * - r14
     - 1671bc5 to route, 2aa2167 for the ECO
     - priego_sde
     - routed; first ECO stopped, second not finished
     - +0.088 (extracted, before ECO)
     - 0
     - -0.209 (extracted, before ECO)
     - 0
     - not run
     - 3,392.16 x 2,245.32
     - 10,190
   * - r15
     - 90355aa
     - sde_correlator, revised budgets
     - routed, whole sign-off PASS
     - +0.559
     - 0
     - +0.027 (fast)
     - 0
     - pass
     - 1,171.68 x 1,024.38
     - 31,297
   * - r16
     - e994238
     - sde_correlator, revised budgets, diodes under the south pins
     - routed, whole sign-off PASS
     - +0.453
     - 0
     - +0.020 (fast)
     - 0
     - pass
     - 1,171.68 x 1,024.38
     - 31,297
   * - r17
     - 0f3d90d (floorplan to route), fc6e6f5 (ECO, final)
     - priego_sde, on r16's partition views
     - final, whole sign-off PASS in the closing run of ``make signoff``
     - +0.194
     - 0
     - +0.100 (fast)
     - 0
     - pass
     - 3,392.16 x 2,245.32
     - 10,190
   * - release 1.0.1
     - df239cf
     - both, make signoff from a clean checkout beside the lock, then ``signoff run --release``
     - whole sign-off PASS at both levels, and ``--release`` PASS at both
     - +0.453 / +0.194
     - 0 / 0
     - +0.020 / +0.100 (fast)
     - 0
     - pass
     - as r16 and r17
     - 31,297 / 10,190
   * - r18
     - f105387
     - priego_sde, on the partition views with slew limits and tables (97e1895)
     - stopped in the global route stage: -10.686 ns of setup after its repair (flow session)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,190

   * - r19
     - 744e324
     - priego_sde, on the views of 97e1895, Metal2 held back by 0.15
     - detailed route reached 0 violations; stopped before its ECO, when the flow's later change to the global route stage made that stage run again
     - -0.578 (global route stage, flow)
     - -2.52
     - +0.064 (fast, flow)
     - 0
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,190
   * - r20
     - f712ca1
     - both, make signoff from a clean checkout (the partition as r16)
     - stopped in detailed routing: the global route stage left -5.845 ns (flow)
     - -5.845
     - -69.65
     - +0.026 (fast, flow)
     - 0
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,190
   * - r21
     - 3d87fb3
     - priego_sde, r20's checkout from its global route stage
     - final; top sign-off FAIL on partition input slews (electrical)
     - +0.406 (flat, slow)
     - 0
     - -0.003 (flat, fast; sign-off slack passes)
     - 0
     - pass
     - 3,392.16 x 2,245.32
     - 10,190
   * - r22
     - 9318a4d
     - priego_sde, the top RTL that answers overwritten copies STALE (partition as r16)
     - stopped in detailed routing: crn_valid through the take's select into the window compares
     - -1.180 (global route stage, flow)
     - -8.22
     - +0.022 (fast, flow)
     - 0
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,344
   * - r23
     - e986f56
     - priego_sde, on r21's flow
     - stopped in detailed routing: pin repeaters drawn to the load crossbar, a pair net of 1.205 pF
     - -5.929 (global route stage, flow)
     - -183.54
     - +0.072 (fast, flow)
     - 0
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,423
   * - r24
     - c3df55b
     - priego_sde, pin repeaters fixed in front of their pins, Metal3 held back by 0.2
     - stopped in detailed routing: 16 violations in one spot of the load crossbar at iteration 43
     - -0.024 (global route stage, flow)
     - -0.02
     - +0.054 (fast, flow)
     - 0
     - n.a.
     - 3,392.16 x 2,245.32
     - 10,423
   * - r25
     - c0c3f4d
     - priego_sde, room for the clock tree stage where the column meets the spine
     - final; top sign-off FAIL on routing, DRC and LVS: twelve rows and their rails ran across two banks
     - +0.429 (ECO, extracted, flow)
     - 0
     - +0.086 (fast, ECO, flow)
     - 0
     - fail
     - 3,392.16 x 2,245.32
     - 10,423
   * - r26
     - 3234566
     - priego_sde, rows cut before the pin repeaters are fixed
     - final; top sign-off OPEN on mutants (tool row), its other 29 checks pass; own checks pass
     - +0.361 (sign-off)
     - 0
     - +0.003 (fast, sign-off)
     - 0
     - pass
     - 3,392.16 x 2,245.32
     - 10,423
Records: ``r1_first_synthesis.rst`` (cell counts against the plan and the choice of 8 lanes), ``r2_placement.rst`` (outlines, placed timing at both levels), ``r3_rtl_paths.rst`` (the partition's long paths cut in the RTL) ``r4_partition_cts_grt.rst`` (the partition's clock tree and global route) ``r5_two_cycle_paths.rst`` (two more paths over two cycles, the partition again through global route) ``r6_routing.rst`` (the partition routed, the top's first global route) ``r7_top_routing.rst`` (the partition signed off, the top routed in r7 and again in r8 with its whole sign-off run) ``r9_top_closure.rst`` (the causes of r8's misses, runs r9 to r12, the release run of ``make signoff`` and the strict antenna deck; r10 and r11 stopped in detailed routing and have no row) ``r13_top.rst`` (rail via stacks, hold on extracted values, and the port-net fault that r13 showed, with its worst path in ``r13_top_paths.txt`` and its routed layout in ``priego_sde_final_r13.png``), ``r14_top.rst`` (the pin gap, the cause of DRT-1010 and the ECO that keeps the router's wires, the partition budgets revised from flat timing and closed again in r15 and r16, the antenna diodes under the partition's pins, and the clock spread; its congestion map is ``priego_sde_grt_congestion_r14.png``) and ``r17_top.rst`` (the top on the revised partition with balanced partition clocks, the ECO on extracted values and its four attempts, the partition inputs held to their budgets, flat timing with every port within budget in ``r17_ports.rst`` and ``r17_ports.csv``, the timing model against flat timing, and the closing run) ``release_1.0.rst`` (the release run of ``make signoff`` on 4e5b185, the partition's ``signoff run --release`` and the hand-off) and ``release_1.0.1.rst`` (the release run on df239cf with the top's sign-off on 8 cores, ``signoff run --release`` at both levels and the hand-off). The partition's placed layout ``sde_correlator_place.png``, congestion map ``sde_correlator_grt_congestion.png`` and worst paths ``sde_correlator_place_paths.txt`` and ``sde_correlator_grt_paths.txt`` are from r5; the top's ``priego_sde_place.png`` and ``priego_sde_place_paths.txt`` are from r5 too. From r6: the top's first global-route congestion map ``priego_sde_grt_congestion_r6.png``. From r16: the routed partition ``sde_correlator_final.png`` (written by the flow's final stage; its small copy is still r7's) and its worst paths at sign-off ``sde_correlator_signoff_paths.txt`` (written by ``scripts/path_excerpt.py``; the closing run gave the same paths). From r17: the routed top ``priego_sde_final.png`` (and its small copy, both written by the flow's final stage), its global-route congestion map ``priego_sde_grt_congestion.png`` (no overflow) and its worst paths at sign-off in the closing run ``priego_sde_signoff_paths.txt``. From the release run of 6145aee: ``make_signoff_6145aee.txt``; from the closing run of fc6e6f5: ``make_signoff_fc6e6f5.txt``; from the release run of 4e5b185: ``make_signoff_4e5b185.txt``; from the release run of df239cf: ``make_signoff_df239cf.txt``; from the run on 457f497, after the flow tidy: ``make_signoff_457f497.txt``. ``pin_slew_r17.rst`` (the slew at every partition input of r17), ``top_model_r17.rst`` (the top's table views on r17's database), ``mutants_top_1.1.rst`` (the top's surviving mutants under signoff 1.6d), ``slew_limit_models.rst`` (the slew limit, the partition's table views against flat timing, the repeaters and run r18) ``r19_top.rst`` (the cause of r18's global route stage and its mends, runs r19 to r21, flat timing, the model check and sign-off on r21) and ``r22_top.rst`` (rows that end early and the top RTL that answers such corners STALE, runs r22 to r26, the pin repeaters fixed in front of their pins, the room for the clock tree stage and the rows over two banks; from r26: the routed top ``priego_sde_final_r26.png`` and its congestion map at the end of the global route stage ``priego_sde_grt_congestion_r26.png``, both written by the flow, the excerpt of its sign-off and own checks ``r26_signoff_excerpt.txt``, its worst paths at sign-off ``priego_sde_signoff_paths_r26.txt`` (written by ``scripts/path_excerpt.py``) and its flat timing table ``r26_ports.rst``, written by ``scripts/flat_timing.tcl``; r24's placement ``priego_sde_place_r24.png`` and congestion map ``priego_sde_grt_congestion_r24.png``). From r21: the excerpt of its sign-off, flat timing and model check ``r21_signoff_excerpt.txt``, its worst paths at sign-off ``priego_sde_signoff_paths_r21.txt``, the routed top ``priego_sde_final_r21.png`` and its congestion map at the end of the global route stage ``priego_sde_grt_congestion_r21.png``. From r18: the worst setup path at the end of its global route stage ``priego_sde_grt_paths_r18.txt``, the placed top ``priego_sde_place_r18.png`` and the congestion map at the end of its global route stage ``priego_sde_grt_congestion_r18.png`` (written by a scratch run of the same commit at 6 threads, whose global route figures equal r18's).
