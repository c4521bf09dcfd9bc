Run r14: room at the west pins, an ECO that keeps the router's wires, revised partition budgets
=============================================================================================

Run r14 is the top built from 1671bc5 through detailed routing (8 threads), with the partition rebuilt from its sources first (byte for byte as in r7). Its ECO and final stages ran from 2aa2167. Three changes over r13:

- The gap between the middle bank pairs, where the 56 west pins stand, is 100 um instead of 35 um, and only its west 120 um is open to cells (``FLOORPLAN_PIN_GAP``, ``FLOORPLAN_PIN_ROOM``). In r13 the gap's one free row was full of port buffers, so legalization set the ECO's delay cells 800 um away in the column. A first try opened the whole gap, with a placement blockage of 40 % density over it: the detailed placer treats such a blockage as hard, and the port buffers went to the bank channels (y 861 and 1,383 um instead of about 1,100). A second try opened the whole gap without a blockage: legalization after the tree moved 1,072 column cells into it, up to 780 um from their neighbours, and the tree's setup read -1.507 ns (TNS -113.6 ns) against r13's -0.984 ns. With the rest of the gap blocked, the gap holds the 55 port buffers at their pins and nothing else.
- The port nets are left out of repair (FLW-0045, first written after r13).
- The ECO no longer routes every net again. A diagnostic on the partition's routed database found the cause of DRT-1010: the ECO extracted the database in the session that it then edited, and OpenRCX rewrites the wires it extracts. With ``extract_parasitics`` in the session, the router rejected its own wires at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(148.8, 0.84) end=(148.32, 1.26), layer Metal2 on net ld_req_addr[3]
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(342.045, 122.43) end=(342.24, 123.06), layer Metal3 on net net211

  With the extraction in a session of its own (``flow/extract.tcl``), one hold buffer and its 6 nets routed clean in 403 s at 4 threads, and 18,356 touched nets read back without an error. The ECO now runs in two rounds, each on a checkpoint extracted in its own session: the first repairs as before and routes the touched nets again, the second repairs hold alone on the new routes and gives a delay cell to any endpoint that repair leaves under the margin.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r13
   * - clock tree: setup, TNS / hold (ns, estimated)
     - -0.558, -5.20 / +0.030
     - -0.984, -5.49 / n.a.
   * - global route: setup, TNS / hold (ns, estimated); overflow; time
     - -0.141, -0.45 / +0.058; none; 225 s
     - -0.523, -0.55 / +0.057; none; 328 s
   * - detailed route: violations; antenna rounds; time
     - 0; 2; 5,089 s
     - 0; n.a.; 1,943 s
   * - extracted before the ECO: setup / hold (ns)
     - +0.088 / -0.209 (292 endpoints)
     - -0.037 / -0.043

The detailed route took 2.6 times as long as r13's. Its last violations sat at the west edge of the column just south of the pin gap (x 800 to 850 um, y 950 to 1,000 um), where the global route's congestion map is over 90 % on the lower layers (``runs/priego_sde_grt_congestion_r14.png``).

ECO, first attempt. The extracted hold pass inserted no buffer: it resized one cell and left -0.066 ns at ``u_load_xbar/return_data[81]_reg/SCD`` (RSZ-0064). That endpoint is a scan input whose launch register, ``u_res_merge/west_data[47]_reg``, is clocked 0.40 ns before it at fast (1.592 ns against 1.994 ns), with nothing between Q and SCD. The passes on estimates then buffered 184 long wires and 354 nets for slew and load, resized 3 cells for setup and inserted 81 hold buffers. Only the 3,078 touched nets lost their wires, all of them in the crowded corner above: the router started from 26,272 violations and still had 6,460 after five iterations and 70 minutes, two cores busy. The run was stopped there. The ECO now routes every net again when more than ``ECO_REROUTE_ALL`` (500) nets are touched, and the second round gives each hold endpoint left by repair a delay cell before its pin (FLW-0050), where setup at slow allows.

Partition budgets. Flat timing of the extracted route, before the ECO, in all four contexts (``scripts/flat_timing.sh``), gave the figures behind the revision in ``doc/plan.rst``: inputs reach the partition pins up to 0.145 ns before the partition's mean clock (u_corr3 ``ld_rsp_valid``, slow), so the input hold budget is now -0.25 ns. The same tables show the clock spread: 1.793 ns at slow over both levels' registers, with u_corr1's registers 0.61 ns ahead of the other instances' (means 3.391 ns against 4.004 to 4.100 ns) and 0.73 ns ahead of the top's (4.124 ns). The tree builder reaches u_corr1's pin early on the global routes already (1.74 ns against 2.27 to 2.39 ns), while the placement estimates that the tree is built on show the four pins within 0.17 ns of each other. The flow now delays each partition's clock pin to the top registers' mean less the insertion delay of the partition's view, on estimates after the tree and again on the first global routes (FLW-0037); on r14's tree it would add 10 buffers. That change is not run yet.

Flat timing lists the partitions' stores as clocked 0.27 ns after their capture registers (``sram_clock`` rows, LATE), while the partition passes sign-off. Both are right about the timing: the partition's own tree clocks its two stores 0.27 ns after the registers that take their read data, in r7 and in every context alike, and the partition's sign-off times those read paths with that skew and finds them met. The rule that a bank must lead its capture registers is the top's, made for the band buffer's banks whose read paths had no slack for a late clock (run r7); flat timing applied it to every SRAM. Its verdict for a partition's stores is now taken from the read paths' slack.

A first revision set both hold budgets to -0.25 ns. The partition's tree then added 380 hold buffers, and its global route after repair ended with congestion (GRT-0116). With the input budget alone the tree added 311 hold buffers and the global route 129, and it routed with no overflow; the ECO buffered 75 long wires and routed 317 touched nets again in 583 s, and its second round found setup +0.367 ns and hold +0.027 ns with no repair.

Run r15 is the partition on the revised budgets, built from its sources in a clean clone of 90355aa (8 threads) and judged by a whole sign-off run (``signoff run -j 6 --record``). The clone has no lock to compare, so ``lock`` reads N/A there; ``signoff lock`` passes in the project. Its figures are below; its worst paths were replaced by r16's::

  SIGNOFF PASS sde_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.55947 hold_slack_ns=0.026755 cell_area_um2=6.1119e+05 power_mw=47.549 ...

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r7
   * - sign-off setup at slow / hold at fast (ns)
     - +0.559 / +0.027
     - +0.514 / +0.007
   * - cell area (um2); power (mW); IR drop
     - 611,190; 47.55; 0.171 %
     - 606,935; 47.47; 0.17 %
   * - DRC, LVS
     - pass, pass
     - pass, pass

The top has not been built on r15's views yet, so its flat timing against the revised budgets is still to come.

ECO, second attempt. With the 500-net threshold the first round routed every net again. Its detailed route started from 23,753 violations, against 14,679 in the route stage, and did not converge: 14,922, 13,635, 8,394, 7,825, 7,315 and 7,174 after seven iterations and about 115 minutes, where the route stage had 645 at that point. It was stopped there, and its second round, the final stage and the sign-off run did not run on r14. Both attempts put the same 184 long-wire buffers, 428 slew and load buffers (repair on placement estimates with the 1.3 wire scale) and 81 hold buffers into the corner of the column and spine that was already the route stage's last hot spot. The next step is to repair slew and load in the ECO only on nets that the extraction finds over their limits, and to give that corner room at placement, before the ECO routes again. DRC has therefore still not run on a database with the added rail via stacks, and IR drop has still not been solved for VSS with them.

Run r16 is the partition again, from e994238, in the same clone: the input pins on the south edge now get their antenna diodes fixed in the first or second row under the pin, so that each protects the gates from the pin's own metal. Before, legalized among the cells at the pins, 28 of the 70 diodes on Metal2 pins were joined to their gates only through a higher metal, which the kit notes' stricter antenna deck does not count; with stubs standing for the top's wires on a copy of the partition's GDS, that deck found 54 gates over a ratio of 220, and none with the change. Its ECO needed no repair (setup +0.464 ns, hold +0.020 ns extracted). The whole sign-off run (``signoff run -j 6 --record``) ended::

  SIGNOFF PASS sde_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.45291 hold_slack_ns=0.019502 cell_area_um2=6.089e+05 power_mw=47.49 ...

Its IR drop is 0.171 % and DRC and LVS pass. ``scripts/strict_antenna.sh`` on its GDS alone (370 s): no gate over 220. That run sees only the partition's own wires; the stricter deck has not run on a top GDS built on these views. The worst paths of r16's sign-off are in ``sde_correlator_signoff_paths.txt`` (written by ``scripts/path_excerpt.py``).

The stricter deck through ``scripts/strict_antenna.sh`` on a top GDS streamed from r14's routed database (before its ECO, 759 s) found 5 partition input gates over 220, all hold delay cells behind Metal2 pins: u_corr2/hold5218 at ``ld_rsp_data[37]`` (479), u_corr1/hold5022 at ``ld_rsp_data[9]`` (459), u_corr3/hold5022 (328), u_corr0/hold5232 at ``job_data[47]`` (294) and u_corr1/hold5233 at ``job_data[45]`` (243). Each gate met its pin on Metal2 or Metal3 while its diode, legalized 29 to 43 um away, met it on Metal3 or Metal4. With r16's partition GDS swapped into the four instances (the pins are the same), the deck found none (776 s). A top built on r16's views has not run.
