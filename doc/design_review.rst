Priego-SDE design review
========================

The plan was reviewed before design work by reading it against the requirements, looking for cases that break it. Every finding below was worked through as a concrete case, the plan was changed, and each row names the test or run that covers it. Findings R1 to R12 come from the first review of the plan, S1 to S4 from a second review of the plan and requirements. The last column gives the result of that test or run on the latest run that recorded it. Bench, scan shift and floorplan results come from the closing run of ``make signoff`` on commit fc6e6f5 (RTL be3b836, run r17's databases), in which both levels ended SIGNOFF PASS and every own check passed. The release run of ``make signoff`` on the release commit df239cf (release 1.0.1, tag ``v1.0.1``) passed the same tests and checks on the same databases: both levels SIGNOFF PASS, every own check passing, and ``signoff run --release`` PASS at both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 18 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result on the latest recorded runs
   * - R1
     - A core reset in mid-frame clears the core's idea of the frame parity. It restarts with a parity that may be the opposite of the corner source's, and every later corner is answered PARITY.
     - high
     - ``pix_fid`` gives the parity with every frame start, and the core takes it there.
     - bench run ``core_reset``
     - passed, bench check of the closing run (fc6e6f5)
   * - R2
     - In shift mode the reset bypass sat ahead of the equal-stage flops and the partitions' port flops, which are scan flops, so shifting pulsed the partitions' clears and emptied chains 0 to 15.
     - high
     - The test-mode selection sits at the root of every clear net after the last reset flop, at both levels, and in test mode the top drives each partition's ``rst_n`` from the pin.
     - scan shift simulation (``scan_shift.py``) through every chain of the final netlists
     - passed: the top's 20 chains and the partition's 4 chains on the final netlists in the closing run (fc6e6f5)
   * - R3
     - With 1,080 rows and short blanking, row 0 of the next frame went to slot 0, which held row 1,072. A corner at y = 1,072 taken at the end of row 1,079 was copied while row 0 overwrote it, and its result came back MATCHED.
     - medium
     - Rows go to a ring of 16 slots by a line counter that runs on across frame starts, and the dispatcher maps y through the slot of row 0.
     - bench run ``short_frame``
     - passed, bench check of the closing run (fc6e6f5)
   * - R4
     - A synchronizer on ``hresetn`` kept the slave in reset for two cycles after the master left it, so a write in the first cycle was lost while ``hreadyout`` showed OKAY.
     - medium
     - ``hresetn`` clears the fabric logic directly, and its release is timed against ``hclk``.
     - bench run ``fabric_reset``
     - passed, bench check of the closing run (fc6e6f5)
   * - R5
     - A fabric reset during a configuration transfer cleared the copy under the core's sampling edge, so the core took a mix of old, new and default bits, and a stale acknowledge could end the next transfer early.
     - medium
     - Copy registers have no reset and load only when a request rises. The handshake is four-phase, and the counter crossing works the same way.
     - bench run ``fabric_reset``; sign-off check ``crossings``
     - both passed in the closing run (fc6e6f5)
   * - R6
     - The dispatcher read a free flag from the instance that was two corners late, so a second job reached a busy instance and its result was dropped or late.
     - high
     - ``sde_dispatch`` keeps each instance's store and lane-array occupancy from the fixed schedule, and an instance that gets a job with no free store sets a sticky error bit.
     - bench run ``workload``, with STATUS read at the end and every latency checked
     - passed, bench check of the closing run (fc6e6f5)
   * - R7
     - The R3 fault seen from a corner at x = 70, y = 1,072, whose left words were rewritten about 75 cycles after the frame start while its copy read them at about 84.
     - medium
     - As R3.
     - bench run ``short_frame``
     - passed, bench check of the closing run (fc6e6f5)
   * - R8
     - The answer queue sits about 2,100 um from the east edge. Released at the instances' depth, its results would be late.
     - low
     - The merge has five inputs, and the queue releases early by the extra stages from the dispatcher.
     - bench run ``answered``
     - passed, bench check of the closing run (fc6e6f5)
   * - R9
     - Thresholds on a static bus reached the instance ahead of the job, so a corner taken just before an update could use the new value.
     - low
     - The dispatcher samples the thresholds when it takes the corner and sends them in ``job_data``.
     - bench run ``thresholds``
     - passed, bench check of the closing run (fc6e6f5)
   * - R10
     - North of the junction the top column carried 256 read-data nets, the write word and 48 bank controls, about 440 nets against about 450 usable vertical tracks, before its own logic.
     - high
     - Only one bank of each facing pair is read in a cycle, so each pair drives one 64-bit read bus. The column width is set from the track count at the first global route.
     - first global route of the top (run r6, congestion map committed), in which the column and the spine held and the overflow lay over the banks, where nets between channels were routed across them; global and detailed route of every top run since r7, with the band buffer's cells set beside their bank pins
     - passed: no overflow and no routing violation in r7, r8, r12, r13, r14 and r17; r17 signed off in the closing run (fc6e6f5)
   * - R11
     - A normalizer at one disparity a cycle needs about 560 partial products and 4,000 to 5,000 cells, which made each partition about 1,000 um tall and the die ratio about 1.39.
     - medium
     - The normalizer shares its multipliers over several cycles a disparity, and the outlines are fixed from the first synthesis with the partition width chosen for a ratio of 1.5.
     - run records r1 (cell count by unit) and r2 (outline derived from it); outline target of ``check_floorplan.tcl``
     - passed: ratio 1.511; ``check_floorplan.tcl`` passed at both levels in the closing run (fc6e6f5)
   * - R12
     - Store B (784.48 um) with gaps of 120 and 60 um needs 964.48 um, more than a 960 um partition before halos.
     - medium
     - The partition is about 1,000 um wide, with gaps of at least 80 um for the inputs and 40 um for the outputs, sized from the pin counts.
     - ``check_floorplan.tcl`` (pin sides, macro places and keep-outs), on the placed partition in CI and on the final databases
     - passed at both levels on the final databases in the closing run (fc6e6f5)
   * - S1
     - ``hresetn`` is released while ``rst_n`` is low. The fabric raises its request with the defaults, and the core, still in reset, never acknowledges. Leaving reset, the core sees the request high and waits for it to fall, which never happens, so thresholds and frame size never reach the core. A core reset during a transfer, and a fabric reset during a counter transfer, hang the same way.
     - high
     - After its reset only a requester waits for a low acknowledge. A receiver that finds the request high takes the held data and acknowledges it.
     - bench run ``fabric_reset``, with both release orders and a reset in each phase
     - passed, bench check of the closing run (fc6e6f5)
   * - S2
     - A corner of frame N (parity 0) is held by the source while a core reset spans the start of frame N+1. The core ignores the rest of N+1. Frame N+2 has parity 0 again, so the held corner passes the parity test and is correlated against the wrong frame with status MATCHED.
     - high
     - After a core reset every corner is answered STALE from the first frame start to the second, and correlation resumes at the second.
     - bench run ``core_reset``, with a reset that spans a frame start and a corner held across it
     - passed, bench check of the closing run (fc6e6f5)
   * - S3
     - All lanes finish the last pass together, and a normalizer at four cycles a disparity needs 64 cycles for those 16 scores against 30 budgeted. The store is then held about 622 cycles, which gives 78 block cycles per corner, above the limit of 75 at 16 lanes.
     - high
     - The normalizer takes one disparity every two cycles with a second multiplier. The schedule and cell budgets were redone (plan, sections "Schedule and throughput" and "Sizes after synthesis").
     - bench run ``workload`` (``FIGURE corner_interval_cycles``)
     - passed in the closing run (fc6e6f5): 132 block cycles per corner, 132 x 8 = 1,056 against 1,200
   * - S4
     - A small answer queue holds each answered corner for the whole latency. With 4 entries and a latency of 640 it drains one corner per 160 cycles, so after a burst of dense texture the source falls behind, its corners turn stale, and it never catches up, even in later frames.
     - medium
     - The queue holds 16 corners, one answer per 37 cycles at a latency of 596, and its cells are budgeted.
     - bench run ``answered``, with an overload of the corner port followed by the rated load
     - passed, bench check of the closing run (fc6e6f5)
