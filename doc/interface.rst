Priego-SDE interface
====================

Priego-SDE takes a rectified stereo pixel stream and a stream of corners, and returns one 64-bit result for every corner it accepts, a fixed number of core cycles later. This note gives what is seen at the ports and registers of the top level, ``priego_sde``, and of the correlator partition, ``sde_correlator``. The arithmetic behind a result is in the plan (section "Arithmetic").

Cycles are counted in rising edges of ``clk``. "At edge k" means sampled at that edge. Constants in capitals are those of ``sde_pkg`` and are given here for ``LANES`` = 16.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted and released asynchronously
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - one pixel of each eye in this beat
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - left pixel [7:0], right pixel [15:8]
   * - ``pix_sol``
     - in
     - 1
     - ``clk``
     - first beat of a line, counts only with ``pix_valid``
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame (also a line start), counts only with ``pix_valid``
   * - ``pix_fid``
     - in
     - 1
     - ``clk``
     - frame parity, read with ``pix_sof``
   * - ``crn_valid``
     - in
     - 1
     - ``clk``
     - a corner is offered
   * - ``crn_data``
     - in
     - 32
     - ``clk``
     - the corner (table below)
   * - ``crn_ready``
     - out
     - 1
     - ``clk``
     - the offered corner is taken at this edge; driven by a register
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result in this cycle
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - the result (table below); zero when ``res_valid`` is low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 60 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted asynchronously and released on a rising edge of ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     -
     - scan chains; chain 4i + k is chain k of ``u_corr``\ i, chains 16 to 18 are core flops of the top, chain 19 its fabric flops

Corner and result words
-----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - corner (``crn_data``)
     - result (``res_data``)
   * - [9:0]
     - x, column of the corner
     - x, as offered
   * - [20:10]
     - y, row of the corner
     - y, as offered
   * - [21]
     - frame parity
     - frame parity, as offered
   * - [31:22]
     - tag
     - tag, as offered
   * - [34:32]
     -
     - status code
   * - [35]
     -
     - unique flag
   * - [45:36]
     -
     - disparity in 1/16 pixel, unsigned 6.4
   * - [61:46]
     -
     - score, squared normalized correlation in unsigned 0.16, saturated at 65,535
   * - [63:62]
     -
     - zero

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - MATCHED
     - correlated; disparity, score and unique flag are valid
   * - 1
     - DISABLED
     - ``CTRL.enable`` was 0 when the corner was judged
   * - 2
     - PARITY
     - the corner's frame parity is not that of the current frame
   * - 3
     - BORDER
     - the patch or the search window leaves the frame
   * - 4
     - STALE
     - a row of the patch has been overwritten, or the core has not yet seen a whole frame since its reset

An answered corner (any status other than MATCHED) has disparity, score and unique flag zero.

Pixel port
----------

Every beat with ``pix_valid`` high carries one left and one right pixel of the same column. The beat with ``pix_sof`` high is row 0, column 0 of a frame, whether or not ``pix_sol`` is also high, and ``pix_fid`` in that beat becomes the current frame parity. A beat with ``pix_sol`` high starts the next row at column 0. Later beats of a row take the next columns. Beats at column ``FRAME.width`` or beyond are ignored. Pixels are written in whole words of 8 columns, so a row that ends early keeps the old contents of its unfinished word and of the words after it. Pixels are never back-pressured.

Rows are written into a ring of 16 row slots that runs on across frame starts, so every new row replaces the oldest one. A row counts as complete once its pixel at column ``FRAME.width`` - 1 has been received, or once the next row has started. Let R be the number of rows of the current frame that have started. A frame has at most 2,047 rows. A row completion or a frame start is seen by the corner port for corners accepted 16 or more edges after the beat, and never for corners accepted before it. Such events are seen in the order of their beats, and a corner never sees an older state than a corner taken before it. The same holds for register writes.

Corner port
-----------

A corner is taken at an edge where ``crn_valid`` and ``crn_ready`` are both high. The source must hold ``crn_valid`` and ``crn_data`` until then. ``crn_ready`` is a register that rises only after the offered corner has been judged, so at most one corner is taken in any three cycles. A corner offered in every cycle is taken at that rate, and ``crn_ready`` is low in between. A corner first offered at edge n that can be taken then is taken at edge n + 2.

The offered corner is judged in this order, with W = ``FRAME.width``, H = ``FRAME.height`` and R as above:

#. ``CTRL.enable`` is 0: answered DISABLED.
#. the core is resynchronizing after its reset (below): answered STALE.
#. parity differs from the current frame's: answered PARITY.
#. x < 67, x + 5 > W - 1, y < 3 or y + 4 > H - 1: answered BORDER.
#. y - 3 < R - 15: answered STALE.
#. row y + 4 is not yet complete: the corner waits, with ``crn_ready`` low.
#. otherwise it is correlated, once an instance can take it. Until then it waits with ``crn_ready`` low.

A corner taken for correlation at edge k is answered STALE all the same if the row that replaces its row y - 3 in the ring starts at edge k + 104 or earlier. Rows that end early can bring two row starts within a few edges, and the new row's first words then reach the band before the copy has read it. Such a corner has the latency of any other result and counts as taken for correlation, not as answered.

An answered corner waits with ``crn_ready`` low while the answer queue holds ``ANSWER_DEPTH`` (16) corners. A queue entry is freed when its corner leaves the queue, 6 edges before its result reaches the pins, and an answered corner waiting for the entry is taken at that edge at the earliest. The thresholds and ``CTRL.enable`` used for a corner are those in force in the core when it is judged, one edge before the edge that takes it.

Results
-------

Every corner taken at edge k gives exactly one result, with ``res_valid`` high at edge k + ``LAT`` (596 at 16 lanes, 852 at 8). Correlated and answered corners have the same latency, and results leave in the order their corners were taken. Since at most one corner is taken per cycle, results never meet. There is no back-pressure on the result port.

Registers
---------

The registers sit on ``hclk`` behind a zero-wait-state AHB-Lite slave. ``hreadyout`` is always high and ``hresp`` always OKAY. A transfer is taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. Byte, halfword and word writes update the byte lanes that ``haddr[1:0]`` and ``hsize`` select. An ``hsize`` above word writes all four lanes. A read returns the whole word in its data phase, whatever its size, and a read right after a write to the same register returns the written value. Addresses outside the map read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 0x5344_1001
     - 0x5344, ``LANES``, revision 1 (0x5344_0801 at 8 lanes)
   * - 0x004
     - CTRL
     - RW
     - [0] enable
     - 1
     - 0 answers every corner DISABLED
   * - 0x008
     - FRAME
     - RW
     - [10:3] width / 8, [26:16] height
     - width 1,024, height 1,080
     - frame size in pixels; width is a multiple of 8 from 128 to 1,024, and bits [2:0] read zero. Other widths are stored as written, and results for them are not specified. Write it between frames, 64 or more core cycles before the next frame start. Results for a frame during which it changes are not specified
   * - 0x00C
     - THRESH
     - RW
     - [15:0] min_score, [23:16] ratio
     - 0x2000, 204
     - uniqueness thresholds
   * - 0x010
     - STATUS
     - RO
     - [3:0] job_error
     - 0
     - sticky error of instance i in bit i, cleared by the core reset
   * - 0x014
     - CORNERS
     - RO
     - [31:0]
     - 0
     - corners taken since the core reset, modulo 2^32
   * - 0x018
     - ANSWERED
     - RO
     - [31:0]
     - 0
     - corners answered without correlation since the core reset, counted when taken

Unused bits read zero. CTRL, FRAME and THRESH reach the core through a four-phase request and acknowledge handshake that repeats without pause, each transfer carrying a snapshot taken when its request rises. A write therefore takes effect for corners taken 64 or more core cycles after its data phase, and never for corners taken before it. Where a core reset falls within those 64 cycles, they count from the edge at which the core leaves reset. STATUS, CORNERS and ANSWERED come back the same way and are at most 64 core cycles old when read. After a fabric reset alone they read zero until the next transfer arrives, within 64 core cycles.

``hclk`` may stop while ``clk`` runs. The core keeps its configuration, and after ``hclk`` restarts the 64-cycle figures of writes and of STATUS, CORNERS and ANSWERED count from its first edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - core reset alone (``rst_n`` low)
     - fabric reset alone (``hresetn`` low)
   * - pixels
     - ignored during reset and afterwards until a frame start is seen and a configuration has arrived
     - unaffected
   * - corners
     - ``crn_ready`` low; corners in flight are dropped without results; after reset as below
     - unaffected; a corner keeps the thresholds it was taken with
   * - results
     - ``res_valid`` low during reset; no result for corners taken before it
     - unaffected
   * - AHB
     - registers keep their values; STATUS, CORNERS and ANSWERED read zero once the core's counts arrive
     - ``hreadyout`` high, no transfer taken; registers return to reset values, which reach the core once the reset ends
   * - scan
     - in test mode every clear follows ``rst_n`` directly
     - in test mode every fabric clear follows ``hresetn`` directly

The power-on reset is a core reset. After a core reset the core takes no corner until it has received a configuration and seen a frame start. From that frame start to the next one, every corner taken is answered STALE, since a corner held by the source across the reset cannot be told apart from one of the new frame. Correlation resumes at the second frame start after the reset. The fabric side may take an AHB transfer in the first cycle after ``hresetn`` is released.

The core leaves reset at the third rising edge of ``clk`` after ``rst_n`` rises, counting the first edge after the rise as edge 1. If ``hresetn`` was high throughout and ``rst_n`` was low for at least 8 ``hclk`` cycles, a configuration transfer is already waiting at the release and reaches the core at edge 6. A beat with ``pix_sof`` at edge 6 or later then starts a frame, and one at edge 5 or earlier is ignored. After a shorter core reset, or with a fabric reset in it, the edge at which the first configuration arrives depends on the phase of the handshake. It is edge 6 at the earliest, so a ``pix_sof`` at edge 5 or earlier is ignored after any core reset, and at the latest 64 core cycles after the later of the core leaving reset and ``hresetn`` rising.

Either side of each handshake may leave reset while the other side's request or acknowledge is high. A requester waits for the acknowledge line to be low before it starts, and a receiver that finds the request high after its reset takes the held data and acknowledges it. Neither reset alone can stop the handshakes.

Where requests meet
-------------------

- Pixel write against an instance read of the same bank: they cannot meet. In any cycle each bank is either owned by one instance or free for the pixel writer, and an instance only reads rows that are complete.
- AHB write against a configuration transfer in flight: the transfer carries the old snapshot, and the next one carries the new value.
- Threshold change against a corner being taken: the corner uses the value in force in the core at its taking edge (see Registers for when a write is in force).
- Corners offered in every cycle: taken at most one in three cycles.
- Answer queue full: an answered corner waits with ``crn_ready`` low; a corner to be correlated is taken as usual.
- A new row overwriting a band being copied: a band is copied only while its oldest row is no older than R - 15, and a row that ends early lets the row that replaces it start during the copy. The corner is then answered STALE, by the rule under "Corner port". A row that starts later writes only words that the copy has already read.
- Two jobs on one instance: the dispatcher spaces jobs to an instance by at least ``JOB_LANE`` cycles, and a job from the one two earlier by at least ``JOB_HOLD``. An instance that still finds no free store sets its sticky ``job_error`` bit.

Partition ports
---------------

Every partition port is registered inside the partition. Widths and edges follow ``sde_pkg``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; core reset, registered once inside and then used as asynchronous clear
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``job_valid``, ``job_data``
     - in
     - 1, 60
     - a job; x [9:0], y [20:10], parity [21], tag [31:22], slot of row y-3 [35:32], min_score [51:36], ratio [59:52]
   * - ``job_error``
     - out
     - 1
     - sticky, a job came while both stores were held or sooner than ``JOB_LANE`` after the one before; that job is dropped
   * - ``ld_bank``
     - in
     - 3
     - the bank that a request sampled two edges later reads
   * - ``ld_req_valid``, ``ld_req_addr``
     - out
     - 1, 9
     - a read of word {slot[3], eye, word[6:0]} of that bank (eye 0 left, 1 right)
   * - ``ld_rsp_valid``, ``ld_rsp_data``
     - in
     - 1, 64
     - the word read, ``LOAD_DELAY`` (8) edges after its request, in request order
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - the result, ``PART_LAT`` edges after ``job_valid`` (584 at 16 lanes)

The first load request of a job is at the partition pins 3 edges after its ``job_valid`` edge, and the copy's 104 requests follow in consecutive cycles. For a corner taken at edge k the last band read is therefore at the SRAM edge k + 115, and a new row writes its first word at the SRAM edge 10 edges after its first beat. The top's rule on rows that replace a band being copied (see "Corner port") rests on these figures.

A band of row slot s holds its row in bank s mod 8 at word address {s[3], eye, word[6:0]}, where word c / 8 holds columns c to c + 7 with column c mod 8 in byte c mod 8. In edge t, the instance ``u_corr``\ i owns bank (t + 2i) mod 8 at the SRAMs, and the banks of the other parity are free for the pixel writer.
