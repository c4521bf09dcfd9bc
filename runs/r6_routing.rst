r6: the partition routed, the top's first global route
======================================================

The partition was taken through global route with repair, detailed route, fill, extraction, GDS and views, and through a whole sign-off run, which ends OPEN: 27 checks pass (setup +0.550 ns, hold +0.011 ns, DRC, LVS, antenna, routing, IR drop 0.17 %, gate-level simulation, equivalence, crossings, mutants), and one SRAM output is over its load limit. The top got its clock tree and its first global route (R10). All runs used 8 threads, from the flow at the commit named in each row below.

Partition
---------

The first routed partition (commit feaf103) repaired on global routes from -0.658 to +0.010 ns of setup and from -0.127 to +0.023 ns of hold, routed with no violation in 1,935 s after one round of antenna diodes, and read +0.167 ns of setup once extracted by the flow. Sign-off on the same database then found three misses and nothing else:

::

  setup/func/slow_1p08V_125C: -0.495 ns, u_sums/corner_start_reg/Q to u_peak/runner_up[3]_reg/D; 16 of 8272 endpoints
  hold/func/fast_1p32V_m40C: -0.004 ns, u_copy/row_pipe[29]_reg/Q to u_store_a.u_macro/A_ADDR[6]
  capacitance/func/slow_1p08V_125C: u_store_a.u_macro/A_DOUT[6] 67.59 fF (at most 64)

Sign-off extracts with the same rules as the flow and then scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow had used the nominal figures at both. Its wire RC and its SPEFs are now scaled the same way at each corner (``read_wire_rc``, ``write_corner_spefs``).

With the scaled RC, the second route still missed setup by 0.242 ns once extracted. The worst path was the same, and the cause was placement: three single-drive gates of the peak unit (``u_peak/_1608_`` to ``_1610_``) stood 590 um from each other, so each drove 115 to 151 fF with a slew of 1.4 to 2.3 ns. Neither the kit's slew limit nor the setup repair on global routes caught them, because the estimate there read each stage about 0.1 ns faster than extraction.

The flow now tightens the slew limit to 1.0 ns for the repair on global routes (``GRT_MAX_SLEW``), so that such a gate gets a buffer before detailed routing, and holds 0.08 ns of hold margin there, since hold read 0.05 ns better on global routes than extracted.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - RC scaled
     - slew limit on global routes
   * - global route, after repair: setup / hold (ns)
     - +0.010 / +0.023
     - +0.026 / +0.018
     - +0.005 / +0.060
   * - detailed route (s), violations
     - 1,935, 0
     - 2,134, 0
     - 2,218, 0
   * - extracted by the flow: setup slow / hold fast (ns)
     - +0.167 / +0.012 (nominal RC)
     - +0.450 / -0.033 (with the slew limit), -0.242 / -0.042 (without)
     - +0.505 / +0.011
   * - sign-off setup / hold (ns)
     - -0.495 / -0.004
     - not run
     - +0.550 / +0.011
   * - sign-off capacitance at store A's A_DOUT[6] (limit 64 fF)
     - 67.59 fF
     - not run
     - 70.63 fF

The ECO stage (``flow/eco.tcl``) extracts the routed database and passes it on as routed if it meets timing, which the third route did. Otherwise it buffers every gate whose extracted slew exceeds 1.0 ns, repairs setup by sizing and hold by buffers, and legalizes the new cells with every other cell locked. On a copy of the second route this cleared setup (68 gates buffered) and hold (8 buffers) in the timer, but the detailed router could not read back wires it had written itself, first on nets that reach a port or a store pin and then on a clock net (DRT-1010, a diagonal step). The stage therefore routes every net again on the new global routes. That path has not been run to its end.

The first sign-off run of the third route found 9,637 minimum-area markers and 2 spacing markers that the router had not left: the ECO stage had written the database after extracting it, and extraction drops the router's patches. It now copies a database that needs no repair (commit bb089e9), and the figures in the third column are from the run after that fix, which ended SIGNOFF OPEN with electrical the only open check:

::

  capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store_a.u_macro/A_DOUT[6] 70.63 fF (at most 64)
  figures: setup_slack_ns 0.550, hold_slack_ns 0.011, clock_latency_ns 1.875, clock_skew_ns 0.269,
           port_skew_ns 0.152, power_mw 47.46, ir_drop_pct 0.17, router_violations 0, placed_cells 38,274

The repair on global routes leaves the nets that an SRAM output drives alone, and the flow's own reports showed this pin over its limit after global route and after extraction. A buffer at such a pin is the fix for the next run.

Top
---

The top was placed against the routed partition's views and its clock tree built (setup +0.063 ns, hold +0.030 ns at the tree against the first routed partition; +0.026 and +0.025 ns against the final one, in the run of make signoff). Its first global route did not converge: after 50 rounds it still overflowed by 6,893 edges, with usage at 27 % overall. The map below is of that route with 5 rounds and the clock nets' spacing rules removed.

.. image:: priego_sde_grt_congestion_r6.png

The column and the spine held. The overflow lay over the banks: 2,051 of the overflowing edges had no vertical capacity at all, and the nets on them were the write word, the pair read buses and the buffers that repair had placed in the gaps between pairs, at the x of the bank pins they served. A bank leaves neither Metal2 nor Metal4 free, and the router only searches close to a net's own pins, so it never found the way round through the column. We tried, each judged at global route on the same placement or on a new one:

.. list-table::
   :header-rows: 1

   * - attempt
     - overflow
   * - first route, capacity held back 0.65 / 0.5 / 0.15 / 0.15 on Metal2 to Metal5
     - 6,893
   * - less capacity held back (0.5 / 0.35 / 0.1 / 0.1), same placement
     - 2,840
   * - 0.3 / 0.3 / 0.05 / 0.05, same placement
     - 2,184
   * - gaps between pairs kept free of cells, a buffer for each channel on nets that reach more than one, chains that sweep each channel from the column; 0.65 / 0.5 / 0.15 / 0.15
     - 3,029
   * - nothing placed west of the column: the 1,784 tie cells of the banks' test pins could not be legalized, placement stopped
     - not routed
   * - gaps kept free, channels 100 um
     - 7,719
   * - gaps kept free, channels 60 um, 0.3 / 0.3 / 0.05 / 0.05
     - 774
   * - as above with the middle gap open for the west pins' buffers
     - 198

The last setting is committed (bdbeae0). The last three rows are diagnostic routes of 5 rounds with the clock nets' spacing rules removed; the flow's own global route on that setting did not end within 50 rounds and was stopped. Its remaining overflow is again over the banks, on the clock tree's delay buffers for the bank clocks and its capture-clock branches (nets ``delaynet_*_clk`` and ``clknet_*capture_clk*``), on pair read buses and on a few channel feeds. The tree builder places its buffers at the centre of each cluster of sinks, which can be over a bank, and they are then legalized into another channel. The top was not routed further in this run, so its detailed route, GDS, flat timing, scan shift on the final netlist and sign-off are open.

Not run or not checked
----------------------

- The top's detailed route and everything after it.
- Flat timing across both levels (it needs the top's SPEF) and the top's scan shift on a final netlist. Both scripts ran on earlier netlists while they were written: every chain of the top passed on its placed netlist, and the partition's four chains pass on the routed one.
- ``make signoff`` ran once, from the working tree of bdbeae0 with the partition already built: it placed the top against the new views, built its tree and stopped when its global route ended 50 rounds with overflow (the markers could not be written because of a quoting fault in ``flow/grt.tcl``, fixed in 3b12d9e). Sign-off and our own checks were not reached in that run; they were run one by one as described above.
- Our own checks on the routed partition: ``check_flow.tcl`` and ``check_floorplan.tcl`` pass (starting utilization 53.2 %, routing layers read from the routed wires), the scan shift simulation passes all four chains.
