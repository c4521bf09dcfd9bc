r4: partition clock tree and global route
=========================================

The partition of r3 (commit 055c7c2 RTL) was taken through the clock tree and global route with the new ``cts`` and ``grt`` stages (``make grt LEVEL=sde_correlator``, 4 threads, 72 s and 95 s). Detailed routing was not started.

Clock tree
----------

The tree keeps IHP's fanout limit of 8 (sink clusters of 8, buffers every 100 um), and each of the 15 clock gates gets its own subtree. After the tree the SDC is read again, so the port budgets follow the mean clock arrival, and setup and hold are repaired at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup WNS / TNS, slow (ns)
     - +0.103 / 0
     - -0.816 / -16.506
   * - hold WNS / TNS, fast (ns)
     - +0.030 / 0
     - -0.058 / -0.376
   * - register clock arrival, slow, min / mean / max (ns)
     - 1.800 / 2.060 / 2.161
     -
   * - register clock arrival, fast, min / mean / max (ns)
     - 0.915 / 1.014 / 1.079
     -
   * - clock tree cells
     - 1,426 (1,020 buffers and 406 dummy loads)
     -
   * - design area
     - 779,389 um2 (66 %)
     -

The registers' arrivals spread by 0.36 ns at slow and 0.16 ns at fast. ``report_clock_skew`` reads 1.733 ns, but it pairs a register with a clock gate's own clock pin, so the spread above, taken from the register pins, is the figure that counts. The builder chose ``sg13g2_buf_16`` for every clock buffer, which costs about 57,000 um2; smaller buffers were not tried.

Global route
------------

With adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the router ended with no overflow on any layer after nine extra passes. Against the capacity the adjustments leave, Metal2 is 63.9 % used, Metal3 53.0 %, Metal4 21.5 % and Metal5 10.7 %, and the wire length is 2.20 m against a placed half-perimeter length of 1.39 m. The congestion map (``sde_correlator_grt_congestion.png``, the held-back capacity counted as used) shows the wires gathering along store B's pin edge, most at its west end where the inputs arrive, and in the east pin gap beside it.

Timing after global route
-------------------------

::

  -0.816  u_refine/pixels[9]_reg -> u_refine/interp_even[10]_reg
  -0.789  u_norm/score[5]_reg -> u_peak/allowed[14]_reg
  -0.634  u_refine/pixels[9]_reg -> u_refine/interp_even[11]_reg

Both setup groups are logic that the RTL puts in one cycle: the refinement's interpolation (two 8x4 products and their sum, 37 levels, mapped as ripple adders) and the peak unit's ratio product, which r3 moved onto the cycle in which a score arrives. They lose about 0.9 ns to the routed wires, and nothing on them is congested. All 27 hold misses are the band stores' ``A_DIN`` pins, fed straight from ``u_copy/store_wdata``.

A trial outside the flow repaired setup and hold on a copy of the global-routed database and routed it again: setup -0.101 ns (TNS -0.119), hold -0.003 ns, still without overflow. The repair is not part of the flow yet, and the two setup groups call for RTL changes first.
