Slew limit and table models
===========================

The partition was closed with ``sg13g2_buf_4`` driving every input, but r17's top drives the partition pins with up to 1.549 ns at slow (``pin_slew_r17.rst``), and the partition's Liberty views had single-valued checks. We wrote the drive down as a slew limit, made the views into tables of transition, and gave the top's flow repeaters at the pins. The partition's views were rebuilt, and the partition's own databases came out byte for byte those of r16. The top was built twice with the repeaters. The first build's first global route overflowed, and the second, r18, stopped in its global route stage.

Slew limit
----------

The abstract stage drives every input of the routed partition with ``sg13g2_buf_4`` and 50 um of the top's wire, with the buffer's own input at the result, and takes the worst pin (derivation in the plan, section Timing and power budgets)::

  [INFO FLW-0035] input slew limit at slow: 0.070 ns, from 0.065 ns with 9.7 fF of wire
  [INFO FLW-0035] input slew limit at typ: 0.040 ns, from 0.040 ns with 8.7 fF of wire
  [INFO FLW-0035] input slew limit at fast: 0.025 ns, from 0.025 ns with 7.6 fF of wire

With an ideal edge at the buffer's input the figures barely move (0.064 and 0.024 ns). ``repair_design`` refuses the fast limit once a design-wide limit is set as well, as in the global route step. It then judges the least limit of all corners against what its buffers reach at the slow corner (``RSZ-0090 ... 0.025ns. Best achievable transition time is 0.029ns``). The top's flow therefore reads a copy of the fast view without the limit.

Timing models
-------------

``write_timing_model`` leaves the derates out. At ``job_data[26]`` its setup was 0.28 ns where the derated path gives 0.43 ns (slow, fall). The checks are now read from the port slacks at each point of a 9 by 12 grid of clock and input transitions, and merged into tables by ``flow/liberty_tables.py``. The model check against flat timing of r17 (``scripts/model_timing.py``) reads:

.. list-table:: Partition model against flat timing of r17 (setup at slow, hold at fast)
   :header-rows: 1

   * - views
     - optimistic figures
     - largest optimism
     - largest pessimism
   * - r17's, single values
     - 1,197
     - 0.596 ns, u_corr1 ``job_data[43]``
     - 2.897 ns, u_corr0 ``rst_n``
   * - tables, with derates
     - 830
     - 0.132 ns, ``scan_in``
     - 3.277 ns, u_corr0 ``rst_n``
   * - tables, budgets from flat timing's reference
     - 201 over 0.02 ns
     - 0.042 ns, u_corr0 ``scan_out[0]``
     - 3.277 ns, u_corr0 ``rst_n``

The second and third rows differ in the check, not the model. Flat timing counts the port budgets from the register nearest the mean of both levels' registers. The model session sees only the top's, whose mean was 0.07 ns earlier at fast. The check now counts from the top register nearest flat timing's reference, which is 0.002 ns off at fast but 0.046 ns off at slow, where the top has no register near the partitions' arrival. That offset is most of the remaining ``scan_out`` figure. The rest, 0.02 to 0.028 ns of setup at most inputs, follows from the clock pin. The view carries the partition's whole clock net as a lumped 146 fF, so the top's buffer at ``clk`` is slower than it is with the net's resistance, and the capture clock is read late. ``rst_n`` is pessimistic because the views are written with ``test_mode`` free, so its test bypass to every clear is timed in function mode too.

The top's own views were made the same way on r17's database (``top_model_r17.rst``). There they are nowhere optimistic by more than 0.0003 ns.

Repeaters and the first global route
------------------------------------

Each partition input but ``clk`` gets an ``sg13g2_buf_4`` and then an ``sg13g2_buf_16`` at the pin, just outside the partition's halo, at first after global placement. On r17's placement this brought 539 of 544 pins within the slow limit; a ``buf_16`` alone left 275 over it, and ``repair_design`` with the limits alone left 528. The top was then rebuilt from its floorplan (commit 97e1895 with the flow of 1429993). At its placement no partition pin was over the slow limit (worst 0.045 ns on placement estimates), and the clock tree passed, but the first global route ended with congestion::

  Metal2          275251        109930           39.94%             1 /  5 / 4414
  Metal3          343002        157437           45.90%             8 /  1 / 19237
  Total          1484416        460711           31.04%            20 / 17 / 26851
  [ERROR GRT-0116] Global routing finished with congestion.

Of 15,405 congested cells, 14,821 have no capacity at all (over the partitions and banks), where nets went round the real congestion. That sits where the column meets the spine (x 800 to 1,100 um, y 1,000 to 1,200 um), among the load crossbar's, band buffer's and ``ld_rsp_data`` nets, and most partition pins of u_corr0 and u_corr2 lie just east of it. Runs of the same floorplan in scratch folders, each to global route:

.. list-table:: First global route of the top
   :header-rows: 1

   * - repeaters
     - spread by incremental placement
     - layer adjustments Metal2 / Metal3
     - total overflow
   * - none
     - no
     - 0.3 / 0.3
     - 0 (19 s)
   * - ``buf_4`` and ``buf_16``
     - no
     - 0.3 / 0.3
     - 26,851
   * - ``buf_16``
     - yes
     - 0.3 / 0.3
     - 12,653
   * - ``buf_4`` and ``buf_16``
     - yes
     - 0.15 / 0.15
     - still in its congestion rounds after 25 of 50
   * - ``buf_16``
     - yes
     - 0.15 / 0.15
     - still in its congestion rounds after 35 of 50
   * - ``buf_4`` and ``buf_16``, set in at the floorplan
     - (placed with the rest)
     - 0.3 / 0.3
     - 0 (10 s)
   * - ``buf_16``, set in at the floorplan
     - (placed with the rest)
     - 0.3 / 0.3
     - 0 (19 s)

Set in after global placement, the repeaters raised the routed demand from 307,307 to 389,186 (one ``buf_16`` a pin), far more than their own nets (39 mm of Manhattan length from each repeater to its pin). The incremental placement moved the spine's own logic to make room: the nets of ``u_dispatch`` and ``u_load_xbar`` grew by about 90 mm of half-perimeter length after the clock tree. Set in at the end of the floorplan step instead, before global placement, the repeaters are placed with the rest, and the demand is 314,085 with the pair. The flow does that from f105387.

Run r18
-------

The top was then built again from its floorplan (f105387, 8 threads), with the repeaters set in at the floorplan step. It was stopped in its global route stage.

.. list-table:: Top flow figures, r18 against r17 (ns, the flow's own sessions)
   :header-rows: 1

   * - step
     - r18
     - r17
   * - clock tree: setup, slow / hold, fast
     - -0.018 / +0.017
     - -0.533 / +0.030
   * - first global route: overflow; setup / hold before repair
     - none (usage 314,085); -0.597 / -0.196
     - none
   * - global route stage, after repair: setup / hold
     - -10.686 / -0.261, 576 slew violations
     - -0.248 / +0.025

The congestion map at the end of the stage (``priego_sde_grt_congestion_r18.png``) is hottest where the column meets the spine and the middle gap. The worst path after repair (``priego_sde_grt_paths_r18.txt``) crosses ``u_load_xbar/_2526_`` (``sg13g2_o21ai_1``), which drove 0.86 pF with a 12.75 ns edge. The legalization of the global route stage had set it 117 um south of its place after the clock tree, at the column's west edge (814, 941 um), while its two loads stand in the spine at (1,083, 1,085 um). Two scratch runs of the same stage did not end either. Without repeaters, on the same views, its repair left -1.046 ns, and the incremental global route after that repair had not ended after an hour. With one ``buf_16`` a pin, the repair left -1.857 ns, and the run was stopped in the same route. So the stage's repair and legalization on the new views do not converge, with or without the repeaters, and the cause has not been found. r17's global route stage ran on the old views. The flow has changed since in the tidy of f27fb06 (whose placement was rebuilt byte for byte) and in ``view_insertion``, which now reads the views' clock tree paths at a clock transition of 75 ps for the partitions' clock delays.

What was not done
-----------------

- No top was routed with the limit, so flat timing with the slew check, the model check and sign-off have not run on one. r18 stopped in its global route stage, and its databases are not kept.
- The ``crn_valid`` input path was read but not mended. In r17's flow sessions its capture registers in ``u_dispatch`` (``since_before``) led the flow's mean by only 0.11 ns, but at sign-off they were clocked 0.52 ns before the reference register that the input budget counts from, and a ``nand2b_2`` in the path drove 256 fF (0.91 ns).
- Release 1.1 was not made.
