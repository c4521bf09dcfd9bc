Run r17: the top on the revised partition, with balanced partition clocks and an ECO on extracted values
=======================================================================================================

Run r17 is the top built on run r16's partition views (e994238). The partition's databases were taken over from r16's build, and every stage of it reported its inputs unchanged at HEAD; its ECO stage ran again after each change to ``flow/eco.tcl`` and gave the same database and views, byte for byte. The top ran from its floorplan through detailed routing with the flow of 0f3d90d (8 threads). That flow includes the first run of the partition clock balancing (FLW-0037). The ECO and final stages then ran with the flow of fc6e6f5. Three ECO attempts failed before that; each failure and its fix is a commit and is described below. The figures marked "flow" are the flow's own reports; sign-off figures are in the closing run's record below.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r14
   * - clock tree: setup, TNS / hold (ns, flow, estimated)
     - -0.533, -2.91 / +0.030
     - -0.558, -5.20 / +0.030
   * - partition clock leads before their delay buffers (FLW-0037), after the tree / on the first global routes
     - u_corr0 +0.253 / +0.017, u_corr1 +0.330 / +0.526, u_corr2 +0.137 / +0.101, u_corr3 +0.179 / +0.021 ns; 9 and 6 buffers
     - not run
   * - global route: setup, TNS / hold (ns, flow, estimated); overflow; time
     - -0.248, -0.27 / +0.025; none; 314 s
     - -0.141, -0.45 / +0.058; none; 225 s
   * - detailed route: violations; antenna rounds; time
     - 0; 3; 3,663 s
     - 0; 2; 5,089 s
   * - extracted before the ECO: setup / hold (ns, flow, slow and fast)
     - +0.214 / -0.169 (331 endpoints under the 0.1 ns margin)
     - +0.088 / -0.209 (292 endpoints)
   * - ECO: cells added or resized; nets routed again; antenna rounds; time
     - round 1: 230; 459 (the touched nets); 2. Round 2: 17; 34; 2. 1,228 s in all
     - did not converge, stopped
   * - final: setup / hold (ns, flow)
     - +0.210 at slow / +0.100 at fast
     - n.a.

The worst setup path on the global routes ran from the ``crn_valid`` port to ``u_dispatch/count_taken_reg``. It crossed a chain of 18 ``rebuffer`` cells that the hold repair had strung on the input path. Once extracted, setup read +0.214 ns. The route's last violations again sat where the column meets the spine (``priego_sde_grt_congestion.png``, r17's map). It took 3,663 s, against r14's 5,089 s.

Clock balancing. Flat timing of the final database reads the partitions' register clock means at slow as 4.273, 4.169, 4.262 and 4.180 ns (u_corr0 to u_corr3), and the top's registers' as 4.094 ns. In r14, u_corr1's mean had been 0.61 ns ahead of the other instances (3.391 ns against 4.004 to 4.100). Over all clock sinks of both levels the spread is 1.777 ns at slow (r14: 1.793 ns). Most of it is the banks' lead over their capture registers, which is by design (SRAM sinks 2.930 to 4.418 ns). Over registers alone the spread is 1.019 ns.

ECO. Four attempts ran on r17's routed database:

1. ``make final`` with the ECO of 2acdbaa, which repairs on the extracted values (commit fff7197). The first round added 229 hold delay cells and no long-wire or slew buffer. Its incremental global route then ended congested (GRT-0116). A diagnostic that printed every cell's move found the cause in legalization, which had taken delay cells far from where repair set them:

   - 16 cells on the west input paths had been set in the blocked part of the pin gap, and were moved about 250 um into the bank channels (for example ``u_dispatch/hold7010`` from (450, 1,119) to (455, 858) um);
   - cells in the full spine were moved up to 140 um.

   Unlocking the cells around each new one (a second diagnostic) did not help. Those 16 delay cells still went into the channels, and 843 old cells moved, touching 1,920 nets.
2. A new cell that repair sets inside a placement blockage now moves to its input's driver before legalization, and the incremental global route allows congestion (a6f9b09). The 16 cells went to their port buffers in the open west part of the gap. The 459 touched nets then routed to 0 violations in 2 minutes 16 seconds. The antenna repair's own global route, which did not allow congestion, then made the router refuse the guides (DRT-0352).
3. With ``repair_antennas -allow_congestion``, round 1 routed to 0 violations through two antenna rounds. Round 2 found setup +0.208 ns and hold -0.036 ns extracted. It gave 4 endpoints a delay cell, among them ``u_load_xbar/return_data[81]_reg/SCD``, the scan input that repair leaves in every run (RSZ-0064). Its 10 nets routed clean. Final: setup +0.210 ns, hold +0.100 ns (flow). The whole top sign-off run on this database ended SIGNOFF FAIL, and it was stopped in DRC once its other checks had reported:

   - slack, electrical and ir failed only on pending rows under which nothing failed any more (setup, hold, slew, load, VDD drop), so the rows went;
   - LVS stopped because the main build had no sign-off report of the partition: r16's report had stayed in its clone;
   - mutants read 25 of 30 (see below).

   Flat timing of that database found 4 port bit rows below budget. All were ``ld_rsp_valid`` at u_corr1 and u_corr3, hold at slow, in both modes: -0.317 and -0.338 ns against the -0.25 ns budget. The partition clocks, delayed to the top's mean, now arrive after that input. The partition's view holds an input only to its own registers, so repair never sees the budget; the flat hold slack of those paths was +1.14 ns.
4. The ECO's second round now holds each partition input to its hold budget from the partition's SDC (801f6e6). It counts the budget from the partition's clock pin plus its view's insertion delay at each corner, and it gives a delay cell to each input under the budget plus the hold margin, where setup allows. It found 12 such inputs, ``ld_rsp_valid`` at u_corr1 and u_corr3 0.142 and 0.161 ns short. The ECO's measure is 0.025 ns kinder than flat timing's, because it takes the middle of the view's clock tree paths and not the registers' mean; the 0.1 ns margin covers that. Round 2 routed 34 nets to 0 violations through two antenna rounds. Final: setup +0.210 ns at slow, hold +0.100 ns at fast (flow).

Flat timing of the final database (``scripts/flat_timing.sh``, both levels' netlists and SPEF, all four instances at slow and fast):

- flat setup +0.088 ns at slow and hold +0.020 ns at fast, in function mode;
- every partition port bit in all four contexts within its revised budget, at both corners and in both modes. The least hold margin is +0.072 ns at u_corr3 ``ld_bank[0]`` (slow), and the least setup margin +0.646 ns at u_corr2 ``job_data[10]``;
- every bank ahead of its capture registers.

The table is ``r17_ports.rst`` (least margin per port) with every bit in ``r17_ports.csv``, both generated by ``scripts/flat_timing.tcl`` on this database.

Timing model against flat timing (``scripts/model_timing.py``, the partition's Liberty views in the top, the top's SPEF, against the flat table above):

- the largest difference is 2.897 ns at u_corr0 ``rst_n`` (setup, slow), where the model is pessimistic;
- setup: the model is optimistic at 810 of 856 pin figures, by up to 0.596 ns at u_corr1 ``job_data[43]``. This is the cause measured on r14 (1.47 ns of input slew at u_corr2 ``job_data[26]``, against which the model's single-valued setup constraints are blind). The slews were not measured again on r17;
- hold: the model is optimistic at 387 of 856 figures, by up to 0.076 ns at u_corr0 ``ld_rsp_valid`` (fast).

The script exits 1 on any optimistic pin, at a tolerance of 0. The LEF abstract passes ``scripts/check_abstract.py`` against the partition's GDS and at its four placed instances in the top's GDS and DEF.

The kit notes' stricter antenna deck (``scripts/strict_antenna.sh``) ran on the GDS of attempt 3, since attempt 4 added only 12 delay cells and their nets. It found no gate over a ratio of 220 and four gate shapes between the kit's 200 and 220 (899 s). The closing run ran the deck on both final GDS again.

Mutants at the top. signoff 1.6d sets aside, by its rule, a survivor whose change shows only at a RAM's idle pins, in unused reads or in scan mode, if a proof settles it in time. For the peak search's corner-start mutant in u_corr3, that proof took 33.4 s of CPU in a run of the mutants check alone, and ran out at the 38 s limit in the whole run. With the mutant set aside and another drawn, the bench caught 26 of 30. Left a survivor, the bench caught 25 of 30, against a bar of 26. Raising the top's ``patience`` from 3 to 6 (fc6e6f5) did not lift that limit: the proof ran under ``prlimit --cpu=38`` at both. The closing run and CI on aecd090 made the set-aside; the first release attempt on aecd090 did not (25 of 30) and was stopped. The limit turns on machine load, which the design cannot change, so ``signoff/pending`` holds a ``tool:`` row for the top's mutants, with the argument that the mutant changes no port, and ``patience`` is back at 3.

Closing run. ``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of fc6e6f5, with an empty home folder and 8 threads; its build folder held the databases above. Every stage of both levels reported its inputs unchanged. The run took 3,397 s and ended::

  SIGNOFF PASS sde_correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS priego_sde: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  own-checks: PASS  every own check passed
  make signoff: PASS  both levels signed off and every own check passed

``lock`` is not applicable in the clone, which has no lock beside it. ``signoff lock`` passes in the project. Its figures, recorded in ``signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - top (r17)
     - partition (r16's databases)
   * - setup at slow / hold at fast (ns)
     - +0.194 / +0.100 (hold at slow +0.244)
     - +0.453 / +0.020
   * - IR drop, static (VDD and VSS); power
     - 0.18 % (2.13 mV); 239.58 mW
     - 0.17 % (2.06 mV); 47.49 mW
   * - DRC; LVS; routing
     - 0; pass; 0 violations
     - 0; pass; 0 violations
   * - clock latency; skew; port skew; clock pin slew
     - 4.094 ns; 1.019 ns; 0.612 ns; 48.5 ps
     - 1.868 ns; 0.272 ns; 0.163 ns; 61.6 ps
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 28 of 30 / 19 of 20
   * - cell area (um2); utilization
     - 473,355; 86.1 %
     - 608,898; 67.3 %

The own checks, all passing:

- ``check_flow.tcl`` and ``check_floorplan.tcl`` on both final databases;
- the stricter antenna deck on both final GDS: none over 220; the partition has no gate at 200 or above, the top 4 shapes between 200 and 220 (363 s and 651 s);
- the reset simulation (2 of 2);
- scan shift through the 4 partition chains and the top's 20;
- flat timing, with 0 port bits below budget.

The excerpt is ``make_signoff_fc6e6f5.txt``, and the worst sign-off paths per mode and corner are in ``priego_sde_signoff_paths.txt``.

The hand-off (``make handoff RUN=r17``) was built from the same databases in the project checkout at fc6e6f5: 43 files with a manifest of checksums, the commit and the run.
