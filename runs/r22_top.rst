Run r22: rows that end early, and the top rebuilt with its pin repeaters fixed
=============================================================================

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

What is left
------------

- A scratch try on c3df55b (6 threads) padded every load crossbar cell by one site on its right in each legalization. The spot's density after the clock tree stage fell from 96 % to 84 %, and the clock tree stage read -0.178 / +0.030 ns, but the global route stage's incremental route after ``repair_design`` stopped on congestion (GRT-0232). It is not in the flow.
- Route r24's spot: spread the crossbar's select logic where the column meets the spine (padding or a partial blockage there), or hold back more of Metal3 again with the overflow that this caused mended another way; judge either at the global route stage and by the cell density of that spot.
- Then the ECO, sign-off of both levels, flat timing across the four contexts and the model check on the new top, as in ``r19_top.rst``: the removal check of ``hresetn`` at fast (-0.003 ns in r21), the ``scan_in`` pins that placement still leaves over the slow limit, and ``record`` to renew.
