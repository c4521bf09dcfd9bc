Partition pin slews and output loads in run r17
===============================================

Flat timing (``scripts/flat_timing.sh``) now measures the transition at every partition input pin and the load that every partition output drives in the top. It ran once on r17's final databases, both levels' netlists and SPEF, in both modes at both corners (91 s). The partition's views do not yet carry slew limits, so the run read copies of r17's views with an interim ``max_transition`` on every input pin but the clock: 0.10 ns in the slow view, 0.08 ns in the typical view and 0.05 ns in the fast view. The typical view is not timed here. These limits are interim, chosen only to exercise the check. The counts over them will change when the rebuilt views set the real ones, but the slews and loads on these databases will not.

An input's slew is the worst rise or fall transition at the leaf loads inside the instance on the pin's net. An output's load is the top net's wire capacitance from the top's SPEF plus the Liberty capacitance of the top's loads, against the 5 fF that the partition was closed with. Function and shift mode give the same slews, and flat timing exits 1 on the interim limits::

  input slew at func slow: worst 1.549 ns (u_corr1 job_data[18], limit 0.100 ns), 540 of 544 pins over their limits
  input slew at func fast: worst 0.825 ns (u_corr1 job_data[43], limit 0.050 ns), 535 of 544 pins over their limits
  top load of the outputs at slow: worst 42.9 fF (u_corr0 res_data[22]) against 5.0 fF assumed, 312 of 312 above it, 8 more open in the top
  FAIL  flat_timing: 540 input pins over their slew limit at func slow, as u_corr1 job_data[18] 1.549 ns against 0.100; ...

Its other figures are those of r17's record: setup +0.088 ns at slow, hold +0.020 ns at fast, and no port bit below its budget. At slow, 364 of the 544 input pins are above 0.3 ns and the median is 0.397 ns. At fast, 95 are above 0.3 ns and the median is 0.159 ns. The worst pin of each input port over its bits and the four instances:

.. list-table::
   :header-rows: 1

   * - port
     - bits x instances
     - slow (ns)
     - fast (ns)
   * - ``job_data``
     - 60 x 4
     - 1.549
     - 0.825
   * - ``scan_in``
     - 4 x 4
     - 1.089
     - 0.737
   * - ``test_mode``
     - 1 x 4
     - 0.882
     - 0.593
   * - ``ld_rsp_data``
     - 64 x 4
     - 0.777
     - 0.262
   * - ``scan_en``
     - 1 x 4
     - 0.707
     - 0.274
   * - ``ld_rsp_valid``
     - 1 x 4
     - 0.694
     - 0.234
   * - ``ld_bank``
     - 3 x 4
     - 0.676
     - 0.238
   * - ``job_valid``
     - 1 x 4
     - 0.503
     - 0.172
   * - ``rst_n``
     - 1 x 4
     - 0.333
     - 0.157

The ten worst pins at slow are on three ``job_data`` nets. Each of them runs from one ``u_dispatch`` register to the same bit of all four instances and one load more, with no buffer on it. For bits 0 and 18 that load is a scan input in ``u_load_xbar``, and for bit 26 a hold delay cell in ``u_dispatch``. The distance is Manhattan, from the driver's pin to the partition pin. The length is the routed centre line of the whole top net, which the four instances share. The slew is set mostly by the register driving the whole net, 0.45 pF in all at slow by ``report_net``, so the far instances see 1.549 ns and the near ones 1.431 ns.

.. list-table::
   :header-rows: 1

   * - pin
     - slew (ns)
     - top driver
     - distance (um)
     - net routed (um)
   * - u_corr1 ``job_data[18]``
     - 1.549
     - ``u_dispatch/job_data[18]_reg/Q`` (sg13g2_sdfrbpq_2)
     - 1,245.9
     - 1,620.1
   * - u_corr3 ``job_data[18]``
     - 1.549
     - the same
     - 1,325.4
     - 1,620.1
   * - u_corr2 ``job_data[18]``
     - 1.432
     - the same
     - 138.0
     - 1,620.1
   * - u_corr0 ``job_data[18]``
     - 1.431
     - the same
     - 58.5
     - 1,620.1
   * - u_corr1 ``job_data[0]``
     - 1.407
     - ``u_dispatch/job_data[0]_reg/Q`` (sg13g2_sdfrbpq_2)
     - 1,312.7
     - 1,592.4
   * - u_corr3 ``job_data[0]``
     - 1.406
     - the same
     - 1,263.4
     - 1,592.4
   * - u_corr2 ``job_data[0]``
     - 1.364
     - the same
     - 71.2
     - 1,592.4
   * - u_corr0 ``job_data[0]``
     - 1.363
     - the same
     - 120.5
     - 1,592.4
   * - u_corr0 ``job_data[26]``
     - 1.313
     - ``u_dispatch/job_data[26]_reg/Q`` (sg13g2_sdfrbpq_2)
     - 699.9
     - 1,584.8
   * - u_corr2 ``job_data[26]``
     - 1.313
     - the same
     - 552.6
     - 1,584.8

Every one of the 312 outputs that the top connects drives more than the 5 fF that the partition assumed. The least is 6.0 fF at u_corr1 ``res_valid``, and the median is 16.5 fF at slow and 14.1 fF at fast. ``res_data[62]`` and ``res_data[63]`` are open in the top at all four instances. The worst at slow:

.. list-table::
   :header-rows: 1

   * - output
     - slow (fF)
     - fast (fF)
   * - u_corr0 ``res_data[22]``
     - 42.9
     - 34.9
   * - u_corr0 ``res_data[24]``
     - 41.8
     - 34.0
   * - u_corr2 ``res_data[34]``
     - 35.6
     - 29.2
   * - u_corr2 ``res_data[20]``
     - 35.5
     - 29.1
   * - u_corr3 ``res_data[45]``
     - 34.6
     - 28.3

The worst of the other output ports at slow is 18.0 fF for ``ld_req_addr``, 16.7 fF for ``ld_req_valid``, 15.6 fF for ``job_error``, 14.6 fF for ``scan_out`` and 13.8 fF for ``res_valid``.

The bad-input case ``tests/cases/flat_timing_slew_over.sh`` ran once and passed in 172 s. With a limit of 0.001 ns, flat timing failed with all 544 input pins over it. With 10 ns it found none over, and it passed. With r17's own views, which have no ``max_transition``, flat timing stops at once: 136 input pins have no max_transition in the slow and the fast view. It stops the same way on a missing view and on a missing top database. Neither sign-off nor the timing model ran again. The model's reader of the port table was checked on the new table, and it gives the same figures as on r17's.
