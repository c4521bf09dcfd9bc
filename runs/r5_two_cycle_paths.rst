r5: interpolation and ratio product over two cycles
===================================================

The two setup groups that r4 left after global route were both logic that the RTL kept in one cycle. Commit 651337d splits them, and the partition was taken again from synthesis through global route (``make grt LEVEL=sde_correlator``, 8 threads).

- ``corr_refine`` registers the two interpolation products, (16 - f) times one pixel and f times the next, and adds them in the following cycle. Each refinement step takes 47 cycles instead of 46. The result still leaves at ``PART_LAT``, and the store is released by cycle 788 of ``JOB_HOLD`` (816) at 8 lanes.
- ``corr_peak`` registers ratio times each byte of a new peak score, two 8x8 products, and adds them in the last cycle before the compare, so no multiply follows a score's arrival.

The bench gives the same results and figures as before (latency 852, 132 block cycles per corner), the old and new units agree over 400,000 cycles of random input, and a 16-lane build passes every bench run. The partition grows to 31,139 cells (4,059 flops), and its starting utilization to 53.3 %.

.. list-table::
   :header-rows: 1

   * - figure
     - r4 (055c7c2)
     - r5 (651337d)
   * - placed setup WNS / TNS, slow (ns)
     - -0.111 / -0.789
     - -0.045 / -0.374
   * - after the tree: setup WNS, slow / hold WNS, fast (ns)
     - +0.103 / +0.030
     - +0.112 / +0.030
   * - register clock arrival, slow, min / mean / max (ns)
     - 1.800 / 2.060 / 2.161
     - 1.855 / 2.015 / 2.195
   * - after global route: setup WNS / TNS, slow (ns)
     - -0.816 / -16.506
     - -0.657 / -14.616
   * - after global route: hold WNS / TNS, fast (ns)
     - -0.058 / -0.376
     - -0.127 / -1.293
   * - global route overflow
     - 0
     - 0

After global route the worst paths are now the multipliers themselves:

::

  -0.657  u_refine/fraction[0]_reg -> u_refine/left_odd_q[11]_reg
  -0.628  u_window/right_pixel[3]_reg -> g_lane[0].u_lane/product[14]_reg
  -0.610  u_norm/operand_b[1]_reg -> u_norm/cross_product2[24]_reg

that is, the refinement's 8x4 products, a lane's 8x8 product and the normalizer's 14x14 product, each a single multiply between flops, which lose 0.6 to 0.8 ns to the routed wires and whose final adders synthesis maps as ripple chains. The hold misses are all band-store data pins fed from ``u_copy/store_wdata``, as in r4. The tree also reports one slew of 0.61 ns against the 0.60 ns limit at store B's ``A_WEN``. None of this has been repaired after global route yet, and no extraction has been run, so the routed figures are estimates from the global routes.
