r7: the partition signed off, the top routed
============================================

The partition now passes sign-off: its global route buffers the SRAM outputs whose load is near the SRAM's limit. The top routes for the first time, once the band buffer's cells stand beside their bank pins and no net reaches two places west of the top column. All runs used 8 threads, from the flow at the commits named below.

Partition
---------

Run r6 left one miss: store A's ``A_DOUT[6]`` drove 70.63 fF against the SRAM's 64 fF limit, since the repair on global routes leaves the nets that a macro output drives alone. The global route stage now gives every macro output whose estimated load at the slow corner exceeds 45 fF (70 % of the limit; extraction read 16 % more than the estimate in r6) a buffer at its pin (``flow/macro_buffers.tcl``). It buffered 15 of the 128 SRAM outputs. The partition was then routed again from its clock tree (flow at f1f67e5):

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r7
   * - global route, after repair: setup / hold (ns)
     - +0.005 / +0.060
     - +0.026 / +0.059
   * - detailed route (s), violations
     - 2,218, 0
     - 2,115, 0
   * - extracted by the flow: setup slow / hold fast (ns)
     - +0.505 / +0.011
     - +0.420 / +0.007
   * - sign-off setup / hold (ns)
     - +0.550 / +0.011
     - +0.514 / +0.007
   * - sign-off verdict
     - OPEN (electrical)
     - PASS, 28 checks

The whole sign-off run (recorded in ``runs/signoff.csv``) gives: clock latency 1.878 ns, skew 0.268 ns, port skew 0.158 ns, power 47.47 mW, IR drop 0.17 %, 38,273 placed cells, 0 DRC violations, mutants 93 % (control 90 %). Its first run still failed electrical for one reason only: the pending row for the old miss matched nothing, and sign-off asks for such a row to go. The row was removed and the run repeated. The worst paths per mode and corner are in ``sde_correlator_signoff_paths.txt``, written by ``scripts/path_excerpt.py``.

The hold margin at the fast corner is thin (+0.007 ns at sign-off, on store A's address from the refinement unit). The flow holds 0.08 ns of hold margin on global routes, and extraction took 0.05 to 0.07 ns of it.

Top
---

Run r6 left the top's global route with 198 overflowing edges after eight attempts (best figure), with the flow's own global route not ending in 50 rounds. Reading the overflow's nets and the placement showed three causes:

- nets that reach two places west of the top column (two channels, or a channel and the middle gap): 70 after placement and 131 after the clock tree, among them capture flops placed in the middle gap while their SRAM pins were in a channel, and the tree's delay chains for the bank clocks, which run from the gap into two channels;
- cells of other units (the pixel input, the load crossbar) legalized into the east ends of the channels, where every net into the channel passes;
- the wider spacing rule on the tree's nets, which the global route gave up one net a round.

The flow now:

- sets the band buffer's cells beside their bank pins at placement (``flow/priego_sde_place.tcl``): the tie cells of each test and mask input in the row nearest the bank, each data output's capture flop in the next, and each bit's pair multiplexer midway between the two banks, whose pins face each other at the same x. 2,424 cells were set, and the 137 other cells that the global placer had left in the channels moved to the column's edge;
- fences the channels at placement (an exclusive region each) and drops the fences afterwards (see below);
- mends, at placement and at every legalization after it, each net that reaches two places: its driving buffer moves to the column's edge, or each place gets a buffer of its own there (``flow/priego_sde_legalize.tcl``); clock nets are mended once the tree is built;
- builds the top's tree with ``-apply_ndr none``.

Judged at global route on the previous partition views, in an experiment folder: the first setting (soft keep-outs over the channels instead of fences) made the global placer diverge and placed setup at -2.7 ns; with the channels emptied and the cells set, 24 edges overflowed at the mouth of the channel of banks 4 and 5, where 77 pixel-input cells had been legalized; with the fences, none. The fences then stopped the repair on global routes: the legalizer kept every cell outside a group out of the fenced rows, and 33 long-wire buffers could not be placed within reach. Dropping the fences after placement cured that.

The flow's own run of the top, against the partition's r7 views (flow at 4ba648d):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup -0.025 ns (estimated), 260 nets mended
   * - clock tree
     - setup -0.351 ns, hold -0.044 ns (estimated); register clock arrival at the slow corner 3.254 to 4.192 ns
   * - global route
     - no overflow (first time); after repair setup -0.006 ns, hold -0.032 ns; 41 partition and SRAM outputs buffered
   * - detailed route
     - 1,875 s, 0 violations, no antenna violation
   * - extracted (ECO stage)
     - setup -0.453 ns, hold -0.244 ns; extracted slews up to 2.57 ns on the load crossbar's long nets

The global-route congestion map of that run, with no overflow; the busiest place is the column where it meets the spine:

.. image:: priego_sde_grt_congestion.png

The ECO stage found the extracted database short of timing and took its repair path for the first time to its end: 238 gates with an extracted slew over 1.0 ns got a buffer beside them, setup was repaired by sizing and hold by buffers, and all 18,753 nets were routed again (2,554 s, no violation, no antenna violation after two rounds of diodes). Fill, extraction and the GDS followed (``priego_sde_final.png``). The flow read +0.276 ns of setup and -0.061 ns of hold on the final database.

Sign-off, every check but DRC in one run and DRC in another (both ``--only``, so no verdict):

::

  slack        setup +0.330 ns (slow); hold -0.122 ns (slow), -0.040 (typ), -0.061 (fast), 2 to 3 of 9,300 endpoints:
               u_pix_in/hold_right[62]_reg to bank 1's A_DIN[62], u_res_merge/west_data[12]_reg to a load crossbar scan input
  electrical   36 pins over slew at slow (worst bank 4's A_ADDR[3], 1.164 ns against 0.595), 11 over load
               (worst u_load_xbar/port_addr[15]_reg/Q, 413.8 fF against 300), 2 clock buffers at fanout 16 (limit 8)
  clocks       clock slew 189.62 ps against 150 at one load crossbar register, in shift mode
  lvs          6 places where a top wire touches a partition's inner Metal2 or Metal3 at its pin edge, 1 short
               (job_data[34] with job_data[35] of u_corr0)
  drc          4 spacing markers (M2.b, M4.b) at the same edges, 1,736 s; the partition and the SRAMs are black boxes there
  rtl          hresetn was described as synchronous in design.json; the fabric registers take it asynchronously
  mutants      24 of 30 (bar 26), as before
  passed       design, size, bench, coverage, equiv, structure, crossings, placement, macros, grid, routing, antenna,
               power (236.86 mW), ir, corners, parasitics, constrained, sdc, exceptions, gatesim, levels
               (each but design, size, bench and coverage first failed on its stale pending row, which said the
               top was not routed)

Our own checks on the final database: ``check_floorplan.tcl`` meets every target (outline 1.511, channel 29.76 um, spine 181.44 um, bank channels 61.92 um, 20 chains of one clock each, signals up to Metal5); the scan shift simulation passes all 20 chains of the final netlist (partition chains of 1,014 and 1,015 flops, core chains of 1,294 to 1,296, the fabric chain of 180); flat timing across both levels with every SPEF read reports setup +0.330 ns at slow and hold -0.061 ns at fast, 53 partition port bits below their budget (worst margin -0.045 ns at u_corr1's ld_rsp_data[21], fast), a clock spread of 1.651 ns at slow over both levels' registers, and every bank clocked after its capture registers, by 0.14 to 0.51 ns at slow.

Causes read from the reports and the layout:

- The touches, the short and the DRC markers lie along the partitions' pin edges. The partition's abstract cut its obstructions back to halfway between the die edge and the core, and the partition's own wires in that strip were then open to the top's router.
- The SRAM input slews: the nets from the column's feeds to bank pins up to 780 um away; the repair on global routes had met them before the diodes and the hold buffers came, and the ECO's buffer beside a driver does not shorten a wire.
- The hold miss at bank 1 and the late bank clocks: the tree balanced each bank's clock pin against every other sink, and the mend put chains of up to five feed buffers on some clock nets, because a feed legalized a few microns west of the column's edge counted as in a channel again (``channel_feed_25921086063`` and its four neighbours on bank 0's and 1's clock).

Run r8 (flow at c3b5a8f) answers each cause: the abstract covers the whole block but a window of one spacing round each signal pin on its own layer; each bank's clock pin joins the net that feeds its capture gate once the tree is built; cells for the column go 10 um inside it and a pin east of the banks' edge counts as in the column; the ECO judges hold at every loaded corner and the libraries' slew and load limits, and its repair path runs repair_design. The partition's views were written again with the new abstract (its database, timing views and sign-off are unchanged; its ECO still passes its database through). design.json now describes ``hresetn`` as an asynchronous reset, as the plan has it (cleared directly, release timed against ``hclk``); the rtl check then passes on r7's netlist.

Run r8 (flow at c3b5a8f, against the partition's new abstract) went the whole way:

.. list-table::
   :header-rows: 1

   * - stage
     - r7 (4ba648d)
     - r8 (c3b5a8f)
   * - clock tree: setup / hold (ns, estimated)
     - -0.351 / -0.044
     - -0.453 / +0.030, 8 bank clocks joined to their capture gates' feeds, 11 nets mended
   * - global route: overflow; setup / hold after repair (ns)
     - 0; -0.006 / -0.032
     - 0; -0.389 / -0.003
   * - detailed route (s), violations
     - 1,875, 0
     - 1,591, 0
   * - extracted before the ECO: setup / hold (ns)
     - -0.453 / -0.244
     - -0.774 / -0.067
   * - ECO: gates buffered, nets routed again, time (s)
     - 238, 18,753, 2,554
     - 218, 18,035, 1,949
   * - sign-off setup (ns)
     - +0.330
     - -0.234, one endpoint (crn_valid to u_dispatch/answer_full_reg)
   * - sign-off hold (ns)
     - -0.122 (slow), -0.061 (fast)
     - -0.027 (typ), -0.069 (fast), 2 to 4 endpoints between load crossbar registers
   * - sign-off electrical
     - 36 slew, 11 load, 2 fanout
     - 8 slew (banks 6 and 7's A_DIN[5], 1.112 ns against 0.595), 2 fanout
   * - sign-off LVS, DRC
     - 6 touches and a short; 4 markers
     - LVS and DRC pass (DRC 2,042 s)
   * - banks clocked after their capture registers (flat timing)
     - 8 of 8, by 0.14 to 0.51 ns
     - 0 of 8; each bank leads by 0.80 to 0.83 ns at slow
   * - flat timing: setup slow / hold fast (ns); port bits below budget
     - +0.330 / -0.061; 53, worst -0.045 (u_corr1 ld_rsp_data[21], fast)
     - -0.042 / -0.069; 7, worst -0.070 (u_corr2 job_valid, slow)
   * - scan shift on the final netlist, check_floorplan
     - 20 of 20 chains; every target
     - 20 of 20 chains; every target

The abstract's windows cured LVS and the bank clocks now lead their capture registers. The remaining misses are small in count but not closed: one setup path from the corner-valid input, whose budget counts from the mean clock arrival while its register is clocked 0.37 ns early; hold on a few scan paths inside the load crossbar, which the ECO's full reroute moved after it had repaired hold; one feed to two bank data pins; two gated-clock root buffers at a fanout of 16; one clock pin at 179 ps of slew at typ. The r8 sign-off was a whole run and is recorded in ``runs/signoff.csv``; its verdict and the pending rows are in the README and ``signoff/pending``. The extracted setup before the ECO was worse than in r7 (-0.774 against -0.453 ns) while the global-route estimate was -0.389 ns: on the top's long nets the estimate and the extraction still part by 0.4 to 0.5 ns, and an ECO that routes every net again ends wherever the new routes fall. Reading that gap, rather than another ECO round, is the next step.

Not run or not checked
----------------------

- A whole sign-off run of the top: DRC and the other checks ran as two ``--only`` runs, which give no verdict and were not recorded in ``runs/signoff.csv``.
- ``make signoff`` from a clean checkout; every stage ran through make one level at a time.
- A second make, started by mistake in the same folder while the partition's route ran, rebuilt the partition's stages up to global route with 6 threads and began a route of its own before it was stopped; that route's log overwrote part of the running route's log. The running route had read its input before. Place, clock tree and global route were then rebuilt with 8 threads and gave the same global-route database byte for byte, and every later stage's input hash matches its stamp.
