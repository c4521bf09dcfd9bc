The top's Liberty views on run r17
==================================

``scripts/top_views.tcl`` now writes the top's views as ``flow/abstract.tcl`` writes the partition's: a timing model for each of 10 clock transitions (0.01 to 0.8 ns), the checks read from the port slacks at every point of the 10 by 12 grid of clock and input transitions (0.01 to 1.6 ns) with the input delay and the uncertainty at zero, and ``flow/liberty_tables.py`` merging both into tables. Both clocks take the same transition at a point, and each arc is indexed by its own clock's. The fast view takes the earliest clock-to-output delays. There is no ``max_transition``, since the top's SDC sets no slew limit. The SDC's port delays are left out of a copy that the session reads, with its drivers, because they count from a reference register and OpenSTA can neither replace nor unset such an input delay. ``scan_en`` is the one input that the model checks against both clocks, so a check line can now name its clock, and ``liberty_tables.py`` uses that line for the arc of that clock. Lines without a clock are read as before. Rebuilt from the partition's points, its four views (r17's) came out byte for byte the same.

It ran on copies of r17's final database and SPEF, with r17's partition views, one openroad session for each corner on one thread, the three side by side. Each took 188 to 191 s. A session that loads the top and writes a single model takes about 10 s. The views have the arcs of the earlier views: 124 setup, 123 hold, 116 clock-to-output and four clock tree paths. The recovery and removal checks of ``hresetn`` and ``rst_n`` come out of ``write_timing_model`` as ``setup_rising`` and ``hold_rising``. The views were not read by sign-off. ``make top-views`` was not run.

With the derates at 1.0 and the transitions at 0.2 ns (clocks) and 0.05 ns (inputs), 490 of the 491 slack-based checks matched ``write_timing_model``'s own scalars to within 0.01 ps, at both slow and fast. The exception is the setup of ``rst_n``: 6.850 ns against the model's 2.895 at slow, and 2.611 against 0.820 at fast. The SDC bounds that path with a max delay that ignores clock latency, and ``write_timing_model`` subtracts the capture latency anyway. The view keeps the max delay's meaning: the path and the recovery time, checked against ``clk``, with no removal check, since hold from ``rst_n`` is false. The falling ``rst_n`` paths under the same max delay end at gate inputs and antenna diodes, not at checks, and the view has no arc for them.

``scripts/top_model_check.py`` times a harness of the view against the top's own session. That session reads the SDC as it stands, in function mode, with each port at the transition that its ``sg13g2_buf_4`` gives. The driver's delay is left out, and the input constraint is read as the period less A + S (setup) or A less S (hold), from the arrival and slack at the port. The check covers setup at slow and hold at fast, each at the driver's transition and at 0.3 and 0.8 ns, plus the clock-to-output delays at 5 fF. It found nothing optimistic::

  top model against the top at 1901 port figures (setup at slow, hold at fast), 3 top figures not compared
  largest input optimism +0.0002 ns at hwdata[21] rise (setup, slow, input transition driver), top path at u_ahb_regs/reg_ratio[5]_reg/D
  largest input pessimism -6.1390 ns at rst_n rise (setup, slow, input transition driver), top path at u_core_reset_sync/held_reg/RESET_B, path delay
  largest output optimism +0.0003 ns at res_data[15] rise (earliest output, fast, input transition driver), top path at u_res_merge/res_data[15]_reg/Q
  largest output pessimism -0.0015 ns at res_data[23] rise (latest output, slow, input transition driver), top path at u_res_merge/res_data[23]_reg/Q
  top_model_check: the model is nowhere optimistic (tolerance 0.020 ns), table in .../top_model_ports.csv

The one large figure is ``rst_n``. The view is written with ``scan_en`` and ``test_mode`` free, as the partition's is, so its ``rst_n`` check includes the test-mode bypass to every core clear: 7.170 ns against 1.031 ns in function mode, where ``rst_n`` reaches only the reset synchronizer. All other differences are below 1.5 ps. They come from linear interpolation between the grid's 0.2 and 0.3 ns clock transitions: ``clk``'s buffer gives 0.225 ns rising and 0.186 ns falling at slow. With both clocks set to 0.2 ns, a grid point, the slow figures fell to within 0.5 ps. The three figures not compared are ``rst_n`` falling at each transition. ``scan_en`` and ``test_mode`` are constant in function mode, so the view's checks on them were not compared. The typical view is not checked. The check took 44 s on two threads.

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - setup at slow, top (ns)
     - optimism (ns)
     - hold at fast, top (ns)
     - optimism (ns)
   * - ``pix_*``
     - 20
     - -2.448 to -0.715
     - -0.0009 to -0.0008
     - 0.856 to 1.468
     - 0.0000
   * - ``crn_valid``, ``crn_data``
     - 33
     - -2.712 to 0.115
     - -0.0012 to -0.0006
     - 1.087 to 1.487
     - 0.0000 to +0.0002
   * - AHB inputs and ``hresetn``
     - 47
     - 0.094 to 2.639
     - -0.0002 to +0.0002
     - -0.370 to 0.042
     - 0.0000
   * - ``scan_in``
     - 20
     - -2.503 to 0.563
     - -0.0010 to 0.0000
     - -0.129 to 1.434
     - 0.0000
   * - ``rst_n``
     - 1
     - 1.031 to 1.276
     - -6.1390
     - no check
     - no check

The optimism is the top's setup less the model's, or the model's hold less the top's. A negative figure is pessimism. The outputs' clock-to-output delays (116 bits, both edges) range from -0.0015 to +0.0003 ns.

The bad-input case ``tests/cases/top_model_check_wrong_corner.sh`` gives the fast view for both corners. It ran once and passed in 92 s: the check failed at 49 port bits, with setup optimism of 1.565 to 1.674 ns at ``hresetn`` and up to 0.571 ns at ``haddr``, against 0.0002 ns with the right views. The check also ends with a FAIL line and exit 1 on a missing database, on a three-second time-out of its sessions, and on a cut Liberty file.
