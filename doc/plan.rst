Priego-SDE plan
===============

Priego-SDE matches image corners between the two eyes of a rectified stereo pair for the tracking processor of an ADAS front camera. The top level, ``priego_sde``, keeps the last 16 rows of both eyes in a band buffer of eight 512x64 SRAMs and hands each corner to one of four copies of the correlator partition, ``sde_correlator``. Each copy correlates an 8x8 left patch against 64 disparities of the right image, refines the best match to 1/16 pixel with three Lucas-Kanade steps and returns a 64-bit result. The kit is IHP SG13G2, the core clock is 120 MHz at the slow corner (1.08 V, 125 C) and the flow is our own Yosys and OpenROAD Tcl, driven by make.

The ports, registers and result word are given in the interface note. This plan gives the arithmetic, the schedule and the physical plan.

Arithmetic
----------

All arithmetic is integer and exact. The reference model (``model/sde_model_pkg.sv``) is the bit-accurate statement of this section.

Patch and band
~~~~~~~~~~~~~~

For a corner at (x, y), the left patch L[r][c] is the left pixel at row y - 3 + r and column x - 3 + c, for r and c from 0 to 7. The x gradient uses the left columns x - 4 to x + 5. The right band covers rows y - 3 to y + 4 and columns x - 67 to x + 5. The right window of disparity d is R_d[r][c] = right pixel at row y - 3 + r, column x - 3 + c - d, for d from 0 to 63.

Window sums
~~~~~~~~~~~

Over the 64 pixels of the patch:

- Sl = sum L, Sll = sum L^2 (once per corner)
- for each d: Sr = sum R_d, Srr = sum R_d^2, Slr = sum L * R_d

Sl and Sr are below 2^14, the other sums below 2^22.

Normalized score
~~~~~~~~~~~~~~~~

- cov = 64 Slr - Sl Sr (signed), varr = 64 Srr - Sr^2, varl = 64 Sll - Sl^2 (both at least 0, below 2^28).
- The score is 0 where cov <= 0, varr = 0 or varl = 0.
- Otherwise each of the three is normalized. For a positive v below 2^28, e(v) is the position of its leading one, and its 8-bit mantissa is m8(v) = v >> (e - 7) for e >= 7, else v << (7 - e), so 128 <= m8 <= 255. The reciprocal is rcp(v) = floor(65536 / m8(v)), from 257 to 512.
- For cov, e_c = e(cov) and its 12-bit mantissa is m12 = cov >> (e_c - 11) for e_c >= 11, else cov << (11 - e_c).
- q = (m12 * m12) >> 12, from 1,024 to 4,095.
- w = (rcp(varl) * rcp(varr)) >> 7, from 516 to 2,048.
- p = q * w.
- s = 2 e_c - e(varl) - e(varr) - 5. The score is p << s for s >= 0 and p >> -s for s < 0, saturated at 65,535.

The score approximates 65,536 cov^2 / (varl varr), the squared zero-mean normalized cross-correlation, with a relative error below 2 % for scores of 1,000 and above. Negative correlation scores zero and is never a match.

Peak and uniqueness
~~~~~~~~~~~~~~~~~~~

Scores are taken in order of d from 0 to 63. The peak is the first d with the highest score. The runner-up is the highest score at a d at least two away from the peak, and 0 if there is none. The unique flag is set when peak >= min_score and 256 runner-up <= ratio * peak, with min_score and ratio from the job.

A streaming form gives the same runner-up: keep the best score B at d_B, the runner-up U and the running maximum M of the scores up to d - 2. A new score s at d that exceeds B makes d the new peak and U = M. Otherwise, if d > d_B + 1, U = max(U, s).

Refinement
~~~~~~~~~~

The disparity is kept in 1/16 pixel as D, starting at 16 times the peak's d. G[r][c] = L(x - 2 + c) - L(x - 4 + c) on row r, the central difference of the left image at column x - 3 + c (range -255 to 255). H = sum G^2 over the patch, once per corner.

Each of three steps:

- for each patch pixel, t = 16 (x - 3 + c) - D, column a = t >> 4 (arithmetic), fraction f = t & 15, and the interpolated right value I = (16 - f) * right(a) + f * right(a + 1), in 1/16 units.
- e = I - 16 L[r][c], N = sum G * e (signed).
- if H = 0 the step is 0; otherwise k = min(floor((4 |N| + H) / (2 H)), 16) and the step is k with the sign of N.
- D = D + step, clamped to 0 to 1,023.

The result's disparity is D after the third step. The step is the inverse-compositional Lucas-Kanade update 2 N / H rounded to the nearest 1/16 pixel, since the template gradient is G / 2 and e is scaled by 16. Its columns stay inside the band: a runs from x - 67 to x + 4.

Result
~~~~~~

A correlated corner returns status MATCHED, the unique flag, D and the peak score, with x, y, parity and tag as offered.

Band buffer and load schedule
-----------------------------

Each eye needs 16 rows of 128 words, so the 4,096 words of both eyes fill the eight 512x64 banks exactly. A new row goes to the next of 16 row slots, by a line counter that runs on across frame starts, so it always replaces the oldest row. Slot s lives in bank s mod 8 at address {s[3], eye, word[6:0]}, and an 8-row band uses each bank once. The dispatcher keeps the slot of row 0 of the current frame and sends the slot of row y - 3 with the job. It also compares every row start against that slot for each job until the copy can no longer be reached, and the result merge turns the result of a job whose slot was taken into a STALE answer.

A band is 10 right words per row, since 73 columns fit in 10 words at any alignment, and 3 left words, since 10 columns can straddle three. The copy is 8 x 13 = 104 words.

The crossbar is a fixed time-division schedule. In cycle t at the SRAMs, instance i owns bank (t + 2i) mod 8, so the four instances never meet on a bank, and every bank is free every other cycle for the pixel writer. The owned bank advances by one each cycle, so an instance meets each row of its band once every 8 cycles and reads one word of it. A copy takes exactly 104 request cycles from any start. The pixel writer issues two words for every 8 beats and holds at most two, well within its four free cycles per bank in 8. In any cycle the four owned banks have one parity, so only one bank of each facing pair is read, and each pair drives a single 64-bit read bus out of its channel.

Schedule and throughput
-----------------------

Every job runs on a fixed schedule, so the dispatcher can keep each instance's occupancy without a signal back. The latency from the taking edge to the result is ``LAT`` = 4,096 / ``LANES`` + 340 cycles, 596 at 16 lanes and 852 at 8. Of this, ``JOB_DELAY`` (6) brings the job to the partition pins, ``RES_DELAY`` (6) takes the result from the partition pins to the top pins, and the partition has ``PART_LAT`` = ``LAT`` - 12.

.. list-table:: Partition budget at 16 lanes, cycles from ``job_valid`` at the pins
   :header-rows: 1

   * - step
     - cycles
   * - input register and job decode
     - 2
   * - copy, 104 requests at one a cycle
     - 104
   * - load round trip (``LOAD_DELAY``) and store write
     - 10
   * - correlation, 4 passes of 64 cycles back to back
     - 256
   * - last pass to the normalizer at one disparity every two cycles, and its pipeline
     - 40
   * - peak
     - 2
   * - three refinement steps
     - 130
   * - store hold, to the last refinement read
     - at most 560 (``JOB_HOLD``)

A job holds its store for at most ``JOB_HOLD`` = 4,096 / ``LANES`` + 304 cycles, and the lane array for at most ``JOB_LANE`` = 4,096 / ``LANES`` + 16. With two stores an instance takes a job every max(``JOB_LANE``, ``JOB_HOLD`` / 2) cycles: 280 at 16 lanes and 528 at 8. The four instances then give one corner every 70 block cycles at 16 lanes (1.7 million corners/s at 120 MHz, 70 x 16 = 1,120 against the limit of 1,200) and every 132 at 8 (1,056). The latency less 4,160 / ``LANES`` is 336 at 16 lanes and 332 at 8, against the limit of 380.

The normalizer takes one disparity every two cycles, so the 16 sums of the last pass drain in 32 cycles. At four cycles a disparity the drain would be 64 cycles, the store hold about 590 cycles and the interval 74 block cycles, too close to the limit.

The answer queue holds 16 corners. Each waits the whole latency, so it passes one answered corner per 37 cycles at 16 lanes, faster than the rated corner rate, and the source recovers after a burst.

Clocks, resets and crossings
----------------------------

The core clock ``clk`` (8.333 ns) and the fabric clock ``hclk`` (16.667 ns) are asynchronous. Both are 40 ns in scan shift.

- The core reset ``rst_n`` goes through ``sde_reset_sync`` and is released through the same number of flops to every instance, so all four leave reset in the same cycle. Inside the partition ``rst_n`` is registered like every port and then used as an asynchronous clear.
- ``hresetn`` clears the fabric logic directly. Its release is synchronous to ``hclk``, as AHB requires, and is timed as such.
- Configuration (CTRL, FRAME, THRESH) crosses from ``hclk`` to ``clk``, and STATUS, CORNERS and ANSWERED cross back, each through a four-phase request and acknowledge handshake that repeats without pause. Request and acknowledge each pass a two-stage ``sde_sync``. The data sits in copy registers with no reset that load only when a request rises, so a reset on either side never changes data that the other side may be sampling.
- After its own reset a requester waits for a low acknowledge before it starts. A receiver that finds the request high takes the held data and acknowledges it, so neither release order nor a reset in any phase of a transfer can stop a handshake.
- A round trip of a handshake is about 6 ``hclk`` and 6 ``clk`` cycles, some 18 core cycles. A write waits at most for the transfer in flight and then one more, so it is in force within 64 core cycles.

Scan and clock gating
---------------------

Every flop is a scan flop. Each partition has four chains, which the top wires to its chains 0 to 15 (chain 4i + k is chain k of ``u_corr``\ i). The top adds three chains of core flops (16 to 18) and one of fabric flops (19). A chain never mixes clock domains and never ends on a synchronizer's first stage. In test mode every clear net follows its reset pin, with the selection at the root of each clear net after the last reset flop, so shifting never disturbs a clear.

Clock gates sit on the lane array, the normalizer, the refinement, the band-buffer capture registers of each bank and the crossbar stages of each instance. They are the kit's ``sg13g2_slgcp_1`` behind ``sde_clock_gate``, with ``scan_en`` as test enable.

Timing and power budgets
------------------------

- The 512x64 bank gives read data 6.42 to 6.66 ns after its clock at the slow corner (the kit's Liberty). With a 5 % derate, 250 ps of uncertainty and the capture flop's setup, about 1.2 ns is left, so the capture register sits at the SRAM pins and the bank's clock must not arrive later than that register's.
- The 256x64 store reads in 5.15 to 5.39 ns, which leaves about 2.5 ns, and its data is also registered at once.
- In the partition the left-pixel broadcast and the accumulate loop are the long paths. The broadcast register is replicated for every group of four lanes, and the product is registered ahead of the accumulator so that the loop is one adder.
- Static IR drop is shared between the levels, 1.5 % in the partition and 1.5 % at the top, since their drops add.

Ports, drivers and loads
------------------------

Every input of both levels is driven by ``sg13g2_buf_4`` in the SDC, standing for the repeater that the SoC or the top puts at the pin, and every output carries 5 fF, standing for the next block's first buffer. The wire beyond that buffer is inside the port budget. The top's budgets are the specification's: pixels 3.3 ns in, corners 3.8 ns in and out, results 4.5 ns out, AHB 8.3 ns in and out, all counted from the mean clock arrival at the registers. ``hresetn`` is released on an ``hclk`` edge and is timed as an AHB input, so the fabric clears are checked for recovery and removal. ``rst_n`` is asynchronous and reaches only the reset synchronizer, which is bounded by one core period. In shift mode every port has 10 ns against its own clock at 40 ns.

The partition's budgets are our own. Every partition port is registered inside the partition, and the top drives or takes each one from a spine stage, so the period is split between the two sides.

.. list-table:: Partition port budgets, before revision (``clk`` 8.333 ns)
   :header-rows: 1

   * - ports
     - dir
     - max / min (ns)
     - reason
   * - ``rst_n``, ``job_valid``, ``job_data``, ``ld_bank``, ``ld_rsp_valid``, ``ld_rsp_data``
     - in
     - 2.5 / 0
     - the top's spine stage has 2.5 ns to the pin, and the partition the rest of the period to its port register
   * - ``job_error``, ``ld_req_valid``, ``ld_req_addr``, ``res_valid``, ``res_data``
     - out
     - 5.833 / 0
     - the port register must reach the pin within 2.5 ns, and the top has the rest to its spine stage
   * - ``scan_in``
     - in
     - 5.0 / 0
     - chain ends are wired straight to the top's pins, 1 ns at the top pin and up to 4 ns of wire
   * - ``scan_out``
     - out
     - 5.333 / 0
     - must leave within 3 ns, for 1 ns at the top pin and 4 ns of wire
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     - functional mode

In shift mode every partition port has 20 ns, half the 40 ns period on each side of the partition edge. The budgets are revised once, after flat timing with extracted parasitics in all four contexts.

We revised them from flat timing of run r14's routed top before its ECO (``scripts/flat_timing.sh`` on the extracted route, both levels' SPEF, all four instances at slow and fast). Only the input hold budget moved. Setup had at least 0.24 ns left at every input (u_corr1 ``job_data``, 2.259 ns at slow against 2.5) and 2.4 ns at every output, so the setup budgets stand. The revised input hold budget holds in shift mode too, since hold does not depend on the period.

.. list-table:: Partition port budgets, after revision (``clk`` 8.333 ns)
   :header-rows: 1

   * - ports
     - dir
     - max / min (ns)
     - flat figure behind the change
   * - ``rst_n``, ``job_valid``, ``job_data``, ``ld_bank``, ``ld_rsp_valid``, ``ld_rsp_data``
     - in
     - 2.5 / -0.25
     - inputs reached the pins up to 0.145 ns before the partition's mean clock (u_corr3 ``ld_rsp_valid`` at slow, -0.113 ns at fast; ``ld_bank`` -0.066 ns, ``job_valid`` -0.027 ns and ``rst_n`` -0.039 ns at fast), against a minimum of 0
   * - ``job_error``, ``ld_req_valid``, ``ld_req_addr``, ``res_valid``, ``res_data``
     - out
     - unchanged
     - only u_corr1 needed the outputs held past the budget's 0.05 ns (``ld_req_addr`` 0.182 ns and ``res_data`` 0.071 ns at slow), because its clock led the other instances' by 0.61 ns; the top's tree now balances the partitions' clocks instead
   * - ``scan_in``, ``scan_out``
     - in, out
     - unchanged
     - 0.098 ns of hold left at ``scan_in`` (u_corr2, fast) and 2.2 ns of setup; ``scan_out`` needs no hold after the clock

The input budget keeps about 0.1 ns beyond the worst flat figure. Both hold budgets at -0.25 ns were tried first: the partition's tree then added 380 hold buffers, and its global route after repair ended with congestion (GRT-0116). With the input budget alone the tree added 311 and the global route 129, and it routed without overflow. Across the partition edges the flat hold slack itself was positive in that run (0.205 ns in, 0.094 ns out, at fast); the budgets are checked again by flat timing of the rebuilt top.

The budgets hold only for the drive that the partition was closed to, so each input carries a slew limit beside them. It is not a budget revision, since it writes down the ``sg13g2_buf_4`` of the partition's SDC. The abstract stage derives it at each corner from the routed partition with its extracted parasitics. That buffer drives every input pin with 50 um of the top's wire (at the flow's per-corner wire capacitance) added to the pin's own load, and its own input is taken at the result, as in a chain of like repeaters. The worst pin sets the limit, rounded up to 5 ps.

.. list-table:: Partition input slew limit (every input but ``clk``)
   :header-rows: 1

   * - corner
     - worst transition (ns)
     - wire (fF)
     - limit (ns)
   * - slow
     - 0.065
     - 9.7
     - 0.070
   * - typical
     - 0.040
     - 8.7
     - 0.040
   * - fast
     - 0.025
     - 7.6
     - 0.025

The limit is the ``max_transition`` of each input pin in the partition's Liberty views, and flat timing fails on any pin over it.

Floorplan
---------

The outlines were fixed from the first synthesis (run records r1 and r2). At 16 lanes a partition came to 43,618 cells, 2.4 times the estimate, mostly because a lane maps to about 1,550 cells. We build 8 lanes, the setting in the accepted range nearest the 18,000-cell estimate: 30,553 cells and 444,693 um2, or 502,478 um2 once every flop is a scan flop.

Sizes after synthesis
~~~~~~~~~~~~~~~~~~~~~

The specification estimated 18,000 cells for a partition and 13,000 for the top. The sizes below replace those estimates. Cells are counted without the buffers that mapping leaves, and the top is synthesized with the partition as a black box.

.. list-table:: Cells after synthesis
   :header-rows: 1

   * - level
     - specification's estimate
     - first synthesis, 16 lanes (r1, 3201fa3)
     - first synthesis, 8 lanes (r2, f80e6cd)
     - latest synthesis
     - sign-off size limit
   * - ``sde_correlator``
     - 18,000
     - 43,618
     - 30,553
     - 31,297 (r6 at feaf103, the same up to r13)
     - 54,000 (1.5 x 36,000)
   * - ``priego_sde``
     - 13,000
     - 10,052
     - 10,093
     - 10,190 (r7 at 4ba648d, the same up to r13)
     - 39,000 (1.5 x 26,000)

At 8 lanes the partition's synthesized cells take 444,693 um2, and 502,478 um2 once every flop is a scan flop (r2). It grew with the path fixes in the RTL, to 30,579 cells in r3 and 31,139 cells with 4,059 flops in r5, and has stayed at 31,297 since r6. The top came to 10,202 cells in r6 and 10,190 from r7 on. The partition stays 1.7 times its estimate, and the top at 0.8 times its own.

Partition
~~~~~~~~~

- Starting utilization is the synthesized cell area with scan flops over the rows, that is the core less the two stores and their 15 um halos. At 52 % the rows need 960,000 um2, and with the top's ratio below the partition is 1,171.68 x 1,024.38 um (site grid 0.48 um, row grid 3.78 um). It measured 52.4 % at the first placement at 8 lanes and 53.3 % once the refinement gained its pipeline stage, within the 2 points we allow before the outline is redrawn.
- Store A (784.48 x 118.78 um) lies along the outer edge in R0 with its pins facing the logic. Store B lies along the spine edge in MX with its pins facing the logic. Both are pushed east, leaving 40 um at the east end of the spine edge and 317 um at the west end, against 80 um needed for the inputs.
- Every port is on the spine edge, on Metal2 and Metal4 in bit order: the inputs and the load request (which runs back toward the crossbar) in the west gap, the results, ``job_error`` and ``scan_out`` in the east gap.
- Signals route on Metal1 to Metal5. Power is on TopMetal1 straps (2.2 um on a 50.4 um pitch) over Metal1 rails, with Metal5 stripes across the stores' supply pins.

Top
~~~

- The band buffer is a column of four facing pairs on the west edge, bank 2k in R0 above bank 2k + 1 in MX, with their pins in a channel of about 62 um between them and about 40 um between pairs. The column is about 1,900 um tall and is centred on the spine. The pixel, corner, clock and reset pins pass between the middle pairs on Metal3 and Metal5, the only place where every layer crosses the column.
- The top column east of the banks is 200 um wide. About 310 nets pass north and south of the crossbar junction on Metal2 and Metal4 (four 64-bit read buses, the write word and the bank controls, with one read bus per facing pair). At a 0.48 um pitch on two layers and half the tracks in use they need about 150 um, and the column's own logic takes the rest.
- The spine between the partition rows is 181.44 um high. The east instances' load, job and result buses and the merge come to about 415 horizontal nets. At a 0.42 um pitch on Metal3 and Metal5 with half the tracks in use they need about 175 um, and the spine is the next row multiple.
- The plain channel between west and east partitions is 29.76 um, the largest site multiple within 30 um. It has about 70 horizontal tracks on each of Metal3 and Metal5 and carries nothing but the partitions' own edges.
- The partitions form a 2x2 array: ``u_corr0`` (north-west) and ``u_corr1`` (north-east) in R0, ``u_corr2`` and ``u_corr3`` in MX, so every pin edge faces the spine. The west instances sit about 150 um from the crossbar and the east ones about 1,350 um, which sets the wire stages for all.
- The die is 3,392.16 x 2,245.32 um, 7.62 mm2, with a ratio of 1.51: the bank column, its halo, the top column and the margins take 1,048.80 um of the width, the partitions and the channel the rest, and the two partition rows and the spine the height.
- Power is on TopMetal1 (2.2 um on 50.4 um) and TopMetal2 (4.0 um on 100.8 um). TopMetal2 joins the partitions' TopMetal1 pins through a macro grid, and Metal5 stripes cross the banks' supply pins. Beside the banks the grid generator leaves some crossings of a row's rail and a TopMetal1 strap without their via stack, among them the middle gap's VDD rail from the west edge to the column; the flow copies a stack onto each such crossing on a row's edge (``PDN_RAIL_VIAS``, after run r12's IR drop in the gap).
- The banks block Metal2 and Metal4 over their whole area, so no vertical wire can cross a bank, and the global router only searches near a net's own pins. West of the top column, a net may therefore reach only one place (a pair's channel or the middle gap) besides the column. The band buffer's cells that serve one bank pin are set beside it at placement: the tie cells of its test and mask inputs and the capture flop of each data output in the rows nearest the bank, the pair multiplexer of each bit midway between the two banks' capture flops, which face each other at the same x. The channels are fenced for placement, so that other units' cells stay in the column, and the middle gap, one row between the halos, holds only the buffers of the west ports, each at its pin, so that it drives the wire to the column itself (run record r9). At placement and at every legalization after it, a net that reaches two places gets a buffer for each place at the column's edge, or its driving buffer moves there. The top's scan chains sweep each channel from the column and back. The first global route of the top found its overflow over the banks (run record r6); with these rules it has none (run record r7).

Final floorplan
~~~~~~~~~~~~~~~

The table gives the floorplan of run r17, the run that is handed off. Each row names the run and the record that it was read from, so that a row can be replaced when a later run is recorded. A figure marked as derived or as from the floorplan script was not read from a committed record.

.. list-table:: Floorplan figures
   :header-rows: 1

   * - figure
     - value
     - run, commit
     - read from
   * - top die
     - 3,392.16 x 2,245.32 um, 7,616,485 um2, ratio 1.51
     - r17, closing run (fc6e6f5)
     - run table, sign-off figures (``die_area_um2``)
   * - top core
     - 7,522,375 um2, 3,372.96 x 2,230.20 um inside margins of 9.60 and 7.56 um
     - r17, closing run (fc6e6f5)
     - sign-off figures (``core_area_um2``); the sides from the flow settings
   * - partition die
     - 1,171.68 x 1,024.38 um, 1,200,246 um2
     - r16, closing run (unchanged since r7)
     - run table, sign-off figures of the partition
   * - top standard-cell area, placed
     - 473,355 um2
     - r17, closing run (fc6e6f5)
     - sign-off figures (``cell_area_um2``)
   * - top macro area
     - 6,001,801 um2 (eight banks of 784.48 x 191.34 um, four partitions)
     - 
     - derived from the macro outlines
   * - top utilization, cells and macros over the core
     - 86.1 %
     - r17, closing run (fc6e6f5)
     - sign-off figures (``utilisation_pct``)
   * - top starting utilization, cells with scan flops over the rows
     - 29.0 %
     - r2, f80e6cd
     - run record r2 (not recorded since)
   * - partition starting utilization
     - 53.3 %
     - r5, 651337d
     - run record r5
   * - partition standard-cell area, placed
     - 608,898 um2
     - r16, closing run (fc6e6f5)
     - sign-off figures of the partition
   * - outline ratio, plain channel, spine, bank channels
     - 1.511, 29.76 um, 181.44 um, 61.92 um
     - r17, closing run (fc6e6f5)
     - ``check_floorplan.tcl`` in the closing run's own checks

.. list-table:: Macro placement of run r17, lower-left corners, read from its routed DEF
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_corr0``
     - 1,009.44
     - 1,213.38
     - R0
   * - ``u_corr1``
     - 2,210.88
     - 1,213.38
     - R0
   * - ``u_corr2``
     - 1,009.44
     - 7.56
     - MX
   * - ``u_corr3``
     - 2,210.88
     - 7.56
     - MX
   * - banks 0 and 1
     - 9.60
     - 1,905.12 and 1,651.86
     - R0 and MX
   * - banks 2 and 3
     - 9.60
     - 1,421.28 and 1,168.02
     - R0 and MX
   * - banks 4 and 5
     - 9.60
     - 880.74 and 627.48
     - R0 and MX
   * - banks 6 and 7
     - 9.60
     - 396.90 and 143.64
     - R0 and MX

Up to r12 the middle gap between banks 3 and 4 was 35.46 um, one row between the halos, and the banks of the north half stood 30.24 um lower and those of the south half 30.24 um higher. From run r14 (commit 1671bc5) the gap is 100 um, and only its west 120 um is open to cells, so that the port buffers and repair on their nets find room beside the pins; with the whole gap open, legalization after the tree had filled it with the column's logic. The column is 1,952.82 um tall. The partitions did not move.

RTL freeze
----------

The RTL is frozen at commit be3b836, whose change (sizes above a word write all four byte lanes) came from the structure check, which found ``hsize[2]`` unread. After the freeze an RTL change needs a reason from a report, a review or a failing test. The top's RTL has changed once since, at commits 9318a4d and e986f56, for a failing test: a corner whose band a new row can reach during its copy is answered STALE (bench run ``row_overwrite``, which fails on the frozen RTL). The partition's RTL is as frozen. The bench reaches 99.7 % of lines and 99.0 % of branches in the partition and 99.8 % and 98.5 % at the top, and coverage runs in CI from the freeze on.

At the freeze the die is 3,392.16 x 2,245.32 um, 7,616,485 um2, as the partitions' starting utilization (52 % planned, 53.3 % measured) and the floorplan above give it.
