r9 to r12: the top's remaining misses, and the release run
==========================================================

Run r8 left the top with one setup endpoint, a few hold endpoints, one SRAM feed over the slew limit, two gated-clock root buffers at a fanout of 16 and one register clock pin over the clock slew limit. These runs read the cause of each, changed the top's flow (``flow/priego_sde_legalize.tcl``, ``flow/eco.tcl``, ``flow/priego_sde.mk``) and built the top again from placement. The partition is unchanged: its ECO still passes its database through, and its views are byte for byte those of r7. All runs used 8 threads; the diagnostic sessions named below used 2 or 4 and wrote nothing into the build.

Causes read
-----------

- **Fanout 16 at two gated-clock roots.** The tree builder hung the 16 leaf buffers of each of the load crossbar's gates ``return_clk[0]`` and ``select_clk[0]`` straight on the root buffer: the gated region is narrower than ``CTS_BUF_DISTANCE`` (100 um), so no branch buffer was placed.
- **Clock slew at u_dispatch/stage_data[267]_reg.** The register hung on a branch net of the tree (``clknet_6_32_0_clk_regs``) beside five leaf buffers, 600 to 720 um from the branch buffer, which the placer had put in the horizontal channel between the partitions. 17 registers sat on branch nets in this way, each a stage earlier than its neighbours.
- **Slew at banks 6 and 7's A_DIN[5].** The ECO's repair left the feed on an ``sg13g2_buf_1`` (``wire6559``) that drove 640 um to two bank pins. The repair ran on extracted parasitics, and the nets that repair makes or changes have none: the resizer saw only their pins.
- **The gap between estimate and extraction.** On r8's routed database (``5_route``), the global-route estimate and the extraction were compared net by net (SPEF written by ``estimate_parasitics -global_routing -spef_file``, against the flow's nominal extraction, 17,601 nets):

  .. list-table::
     :header-rows: 1

     * - estimated capacitance
       - nets
       - extracted / estimated capacitance
       - extracted / estimated resistance
     * - below 10 fF
       - 9,845
       - 0.69
       - 1.24
     * - 10 to 50 fF
       - 6,233
       - 1.05
       - 1.11
     * - 50 to 100 fF
       - 954
       - 1.31
       - 0.71
     * - 100 to 300 fF
       - 568
       - 1.28
       - 0.69

  The longest nets extracted at up to twice their estimate (``net6069``: 502 fF against 251 fF). On the same database the estimate gave -0.391 ns of setup and the extraction -0.774 ns.
- **The setup miss at u_dispatch/answer_full_reg.** Every failing path starts at ``crn_valid``. The corner and pixel ports stand on the west edge in the middle gap, about 850 um from the logic in the column; their buffers sat by the logic, so that the SoC's repeater drove the whole wire (0.33 ns into 255 fF, then 0.27 ns for the buffer). The registers that take these inputs are clocked early: after the tree, 138 of the 148 led the mean clock arrival by 0.15 to 0.4 ns at slow, while the port budgets count from the mean. The flow's own sessions load both corners, and the reference register that ``at_mean_arrival`` picks there is up to 0.33 ns later than the slow corner's mean, so the flow's input slacks are pessimistic by as much against sign-off's, which loads one corner at a time.

Changes
-------

- After the tree (legalization hook): each clock net with more than 8 sinks has them halved along its wider side until each part has 8 or fewer, each part behind a buffer at its centre; the registers on a branch net get a buffer of their own; the clock net of each register that a corner or pixel input reaches gets a buffer per 0.1 ns by which those registers lead the mean, on placement estimates after the tree and once more on the first global routes; the west port buffers are set at their pins in the middle gap.
- The top's estimates (placement, tree, global route) scale wire capacitance by 1.3 (``ROUTE_WIRE_CAP_SCALE``).
- The ECO estimates every net from placement once the extracted values have served the judgement, so that the nets it makes are seen with their wires; ``repair_design`` keeps 20 % slew margin; the top's ECO margins are 0.15 ns setup and 0.05 ns hold.

Tried and dropped: removing the setup repair's chains of ``rebuffer`` buffers (up to 22 ``sg13g2_buf_1`` in series on the input of ``u_dispatch/count_taken_reg``) after the tree made setup worse (-1.574 ns, TNS -101.9 ns, against -0.993 and -30.7), since the chains carried long branches off the critical nets.

Runs
----

.. list-table::
   :header-rows: 1

   * - stage
     - r8 (c3b5a8f)
     - r9
     - r10 (58d1a32)
     - r11
     - r12
   * - changes over r8
     - 
     - cap scale, clock fanout and branch registers, ECO estimates
     - and port registers delayed after the tree
     - and west port buffers at their pins
     - and port registers delayed again on global routes
   * - clock tree: setup, TNS (ns, estimated)
     - -0.453
     - -1.087, -34.8
     - -0.993, -30.7
     - -0.838, -10.9
     - -0.984, -5.5
   * - global route: setup, TNS / hold (ns, estimated)
     - -0.389 / -0.003
     - -0.630, -16.7 / +0.079
     - -0.631, -1.13 / +0.010
     - -0.556, -0.56 / +0.060
     - -0.484, -0.56 / +0.033
   * - extracted before the ECO: setup / hold (ns); slew or load violations
     - -0.774 / -0.067; 25
     - -0.755 / -0.151; 0
     - stopped in route
     - stopped in route
     - -0.064 / -0.034; 2 (banks 2 and 3's A_DIN[16], 0.01 ns over)
   * - ECO: long wires buffered, cells added or resized, nets routed again, time (s)
     - 218, 436, 18,035, 1,949
     - 
     - 
     - 
     - 169, 773, 18,432, 5,245
   * - flow's final figures: setup slow / hold fast (ns, extracted)
     - 
     - 
     - 
     - 
     - +0.279 / -0.041
   * - sign-off setup; hold (ns)
     - -0.234, one endpoint; -0.069 (fast), -0.027 (typ)
     - 
     - 
     - 
     - +0.326 ns; -0.041 (fast), -0.019 (typ), 3 to 6 endpoints
   * - sign-off IR drop (static)
     - 0.68 %
     - 
     - 
     - 
     - 1.56 % (limit 1.5 %)
   * - sign-off electrical, clock slew
     - 8 slew, 2 fanout at 16; 179 ps at one clock pin
     - 
     - 
     - 
     - none; none

Run r9 was the flow at 58d1a32 without the port delays, and with the ECO estimating from global routes, which the tool refused once the incremental global route had begun (EST-0005): r9 stopped there. The ECO's repair was then run on r9's routed database in a diagnostic session with placement estimates: 398 buffers for 404 slew violations, setup -0.115 ns and hold +0.050 ns on the estimates. r10 and r11 were stopped during detailed routing when the next change was ready; r11's commit is the one before r12's.

Run r12 (flow at 276c218, 8 threads) routed with no overflow and no violation, and its extraction before the ECO was within 0.07 ns of meeting setup in the flow's own two-corner view, against -0.774 ns in r8. The ECO then repaired on placement estimates and routed every net again; the stage took 5,245 s with the 773 new or resized cells, against 1,949 s in r8. At sign-off (whole run, recorded in ``runs/signoff.csv``) setup, slew, load, fanout and clock slew pass; hold misses at 3 to 6 endpoints, all into the scan inputs of load crossbar registers (-0.041 ns at fast, -0.019 ns at typ). The ECO had repaired hold with 0.05 ns of margin before it routed every net again, and the new routes took that margin, as they did in r8. A hold ECO that routes only the nets it touches is the next step; it is not written. The static IR drop rose to 1.56 % against the 1.5 % limit (r8: 0.68 %), at a diode in the middle gap, where the 55 west port buffers stand at their pins since r11. How the gap's single row draws from the grid has not been read; moving the buffers east of the banks' halo, or a strap over the gap, would answer it, and neither was tried. DRC and LVS pass (2,357 s and 1,274 s). The whole run ended SIGNOFF FAIL: 25 passed; failed: ir, slack, clocks, electrical; open: mutants. Clocks, electrical and setup had failed only on pending rows written for r8 that no longer held; with those rows removed, ``signoff run --only electrical,slack,clocks`` (own output folder) passed electrical and clocks and left slack open on hold.

The flow's own figures are not sign-off's: the flow loads the slow and fast corners in one session, so its input budgets count from a reference register that is up to 0.33 ns off the slow corner's mean, and its final setup (+0.279 ns) and sign-off's (+0.326 ns) differ accordingly.

Release run
-----------

``make signoff`` ran once from a clean clone of 6145aee (the flow of r7 and r8, with ``THREADS`` 8 as the Makefile's default), with an empty home folder: 11,054 s in all. It rebuilt both levels from their sources and reproduced the recorded runs exactly: the partition's sign-off PASS with r7's figures (setup +0.51393 ns, hold +0.006589 ns, 47.469 mW, 31,297 cells; its record check passed 18 of 18 figures), and the top's ECO report, flat-timing figures and sign-off figures of r8 (setup -0.23356 ns, hold -0.068816 ns; the record check passed 21 of 21), with the verdict SIGNOFF OPEN (not signed off: slack, clocks, electrical and mutants open, each on a pending row). Its own checks all passed: check_flow and check_floorplan at both levels, the reset simulation, scan shift through 4 and 20 chains, and flat timing. The target exits 0 when sign-off ends OPEN; the verdict lines are the result. Excerpt: ``make_signoff_6145aee.txt``.

Strict antenna deck
-------------------

The kit notes' stricter copy of the antenna deck (which counts no diode that only a higher metal joins) was run on r8's top GDS with KLayout (1,353 s): 7 gates over the ratio of 200, each reported on every metal above the one where it starts. Three are inputs of the partitions at their pin edges (u_corr3: 457 and 362; u_corr2: 233), two more of u_corr0 (219 and 211), and two are inside banks 4 and 5 at 203. The notes allow up to 220; three stay above it, all at partition inputs. Sign-off does not check this deck and the flow's ``check_antennas`` passes these nets. Their cause has not been read, and nothing was changed for them.
