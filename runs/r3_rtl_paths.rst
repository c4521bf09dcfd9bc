r3: partition paths cut in the RTL
==================================

Run r2 left three groups of partition paths short at placement, each caused by logic that the RTL put in one cycle. They were fixed in the RTL (commit 055c7c2) and both levels were placed again.

- ``corr_job`` compared its lane counter with zero in the cycle that accepts a job, about twelve gate levels, and the acceptance then fanned out as the copy start. It now keeps a lane-free flag that is set as the counter steps from one to zero, so it equals the compare a cycle early.
- ``corr_peak`` multiplied the ratio by the peak and compared with the runner-up in the cycle before ``done``. It now keeps the top 16 bits of ratio times the running peak beside the peak, loaded with it, so the last cycle only compares.
- ``corr_norm`` selected its shared 12x12 multiplier's operands behind a wide multiplexer whose select was a clock-gate enable. Both operands are now registers and the select sits behind the multiplier.

The ports behave as before. The top bench gives the same results and figures (latency 852, 132 block cycles per corner), and the old and new units, run side by side for 400,000 cycles of random input within the units' schedule rules, never differed.

.. list-table::
   :header-rows: 1

   * - path
     - r2 (ns)
     - r3 (ns)
   * - ``u_job/lane_wait`` to ``u_copy/word``
     - -0.123
     - met
   * - ``u_peak/peak_score`` to ``u_peak/unique_flag``
     - -0.120
     - met
   * - ``u_norm/u_gate_stage7.enable`` to ``u_norm/product7``
     - -0.024
     - met
   * - partition WNS / TNS
     - -0.123 / -0.520
     - -0.111 / -0.789
   * - top WNS / TNS
     - -0.024 / -0.024
     - -0.024 / -0.024

The partition's worst paths are now the 14x14 multiplier of ``corr_norm`` (``operand_b`` to ``cross_product2`` and ``right_square3``, -0.111 ns) and the refinement's interpolation (``pixels`` to ``interp_even``), both through adders that synthesis maps as ripple chains. TNS grew because more endpoints now sit just below zero behind the one multiplier. Both are within the 0.42 ns allowed at placement, and a faster final adder in synthesis is the next step there. The top is unchanged, since its RTL did not change and the partition's port timing stayed within its budgets.
