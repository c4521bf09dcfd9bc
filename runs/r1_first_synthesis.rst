r1: first synthesis at 16 lanes
===============================

The full RTL was synthesized at both levels with ``LANES`` = 16, the partition alone and the top with the partition as a black box (``make synth``). Cells are counted by unit without the buffers that mapping leaves, since repair rebuilds those.

.. list-table:: Partition, 16 lanes
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - ``corr_lane`` (16)
     - 24,791 (1,549 each)
     - 2,496
     - 10,400 (650 each)
   * - ``corr_norm``
     - 4,213
     - 427
     - 2,500
   * - ``corr_refine``
     - 5,069
     - 372
     - 2,300
   * - ``corr_sums``
     - 3,182
     - 717
     - 500
   * - ``corr_window``
     - 3,050
     - 655
     - 800
   * - ``corr_peak``
     - 1,431
     - 87
     - 500
   * - ``corr_copy`` and ``corr_job``
     - 1,325
     - 477
     - 900
   * - ``corr_result``
     - 442
     - 130
     - 600
   * - partition glue
     - 115
     - 1
     -
   * - total
     - 43,618
     - 5,362
     - 18,500

.. list-table:: Top, partition as a black box
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - ``sde_dispatch`` with the 16-entry answer queue
     - 3,612
     - 1,447
     - 1,200 and the queue
   * - ``sde_load_xbar``
     - 2,732
     - 981
     - 3,500
   * - ``sde_pix_in``
     - 1,185
     - 325
     - 900
   * - ``sde_res_merge``
     - 882
     - 477
     - 1,300
   * - ``sde_band_buffer``
     - 820
     - 524
     - 2,200
   * - ``sde_ahb_regs`` and ``sde_cfg_cdc``
     - 795
     - 301
     - 1,800
   * - reset and glue
     - 26
     - 11
     - 2,100
   * - total
     - 10,052
     - 4,066
     - 13,000

The partition came out at 2.4 times the plan's estimate. Most of the gap is in the lanes: each holds 159 flops (the registered products, three accumulators and the holding bank that lets passes run back to back) and two 8x8 multipliers, and IHP's cells are small, so a lane maps to about 1,550 cells against 650 planned. ``corr_sums`` keeps the 64 gradients for the refinement in flops, which the plan did not count. The top is under its estimate because the band buffer has no write-data registers of its own and the glue is small.

Decision: ``LANES`` = 8, the setting within 8 to 16 that comes nearest 18,000 cells per partition. At 8 lanes the partition synthesizes to 30,553 cells (r2), still 1.7 times the estimate and within the limit of 1.5 times the planned 36,000 that sign-off allows. The bench at 8 lanes gives a latency of 852 cycles and 132 block cycles per corner, so both locked goals hold (852 - 520 = 332 against 380, 132 x 8 = 1,056 against 1,200). The lane count halves the block's rate to 0.9 million corners per second.

At 16 lanes the placed partition missed by 0.132 ns (TNS -0.602 ns) and the top by 0.164 ns (TNS -0.834 ns), both within the 0.42 ns allowed at placement.

Not checked in this run: the saving that moving the gradients into the spare half of each band store would give (about 1,100 cells).

The partition's placed figures of this run came from a working tree between commits 3201fa3 and 2bff3e4, while the partition's timing edits were landing, so they cannot be rebuilt to the digit. The top's are from 3201fa3.
