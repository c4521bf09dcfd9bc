Priego-SDE integration
======================

Priego-SDE (top level ``priego_sde``) is a hard block that matches image corners between the two eyes of a rectified stereo pair. It takes a pixel stream and a corner stream on the core clock ``clk`` (120 MHz), keeps the last 16 rows of both eyes in eight 512x64 SRAMs, hands each corner to one of four placed copies of the correlator partition ``sde_correlator`` and returns one 64-bit result for every corner, 852 core cycles after the corner was taken (8 lanes). Thresholds and frame size sit behind an AHB-Lite slave on the fabric clock ``hclk``. The block is built in IHP SG13G2 on one supply, with signals on Metal2 to Metal5 and power on TopMetal1 and TopMetal2. Port behaviour, the result word and the registers are given in the interface note.

Figures are from run r17, the run that is handed off, unless a row names another run. r17's ECO and final stages ran from commit fc6e6f5, and its sign-off figures come from the closing run of ``make signoff`` on that commit (run records, "Run r17"). Pin positions come from the top's floorplan script and were read back from r17's routed DEF: every pin, layer and step below matches.

Outline and pins
----------------

The die is 3,392.16 x 2,245.32 um (7,616,485 um2). The core lies 9.60 um inside the west and east edges and 7.56 um inside the north and south edges. The origin is the south-west corner of the die.

Pins are spread in the order listed, from the lower coordinate up and buses from bit 0. The layer alternates from pin to pin, starting with the first layer named. Each pin is 0.20 um wide (the layer's width) and 1.0 um deep at the die edge.

.. list-table:: Pins by edge, from the floorplan script and r17's DEF
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
     - span (um)
     - step (um)
   * - west (x = 0)
     - ``pix_data[15:0]``, ``pix_fid``, ``pix_sof``, ``pix_sol``, ``pix_valid``, ``clk``, ``rst_n``, ``crn_data[31:0]``, ``crn_ready``, ``crn_valid`` (56)
     - Metal3, Metal5
     - y 1,073.94 to 1,166.34
     - 1.68
   * - east (x = 3,392.16)
     - ``res_data[63:0]``, ``res_valid`` (65)
     - Metal3, Metal5
     - y 1,042.02 to 1,203.30
     - 2.52
   * - north (y = 2,245.32)
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]`` (130)
     - Metal2, Metal4
     - x 816.48 to 1,002.24
     - 1.44
   * - south
     - none
     -
     -
     -

.. list-table:: Clock, reset and test pins, from the floorplan script and r17's DEF
   :header-rows: 1

   * - pin
     - edge
     - layer
     - position (um)
   * - ``clk``
     - west
     - Metal3
     - y 1,107.54
   * - ``rst_n``
     - west
     - Metal5
     - y 1,109.22
   * - ``hclk``
     - north
     - Metal2
     - x 816.48
   * - ``hresetn``
     - north
     - Metal4
     - x 817.92
   * - ``scan_en``
     - north
     - Metal2
     - x 943.20
   * - ``test_mode``
     - north
     - Metal4
     - x 944.64

The west pins enter in the gap between the middle bank pairs (banks 3 and 4), the only place where every layer crosses the bank column. The east pins face the spine between the two partition rows, and the north pins come down onto the top column.

Runs up to r12 had a middle gap of 35.46 um, so the west pins sat at y 1,108.38 to 1,131.48 um, 0.42 um apart. From commit edc4105 the gap is 100 um (``FLOORPLAN_PIN_GAP``), which gives the spread above (runs r14 and r17). The east and north pins did not move.

Some pins are constant or unread by design: ``hreadyout`` is always high, ``hresp`` always OKAY and ``res_data[63:62]`` always 0, while ``htrans[0]`` and ``hwdata[31:27]`` are not read. The ID register reads 0x5344_0801 in this build, since ``LANES`` is 8. The interface note gives the value for 16 lanes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin edge
     - function mode
     - shift mode
     - uncertainty, setup / hold
   * - ``clk``
     - west
     - 8.333 ns (120 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``hclk``
     - north
     - 16.667 ns (60 MHz)
     - 40 ns
     - 0.25 / 0.05 ns

The two clocks are asynchronous. Each has its own tree inside the block, built with a fanout limit of 8. Clock gates (``sg13g2_slgcp_1``) sit on the lanes, the normalizer, the refinement, each bank's capture registers and each crossbar stage, with ``scan_en`` as their test enable. Jitter beyond the uncertainty above is not covered by sign-off.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin, so the SoC must balance its own registers at each interface against that arrival. Flat timing of r17's extracted database (both levels) reads:

- at the slow corner, ``clk`` reaches the registers of both levels at 3.687 to 4.706 ns (mean 4.196 ns) and the SRAMs at 2.930 to 4.418 ns; the banks lead their capture registers by design;
- the registers' mean is 4.094 ns in the top, and 4.273, 4.169, 4.262 and 4.180 ns in u_corr0 to u_corr3;
- at the fast corner, all sinks lie at 1.306 to 2.049 ns (mean 1.876 ns);
- ``hclk`` reaches its 180 sinks at 0.540 to 0.557 ns (slow) and 0.222 to 0.235 ns (fast).

Resets
------

Both resets are active low and asserted asynchronously.

- ``rst_n`` may be asserted and released at any time, with or without a clock. In function mode it reaches only the two flops of the core reset synchronizer, and one more flop for each destination releases the core. The top's core clears rise after the third rising edge of ``clk`` at which ``rst_n`` is high, and the clears inside the partitions after the fourth, since each partition registers its ``rst_n`` once more. All four partitions leave reset on the same edge.
- ``hresetn`` has no synchronizer. It clears the fabric registers directly, so it must be released on a rising edge of ``hclk`` within the AHB input budget (8.3 ns), as AHB requires. Sign-off checks recovery and removal at the fabric clears from this pin.

.. list-table:: One reset alone, read from the RTL
   :header-rows: 1

   * - 
     - ``rst_n`` low, ``hresetn`` high
     - ``hresetn`` low, ``rst_n`` high
   * - cleared
     - pixel input, band buffer read flags and capture registers, load crossbar, dispatcher with its answer queue and the corner counts, result merge, the core side of the crossings (configuration back to its defaults, status request), all four partitions
     - AHB slave and its registers (CTRL, FRAME and THRESH to their reset values), the fabric side of the crossings (configuration request, STATUS, CORNERS and ANSWERED read zero)
   * - keeps running
     - the AHB slave, which takes transfers as usual, the registers, which keep their values, and the configuration handshake, which keeps requesting
     - the whole core: pixels, corners and results go on with the configuration that the core took last
   * - not cleared
     - SRAM contents, the crossing copy registers
     - SRAM contents, the crossing copy registers
   * - after release
     - the core takes the held configuration, takes no corner before a configuration and a frame start, and answers STALE until the second frame start (interface note, section "Resets")
     - the reset values reach the core with the next transfer, so software must write CTRL, FRAME and THRESH again. STATUS, CORNERS and ANSWERED read zero until the next status transfer (interface note, section "Registers")

Neither reset alone can stop the handshakes, in any phase and in either release order (bench runs ``fabric_reset`` and ``core_reset``). In test mode every core clear follows ``rst_n`` directly, at the top and in the partitions, and the fabric clears follow ``hresetn`` as in function mode.

Clock-domain crossings
----------------------

.. list-table:: Crossings, from the sign-off crossing list and the RTL
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``rst_n`` pin
     - ``clk``
     - core reset
     - two-flop reset synchronizer, bypassed in test mode
   * - ``hclk``
     - ``clk``
     - configuration request
     - two-flop synchronizer (``sde_sync``)
   * - ``clk``
     - ``hclk``
     - configuration acknowledge
     - two-flop synchronizer
   * - ``clk``
     - ``hclk``
     - status request
     - two-flop synchronizer
   * - ``hclk``
     - ``clk``
     - status acknowledge
     - two-flop synchronizer
   * - ``hclk``
     - ``clk``
     - configuration copy, 44 bits (enable, width, height, min_score, ratio)
     - held still while its request is up, taken once the synchronized request is seen
   * - ``clk``
     - ``hclk``
     - status copy, 68 bits (job_error, CORNERS, ANSWERED)
     - held still while its request is up, taken once the synchronized request is seen

Both handshakes are four-phase and start again as soon as they end. The SDC bounds every path between the two clocks to 8.333 ns, ignoring clock latency, and cuts its hold check, in both modes. Every port but ``rst_n`` is synchronous to one of the two clocks, and ``scan_en`` and ``test_mode`` are static in each mode.

Scan
----

Every flop is a scan flop, on 20 chains. A chain holds flops of one clock only and never ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - shift clock
     - length (run r17)
   * - 0 to 15
     - chain 4i + k is chain k of ``u_corr``\ i
     - ``clk``
     - 1,014 or 1,015
   * - 16 to 18
     - core flops of the top
     - ``clk``
     - 1,294 to 1,296
   * - 19
     - fabric flops of the top
     - ``hclk``
     - 180

The lengths are r17's (the same as r7's). The top's chains are stitched after placement, so their order follows the layout of each run.

Shift is done as follows:

- ``test_mode`` is held at 1 for the whole test. Every core clear then follows ``rst_n`` and every fabric clear ``hresetn``, with the reset synchronizer bypassed.
- ``rst_n`` and ``hresetn`` are held high, because either one low clears its flops directly.
- ``scan_en`` is set to 1. It selects every scan input and opens every clock gate.
- ``clk`` and ``hclk`` run at 40 ns (25 MHz). ``scan_in`` must be driven, and ``scan_out`` is strobed, 10 ns from the edge as counted from the mean clock arrival. Every other input is held and has the same 10 ns.

In function mode ``scan_en`` and ``test_mode`` must be 0. Neither is timed as data in either mode, so both must be static while the clocks run.

Our shift simulation (``scan_shift.py`` with the scan shift bench) drives ``clk`` and ``hclk`` from one 40 ns clock, holds ``rst_n``, ``hresetn``, ``scan_en`` and ``test_mode`` high and every other input low, changes ``scan_in`` on the falling edge and samples ``scan_out`` 1 ns before the rising edge. It passed all 20 chains of the top and all 4 of the partition on the final netlists in the closing run of ``make signoff`` (fc6e6f5). Capture is not covered (see the open items).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``. The kit's corners put ``VDD`` at 1.08 V (slow), 1.20 V (typical) and 1.32 V (fast). The SoC connects to the block's pins on the TopMetal2 straps.

.. list-table:: Power grid, from the flow settings
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
     - direction
   * - TopMetal2
     - block pins, straps for the SoC to connect
     - 4.0
     - 100.8 for each net, ``VDD`` and ``VSS`` alternating 50.4 apart
     - horizontal
   * - TopMetal1
     - straps, joined to each partition's TopMetal1 pins by TopMetal2
     - 2.2
     - 50.4 for each net
     - vertical
   * - Metal5
     - stripes across the banks' supply pins
     - 2.0
     - 40.0
     - horizontal
   * - Metal1
     - rails under the rows
     - 0.44
     - row pitch 3.78
     - horizontal

Each set of straps starts a quarter pitch from the core edge. From commit a2d7171 the flow also puts a via stack on every rail crossing that the grid leaves bare beside the banks (``PDN_RAIL_VIAS``).

r17's routed DEF holds 22 TopMetal2 pin straps for each net, 4.0 um wide, running the width of the core from x 9.60 to 3,382.56 um. Their centres lie at y 32.76 + 100.8 n um for ``VSS`` and 83.16 + 100.8 n um for ``VDD`` (n from 0 to 21).

TopMetal2 is the kit's top metal, so the SoC can reach these pins only on TopMetal2 itself, by carrying its straps onto them across the 9.60 um margin at the west and east edges. How the SoC's grid meets them is not yet defined.

Sign-off solves the static drop at the typical corner in function mode, feeding each net at the block's TopMetal2 pins. The plan shares the budget as 1.5 % of the supply in the partition and 1.5 % at the top, because their drops add (plan, section "Timing and power budgets"). The block's own drop is therefore at most 3 % (36 mV at 1.2 V), and the SoC's drop to the pins comes on top of it.

.. list-table:: Static IR drop, sign-off, closing run of ``make signoff`` (fc6e6f5)
   :header-rows: 1

   * - level
     - run
     - drop
     - limit
     - state
   * - top
     - r17
     - 0.18 % (2.13 mV), ``VDD`` and ``VSS`` both solved, with the rail via stacks
     - 1.5 %
     - passes
   * - partition
     - r16
     - 0.17 % (2.06 mV)
     - 1.5 %
     - passes
   * - block, top and partition added
     - r17 and r16
     - 0.35 %
     - 3 %
     - 

Sign-off read 239.58 mW for the block in the closing run, counting each partition at its own sign-off power of 47.49 mW.

Keep-outs and halos
-------------------

- Every bank and every partition has a 15 um halo (``FLOORPLAN_HALO``), and the rows are cut back by it.
- The 29.76 um channel between the west and east partitions holds no cells.
- West of the top column, cells may stand only in the channels inside each bank pair and in the west 120 um of the middle gap (``FLOORPLAN_PIN_ROOM``), which holds the west pins' buffers; the rest of the gap is blocked.
- Signals use Metal2 to Metal5, and the grid uses Metal1, Metal5 over the banks, TopMetal1 and TopMetal2, so no layer is free over the block. The top's LEF abstract (``make top-views``) therefore blocks the whole outline on every layer up to TopMetal2, except at the pins.
- The flow sets no keep-out outside the die. The banks stand 9.60 um inside the west edge, and the partitions stand at the core edge on the east, north and south sides.

Timing views
------------

For the top, the flow writes the final database, the DEF, the netlist with and without supply pins, the GDS, and the extracted SPEF at nominal with one copy for each corner (capacitance scaled by 1.12 at slow, 1.0 at typical and 0.88 at fast). ``make top-views`` writes the top's LEF abstract and a Liberty model at slow, typical and fast, each in a session of its own, from the final database (``scripts/top_views.tcl``); ``make handoff`` collects them with the rest. For the partition, the abstract stage writes the LEF, a Liberty model at slow, typical and fast (each in a session of its own), the netlist, the three SPEFs and the SDC in function mode.

Sign-off times the flat layout, with the partitions by their Liberty models, in both modes at three corners. The SRAMs' fast Liberty is the kit's at 1.32 V and -55 C, while the standard cells' is at -40 C. The flow's own sessions load only slow and fast.

.. list-table:: Worst slack by mode and corner, sign-off, closing run of ``make signoff`` (fc6e6f5), run r17
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.194
     - +0.244
   * - func
     - typ_1p20V_25C
     - +1.816
     - +0.155
   * - func
     - fast_1p32V_m40C
     - +2.670
     - +0.100
   * - shift
     - slow_1p08V_125C
     - +7.193
     - +0.244
   * - shift
     - typ_1p20V_25C
     - +7.640
     - +0.155
   * - shift
     - fast_1p32V_m40C
     - +7.894
     - +0.100

Every partition port, in all four contexts, meets its revised budget in flat timing of r17 at both corners and in both modes (table in the run records, ``r17_ports.rst``).

Partition timing model
~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views are made from the routed partition and its extracted parasitics, one OpenROAD session for each corner. In each session the checks are taken at every point of a grid of nine clock transitions (0.01 to 0.5 ns at ``clk``) and twelve input transitions (0.01 to 1.6 ns). At each point, with the input delay and the clock uncertainty at zero, a pin's setup is the period less its setup slack and its hold is its negated hold slack, so the partition SDC's derates and exceptions are in them. ``write_timing_model`` gives the delay arcs at each clock transition. ``flow/liberty_tables.py`` merges both into tables.

- Setup and hold of every input, rise and fall, are tables of the clock pin's and the input's transition. ``rst_n`` reaches the registers' clears, and its recovery and removal checks are folded into its setup and hold.
- Clock to output is a table of the clock pin's transition and the output load. The slow and typical views give the latest arrival, the fast view the earliest, so that hold at the fast corner is not read optimistic. Setup at fast and hold at slow are therefore read from the other extreme, by the spread of a port's own launch registers, which was under 0.5 ps on every output.
- ``clk`` carries the partition's clock tree paths (its insertion delay) as tables of its transition. Its pin capacitance is the load at which an ``sg13g2_buf_16``, the cell that drives every partition clock pin in the top, gives the partition's registers the clock that they get behind the same buffer with the partition's own clock net and its resistance: 90.0 fF at slow, 69.0 fF at typical and 52.7 fF at fast, where the net's whole capacitance is 146.2, 136.3 and 126.8 fF. The abstract stage measures the registers' mean clock latency with an ideal edge and behind that buffer, and the load comes from the buffer's own tables and the view's clock tree paths. The top's clock tree therefore sees the lighter load, which a driver behind the net's resistance sees too.
- Every input but ``clk`` carries the slew limit as ``max_transition``.

The views are written with ``scan_en`` and ``test_mode`` free, so they serve both modes. In function mode that makes ``rst_n`` pessimistic by about 3.3 ns, since the test-mode bypass carries it straight to every clear. Until commit a7dee85 the views gave ``clk`` the net's whole capacitance as a lump, which made the top's driver slower than it is with the net's resistance and read the partition's capture clock about 0.02 ns late at slow (run r17).

The top's flow reads the fast view without its slew limit up to detailed routing. Once a design-wide limit is set too, as in the flow's global route step, ``repair_design`` judges the least limit of all corners against what its buffers reach at the slow corner, and stops on the fast one (RSZ-0090). The ECO, which runs no ``repair_design`` on extracted values, reads the fast view with its limit, and flat timing checks every corner's limit.

Partition input slew
~~~~~~~~~~~~~~~~~~~~

Whatever drives a partition input must keep its transition at the pin within the limit of the partition's views: 0.070 ns at slow, 0.040 ns at typical and 0.025 ns at fast, with every input but ``clk`` in every instance. The limit is the drive that the partition was closed to, an ``sg13g2_buf_4`` at the pin with 50 um of wire (derivation in the plan, section Timing and power budgets). The partition's tables reach 1.6 ns, so a slower edge is timed correctly, but the partition is then used outside the drive it was signed off with. The top's flow gives every partition input its own pair of repeaters, set in at the floorplan: an ``sg13g2_buf_16`` fixed in one of the six rows in front of its pin, and an ``sg13g2_buf_4`` before it that is placed in the spine with the rest. Its ECO puts a further ``sg13g2_buf_16`` at every pin that extraction finds over the slow or the fast limit. The handed-off top (r17) predates them, and its pins reach 1.549 ns at slow (run records, ``pin_slew_r17.rst``). Each output drives the top's first buffer and its wire, which in r17 came to 6.0 to 42.9 fF against the 5 fF that the partition was closed with. The clock-to-output tables are indexed by load up to 300 fF, so that load is timed from the partition's own output buffer.

Port constraints
----------------

The SoC must meet these budgets at the pins. Each is counted from the mean clock arrival at the block's registers, and the block takes the rest of the period.

.. list-table:: Function mode
   :header-rows: 1

   * - ports
     - dir
     - clock
     - max (ns)
     - min (ns)
   * - ``pix_valid``, ``pix_data[15:0]``, ``pix_sol``, ``pix_sof``, ``pix_fid``
     - in
     - ``clk``
     - 3.3
     - 0.0
   * - ``crn_valid``, ``crn_data[31:0]``
     - in
     - ``clk``
     - 3.8
     - 0.0
   * - ``crn_ready``
     - out
     - ``clk``
     - 3.8
     - 0.0
   * - ``res_valid``, ``res_data[63:0]``
     - out
     - ``clk``
     - 4.5
     - 0.0
   * - ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - 8.3
     - 0.0
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - ``hclk``
     - 8.3
     - 0.0
   * - ``scan_in[18:0]`` / ``scan_out[18:0]``
     - in / out
     - ``clk``
     - 1.0
     - 0.0
   * - ``scan_in[19]`` / ``scan_out[19]``
     - in / out
     - ``hclk``
     - 1.0
     - 0.0
   * - ``rst_n``
     - in
     - none
     - 8.333 from the pin to the synchronizer, clock latency ignored
     - not checked
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - held at 0
     - 

.. list-table:: Shift mode (both clocks 40 ns, ``scan_en`` and ``test_mode`` held at 1)
   :header-rows: 1

   * - ports
     - dir
     - clock
     - max (ns)
     - min (ns)
   * - ``scan_in[18:0]`` / ``scan_out[18:0]``
     - in / out
     - ``clk``
     - 10.0
     - 0.0
   * - ``scan_in[19]`` / ``scan_out[19]``
     - in / out
     - ``hclk``
     - 10.0
     - 0.0
   * - ``rst_n``, ``pix_*``, ``crn_valid``, ``crn_data[31:0]``
     - in
     - ``clk``
     - 10.0
     - 0.0
   * - ``crn_ready``, ``res_valid``, ``res_data[63:0]``
     - out
     - ``clk``
     - 10.0
     - 0.0
   * - ``hresetn`` and the AHB inputs
     - in
     - ``hclk``
     - 10.0
     - 0.0
   * - the AHB outputs
     - out
     - ``hclk``
     - 10.0
     - 0.0

.. list-table:: Drivers, loads and margins, both modes
   :header-rows: 1

   * - setting
     - value
   * - driving cell on every input, clocks included
     - ``sg13g2_buf_4`` (pin X)
   * - load on every output
     - 5 fF
   * - fanout limit
     - 8
   * - derates, cells and nets
     - 0.95 early, 1.05 late

The driving cell stands for the repeater that the SoC puts at each input pin, and the 5 fF for the SoC's first buffer at each output. The wire beyond that buffer is inside the SoC's budget. A minimum of 0 ns means that the SoC must not change an input before the mean clock arrival inside the block, and that an output never changes before it.

Open items
----------

Both levels are SIGNOFF PASS in the closing run of ``make signoff`` (fc6e6f5) and in the release run of release 1.0.1 (df239cf, ``v1.0.1``), with every own check passing, and ``signoff run --release`` passed at both levels there. In the first release run (4e5b185, ``v1.0``) the top was SIGNOFF OPEN on its mutants. What stays open for the SoC:

.. list-table::
   :header-rows: 1

   * - item
     - state
     - source
   * - top mutants in sign-off
     - sign-off's proof that sets aside the corner-start mutant has a fixed 38 s CPU limit. It ran out on all 15 cores at release 1.0 (25 of 30 against 26, SIGNOFF OPEN), and finished on 8 cores at release 1.0.1 (26 of 30). The mutant changes no port
     - overview ("Closed and open"), pending list
   * - timing model of the partition
     - the handed-off views (r17) are optimistic at inputs with slow edges, by up to 0.596 ns in setup at slow and 0.076 ns in hold at fast. The views of commit 97e1895 have transition tables and derated checks; against flat timing of r17 they are optimistic by up to 0.042 ns in setup at slow at 201 pin figures (0.02 ns allowed), mostly from the lumped clock pin capacitance and, at ``scan_out``, from a reference register 0.046 ns off flat timing's. They are not yet in a hand-off, and the top has not been rebuilt on them
     - run record "Slew limit and table models"
   * - partition input slew
     - r17's top drives the partition inputs with up to 1.549 ns at slow, against the limit of 0.070 ns. r21's top, with repeaters placed with the rest, left 4 pins over the slow limit and 11 over the fast one. With each pin repeater fixed in front of its pin (c3df55b), placement leaves 5 pins over the slow limit, all ``scan_in``, and no top built that way has been routed yet
     - run record "Slew limit and table models"
   * - scan capture and test patterns
     - capture (``scan_en`` low, ``test_mode`` high) is not timed in any mode, and no test patterns or fault coverage exist
     - both modes' SDC
   * - supply connection to the SoC
     - pins are on TopMetal2, the top metal, and stop at the core edge. The SoC's connection to them is not defined
     - power grid settings
   * - antenna rule at the partition inputs
     - sign-off cannot check it (the abstract has no ANTENNAGATEAREA); the kit notes' stricter deck on the top's final GDS stands in, with no gate over a ratio of 220
     - own checks of the closing run
