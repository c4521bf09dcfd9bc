Run r13: rail vias and hold on extracted values
===============================================

Run r13 is the top built again on this machine from a2d7171 (8 threads), with the partition rebuilt from its sources first (its pdn, placement and views came out byte for byte as before, so the partition stays signed off as in r7). Two changes over r12 (276c218):

- The power grid leaves some crossings of a row's rail and a TopMetal1 strap without a via stack where an SRAM grid stands beside them. A diagnostic session on the top's floorplan found the middle gap's VDD rail with no via from the west edge to the column; without the banks' Metal5 grid the same session placed 15 stacks there. With ``PDN_RAIL_VIAS`` the flow copies a stack that the grid placed onto each such crossing on a row's edge: 128 at the top. A trim of the banks' halos off the rail was tried first in the same session and placed none; it was dropped.
- The ECO repairs hold on the extracted values first (margin 0.1 ns), then on placement estimates after the setup and slew repairs, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r12
   * - clock tree: setup, TNS (ns, estimated)
     - -0.984, -5.49
     - -0.984, -5.5
   * - global route: setup, TNS / hold (ns, estimated); overflow; time
     - -0.523, -0.55 / +0.057; none; 328 s
     - -0.484, -0.56 / +0.033; none; 702 s
   * - detailed route: violations; time
     - 0; 1,943 s
     - 0; 2,289 s
   * - extracted before the ECO: setup / hold (ns)
     - -0.037 / -0.043
     - -0.064 / -0.034
   * - ECO: hold buffers on extracted values, then on estimates; long wires; cells added or resized; nets routed again; time
     - 19 (264 endpoints to +0.100 ns), 169; 165; 1,091; 18,105; 4,740 s
     - none, (0.05 ns margin on estimates only); 169; 773; 18,432; 5,245 s
   * - flow's final figures: setup slow / hold fast (ns)
     - -2.315 / -0.053
     - +0.279 / -0.041
   * - sign-off setup; hold (ns)
     - -2.3222, 3 endpoints; -0.053 (fast), -0.040 (typ), one endpoint
     - +0.326; -0.041 (fast), 3 to 6 endpoints
   * - sign-off electrical
     - 4 pins over slew (worst 3.39 ns), 3 over load (worst 519 fF)
     - none
   * - static IR drop, VDD
     - 0.17 % (2.1 mV), run stopped before VSS
     - 1.56 %

The setup and electrical misses have one cause. The ECO's hold pass on estimates put a delay cell (sg13g2_dlygate4sd3_1) between each of three corner-data ports and its port buffer. Those buffers stand at their pins in the middle gap, whose one row is full, so legalization set the new cells in the column, 800 um east, and each delay cell then drove the whole wire back (``runs/r13_top_paths.txt``). The flow now leaves the nets between ports and their buffers out of every repair (``flow/eco.tcl``, FLW-0045), so that hold delay goes after the port buffer; this change has not been run.

The one hold endpoint, u_res_merge/west_data[43]_reg/Q to u_load_xbar/rsp_data[81]_reg/SCD, had been repaired to at least +0.100 ns on the extracted values; the slew and setup repairs, the pass on estimates and the full reroute then took 0.153 ns there. How is not read.

The whole sign-off run (``signoff run -j 10 --record``) was stopped once its timing and electrical results showed the fault above, to free the session for the change; it had passed 23 checks, failed slack and electrical, and its IR step had solved VDD only. Its figures are not recorded in ``runs/signoff.csv``, which keeps r12's. DRC and LVS did not run on r13. Own checks on r13's databases, all passed: check_flow and check_floorplan at both levels, scan shift through 20 chains at the top. Flat timing: setup -2.128 ns at slow (the same port paths), hold -0.053 ns at fast, 8 port bits below budget (worst -0.061 ns at u_corr3's ``ld_rsp_valid``, fast), banks lead their capture registers at both corners.

The routed top of r13 is ``priego_sde_final_r13.png`` (written by the flow's final stage); the README keeps r12's picture, its best run.
