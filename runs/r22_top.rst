Runs r22 to r26: rows that end early, the pin repeaters fixed, room for the clock tree, and the rows over two banks
===================================================================================================================

The bench run ``row_overwrite`` reproduces a corner answered MATCHED from mixed rows. The frame is 128 x 64 after two frame starts. Rows 0 to 18 are whole and row 19 ends after five beats. The corner x 67, y 8 (row y - 3 = R - 15, the oldest band that is correlated) is taken at edge k. Row 20 is one beat at k + 1, and row 21 starts at k + 2 in the slot of row 5. On the frozen RTL the result was MATCHED at disparity 148 with score 53,228. That run fails with 9 wrong results in its 12 trials.

Cause and fix
-------------

The dispatcher judges STALE once, when the corner is taken. The copy then reads the band until the SRAM edge k + 115. A new row writes its first word 10 edges after its first beat, so any row that starts in the slot of row y - 3 at edge k + 104 or earlier can reach the copy. The interface note said this could not happen, on the grounds that a row is at least 128 pixels long, which holds only for rows that do not end early.

The pixel writer now reports each row start with its slot. The dispatcher compares every row start that its judgement did not see against the slot of each job's row y - 3, until 104 edges after the take. The result merge keeps one flag for each job in flight on each instance and turns such a job's result into a STALE answer, with the same latency (9318a4d). The rule is in the interface note under "Corner port". The bench's model answers STALE where the 16th row start after row y - 3 comes no later than k + 104. The 12 trials of ``row_overwrite`` start the replacing row from k - 3 to k + 120, at x 67 to 122, on all four instances, and the corners taken just before a trial are caught or not caught according to their own take edges. Every bench run passes at seeds 1 to 3, and the four-state reset simulation passes.

Layouts
-------

r22, the first layout of 9318a4d (flow of 61d2735, 8 threads), was stopped in detailed routing. Its clock tree stage read -5.037 ns and its global route stage -1.180 ns at slow, both on ``crn_valid -> u_dispatch/copy_hit[3]_reg``: the take's job-start select fed every window compare. The windows now open from the job bus's first stage, one edge after the take (e986f56), and start and end at registers.

r23, the layout of e986f56 on the same flow, was stopped in detailed routing as well. Its clock tree stage read -0.522 ns, but its global route stage ended at -5.929 ns, TNS -183.5 ns, on a band buffer pair net (``u_band_buffer/_076_``, 1.205 pF). Its placement showed the other fault that r21 had left: the global placer had drawn the partitions' pin repeaters toward the load crossbar. The slew at the 544 partition inputs on r22's placement (placement parasitics, one session per corner):

.. list-table::
   :header-rows: 1

   * - figure
     - repeaters placed with the rest (r22)
     - repeaters fixed in front of their pins (r24)
   * - pins over the slow limit (0.070 ns)
     - 112, worst 0.158 ns
     - 5, worst 0.090 ns, all ``scan_in``
   * - pins over the fast limit (0.025 ns)
     - 134, worst 0.067 ns
     - 12, worst 0.049 ns, all ``scan_in``
   * - distance from the pin's driver to the pin: median, largest
     - 46.5 um, 365.1 um
     - 34.3 um, 38.8 um

In r22 the pins of u_corr2's load responses were driven by the buffers that repair had put on the long wire between the repeater and the pin. The floorplan now fixes each pin repeater in the nearest free place in one of six rows in front of its pin, in pin order (c3df55b). The first repeater of each pair is still placed with the rest.

Three settings were tried at the global route stage on that floorplan (scratch builds):

.. list-table::
   :header-rows: 1

   * - setting
     - threads
     - clock tree: setup / hold (ns)
     - global route stage
   * - Metal3 0.3, Metal5 0.05 held back
     - 6
     - -0.277 / +0.029
     - first global route overflowed by one Metal5 track in 8 cells at x 1,152 um across the spine (GRT-0116)
   * - Metal3 0.3, Metal5 0
     - 6
     - -0.277 / +0.029
     - first route without overflow; the incremental route after ``repair_design`` stopped on congestion (GRT-0232)
   * - Metal3 0.2, Metal5 0.05
     - 8
     - -0.277 / +0.029
     - no overflow; -0.024 / +0.054 ns

The overflow lay where the column's wires enter the spine, which the fixed repeaters now share with the dispatcher and the load crossbar. The flow holds back 0.2 of Metal3 at the top from c3df55b.

Run r24
-------

Run r24 is the top on c3df55b (8 threads), taken over from the scratch build of the last row above, whose stages up to the global route stage reported their inputs unchanged. The partition is r16's, rebuilt byte for byte (final netlist ``af9bb1fd643d``), and its own sign-off in the same checkout passed (SIGNOFF PASS, 30 checks, ``-j 6``).

Detailed routing went from 9,816 violations after the first iteration to 48 after the 16th, stayed at 27 from the 22nd to the 34th and came down to 16 by the 39th, where it still stood at the 43rd, about five minutes an iteration (5 h 40 min in all). All 27 lay in one spot of the column, x 818 to 848 um and y 1,181 to 1,189 um, just north of the spine: Metal2 shorts and spacing between load crossbar nets. The cells there fill 95 % of the area (80 cells in 46 x 18 um, most of them ``sg13g2_nand2_1``, ``sg13g2_o21ai_1`` and ``sg13g2_buf_1`` of the crossbar's select logic), where the placement density is 0.62. r21 had reached 0 violations in 4,097 s with 0.3 of Metal3 held back. The run was still routing at iteration 43 when the work stopped, which ended it, so its ECO, sign-off, flat timing and model check were not run.

r24's placement is ``priego_sde_place_r24.png`` and its congestion map at the end of the global route stage ``priego_sde_grt_congestion_r24.png``, written by the flow; the spot lies at the north edge of the column-spine junction, the hottest part of the map.

Room for the clock tree stage (scratch builds)
---------------------------------------------

r24's spot was not a fault of the router. The column's junction with the spine (x 809 to 1,009 um, y 1,032 to 1,213 um) held 73 % of its area in cells after placement, against the placement density of 0.62. The global placer had put 176 cells (2,586 um2) in the pin room of the middle gap, and the placement step moved them to the column's edge at their own height, which is the junction's west side. The clock tree stage then added 5,400 um2 there: the load crossbar's gated trees, 81 port delay buffers (``sg13g2_buf_16``) and dummy loads. Its legalization had no room left, so it pushed the crossbar's select logic north by up to 57 um, until the first rows with free sites, the spot. Every cell that the global route stage's repair added near it went there as well.

Each try below rebuilt the top from placement on c3df55b's flow and was judged at the clock tree and global route stages by the cell density of the junction and of the spot (``make tcl`` scripts reading the databases):

.. list-table::
   :header-rows: 1

   * - try
     - threads
     - junction: placement / tree / global route
     - spot: placement / tree / global route
     - global route stage: setup / hold (ns)
   * - r24 as it was
     - 8
     - 73 / n.a. / n.a. %
     - 85 / 97 / 95 %
     - -0.024 / +0.054
   * - only changed cells legalized after the tree
     - 8
     - n.a.
     - the legalization after the tree failed on 37 clock buffers (DPL-0036): with every other cell locked, no gap was wide enough for an ``sg13g2_buf_16``
     - n.a.
   * - only changed cells legalized after the tree's repair
     - 8
     - 73 / 87 / n.a. %
     - n.a. / 94 / n.a. %
     - -3.693 / +0.052: new hold cells went up to 240 um from their pins
   * - every cell padded by one site in the global placement
     - 8
     - n.a. / n.a. / 88 %
     - 56 / 75 / 91 %
     - -0.178 / -0.018
   * - padded by two sites
     - 8
     - n.a. / n.a. / 86 %
     - 75 / 94 / 94 %
     - +0.030 / +0.080
   * - one site, and the pin room blocked in the global placement
     - 8
     - 64 / 81 / n.a. %
     - 37 / 41 / n.a. %
     - -0.072 / +0.028
   * - one site, the pin room blocked, and the junction held at a placement density of 80 % in the global placement
     - 8
     - 52 / 68 / 76 %
     - 62 / 62 / 69 %
     - +0.093 / +0.080, no overflow

The padding alone moved the pile, not its cause: with two sites the spot was as full as before. The last row is the flow from c0c3f4d (``PLACE_PADDING``, ``PLACE_GPL_BLOCKAGES``). Its blockages stand in the global placement alone and are removed after it. The partition passes neither setting, and its placement rebuilt byte for byte the same.

Run r25
-------

Run r25 is the top on c0c3f4d (8 threads); its stages up to the global route stage came out byte for byte those of the last scratch build above. Detailed routing reached 0 violations at its 12th iteration (r24: 16 after 43), and three rounds of antenna repair each ended at 0; the route stage took 2,453 s. The ECO's first round added or resized 280 cells (7 slew and load buffers) and routed 555 nets again, and its second round found nothing to repair: extracted setup +0.429 ns at slow, hold +0.086 ns at fast (flow).

Its sign-off (``make signoff SIGNOFF_ARGS=--record``; the partition SIGNOFF PASS, 29 checks) failed at the top on routing, LVS and DRC, with mutants OPEN under the ``tool:`` row and the other 26 checks passing, slack, electrical, IR drop, power and the bench among them:

- routing and LVS: a VDD to VSS short on Via4 at (71.78, 1,050.84) um, over the fourth bank;
- LVS: 14,991 faults at the banks' edges, wires touching the banks' inner Metal1;
- DRC: Metal1 to Metal5 spacing, 8,268 of M1.b first, all at y 1,046 to 1,070 and 1,175 to 1,198 um over the third and fourth banks.

The cause was in the floorplan since c3df55b. The floorplan fixed the pin repeaters in their rows before the flow's ``cut_rows``, and ``cut_rows`` leaves whole any row that holds a placed cell (ODB-0386, a warning in the floorplan log). The twelve rows that hold the repeaters, six on each side of the spine, ran across the third and fourth banks with their Metal1 rails. From 3234566 the top's floorplan cuts the rows before it fixes the repeaters and stops with FLW-0075 if any row still runs across a macro; with the cut left out, a scratch floorplan stopped there. The rows are again those of the floorplans before c3df55b (622,778 sites, against 642,770 in r24 and r25). The own checks of ``make signoff`` were stopped once the cause was known, and r25's sign-off figures were not recorded.

Run r26
-------

Run r26 is the top on 3234566 (8 threads), built in a scratch checkout of that commit and taken over into the project's build folder, where every stage then reported its inputs unchanged. The partition is r16's, rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow, except the last row)
   * - placement
     - 267 cells moved from west of the column to its edge (r24: 420); junction 52 %, spot 25 % of their areas
   * - clock tree
     - +0.086 / +0.030 ns; 144 port delay buffers on 54 clock nets; junction 65 %, spot 25 %
   * - global route
     - no overflow; +0.051 / +0.080 ns (-0.551 / -0.145 ns before repair); junction 73 %, spot 25 %
   * - detailed route
     - 0 violations at the 12th iteration; two rounds of antenna repair (45, then 10 nets), each routed to 0, and 0 antenna violations after the second; 2,823 s
   * - ECO
     - first round: 32 hold buffers, 11 buffers at pins over a slew or load limit once extracted, 292 cells added or resized, 1,318 nets routed again, one antenna round (12 diodes); second round: no repair, extracted +0.361 / +0.003 ns; 1,361 s
   * - sign-off (``signoff run -j 8 --record``, nothing else running)
     - SIGNOFF OPEN: 29 checks pass, DRC, LVS, routing, antenna, slack, electrical, IR drop and power among them; mutants open under the ``tool:`` row (25 of 30, 17 of 20 in control logic). Setup +0.361 ns at slow, hold +0.003 ns at fast, in both modes; IR drop 0.155 % (1.86 mV); 242.13 mW; clock pin slew 44.4 ps; 10,497 cells synthesized, 519,417 um2 of cells placed, 2.307 m of wire. Its 19 figures are written to ``signoff.csv``.

The hold slack at sign-off is thin: the worst paths run from ``u_dispatch/job_word[14]_reg`` to the corner registers of the dispatcher's entries. An ECO round repairs only where some path misses or a pin is over a limit, so the second round left the database as it was. Its routed layout is ``priego_sde_final_r26.png`` and its congestion map at the end of the global route stage ``priego_sde_grt_congestion_r26.png``, both written by the flow.

``make own-checks RUN=r26`` on the same build passed every own check in 1,659 s (excerpt ``r26_signoff_excerpt.txt``): ``check_flow.tcl`` and ``check_floorplan.tcl`` at both levels, the strict antenna deck on both final GDS (no gate shape at the kit's ratio or above), the four-state reset simulation, the scan shift of 20 chains at the top and 4 in the partition, and flat timing. Flat timing found every partition port bit within budget in all four contexts (least margins +0.373 ns setup, u_corr2 ``job_data[24]``, and +0.096 ns hold, u_corr3 ``ld_rsp_valid``; table ``r26_ports.rst``), no partition input pin over its slew limit (worst 0.053 ns at slow, 0.023 ns at fast), and every bank clocked no later than its capture registers. The partition's views were nowhere optimistic by more than 0.02 ns against it (largest +0.013 ns, u_corr1 ``scan_out[0]``), so r21's miss at u_corr3 does not recur. The checkout had the run records and README uncommitted; the flow and the checks were those of 3234566.

What is left
------------

- The top's mutants stay open under the ``tool:`` row.
- ``make handoff RUN=r26``, the top's own model check on r26, the integration note's figures and a release run of ``make signoff`` were not run.
- Hold at fast is +0.003 ns on paths inside the dispatcher.
