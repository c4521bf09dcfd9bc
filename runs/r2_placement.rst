r2: outlines and placement at 8 lanes
=====================================

With ``LANES`` = 8 (r1) the outlines were fixed from the synthesized area and the plan's floorplan, and both levels were placed (``make place``, 4 threads).

Outline
-------

The partition's cells take 444,693 um2 after synthesis and 502,478 um2 once every flop is a scan flop. For 52 % starting utilization the rows, that is the core less the two stores and their 15 um halos, need 960,000 um2. The top's width is the bank column, its halo, the 200 um top column and the margins (1,048.80 um together) plus two partitions and the 29.76 um channel, and its height is two partitions and the 181.44 um spine plus margins (196.56 um). Asking for a ratio of 1.5 with that area gives a partition about 1,172 x 1,023 um, which we put on the site and row grids as 1,171.68 x 1,024.38 um. The first top floorplan at 3,362.40 um wide stopped with

::

  [ERROR FLW-0006] the top column is 170.60 um wide, 200 wanted

because the channel had been counted twice as margin, so the top is 3,392.16 x 2,245.32 um (ratio 1.51). The bank column of four facing pairs is about 1,900 um tall and fits.

.. list-table::
   :header-rows: 1

   * - figure
     - sde_correlator
     - priego_sde
   * - die (um)
     - 1,171.68 x 1,024.38
     - 3,392.16 x 2,245.32
   * - starting utilization (cells with scan flops over rows)
     - 52.4 %
     - 29.0 %
   * - cells, no buffers
     - 30,553
     - 10,093
   * - placed WNS / TNS, slow (ns)
     - -0.123 / -0.520
     - -0.024 / -0.024
   * - scan chains
     - 4 (``scan_in[3:0]``)
     - 16 to 18 on ``clk``, 19 on ``hclk``

Timing
------

The partition misses on three groups of paths, each within the 0.42 ns allowed at placement:

::

  -0.123  u_job/lane_wait[0]_reg -> u_copy/word[1]_reg
  -0.120  u_peak/peak_score[15]_reg -> u_peak/unique_flag_reg
  -0.024  u_norm/u_gate_stage7.enable_reg -> u_norm/product7[22]_reg

The first is a counter compare in ``corr_job`` of about twelve gate levels that then fans out as the copy start, the second is the uniqueness test's 8x16 product and compare in one cycle, and the third is a clock-gate enable register with a large load. All three are RTL fixes (registering the compare a cycle ahead, splitting the product over the peak unit's two cycles, duplicating the enable). The top misses only by 24 ps, on the frame-start flag of ``sde_pix_in`` that selects every bit of the two hold words.

The 8-lane partition first ran with the 16-lane outline (1,361.28 x 1,156.68 um, 40.7 % utilization). Its global placement reported 5.7 % overflowed routing tiles, and the run was stopped once the outline was known to be wrong.

Not run: clock tree, hold, global route, IR drop. The top was placed against the partition's abstract and timing model written from this placed partition, so its port paths into the partition are estimates.
