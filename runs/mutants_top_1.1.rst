Top mutants under signoff 1.6d
==============================

We went through the eight survivors of the top's mutation check on 64821d8 under signoff 1.6d, and added one bench run, ``counter_age``. The new run catches mutant 109 in the status crossing, which lifts the control draw from 16 to 17 of 20. The other seven survivors change no port in any cycle, so no test can catch them. The reasons follow. The all-modules draw therefore still reaches 26 of 30 only when mutant 25 is set aside, and it is 25 of 30 whenever that proof runs out of its CPU limit.

Survivors
---------

The all-modules draw:

- 17, the clock of u_corr3's refine gate inverted. The refinement registers then load at the falling edge of ``clk``, from the values they would take at the next rising edge, so each runs half a cycle ahead. The core side reads only two of them. The read address changes at a start and in cycle 46 of a step, and the refinement reads in neither. The disparity is taken when the refinement finishes, 141 cycles after its start. It would be wrong only if the next peak of that instance came in that same cycle, and an instance takes jobs at least ``JOB_LANE`` (528) cycles apart. No port sees the change.
- 22, the enable of u_corr0's store A stuck at 1. A write still needs the copy's write enable, so the only change is a read in every idle cycle. The window and the refinement sample a store's read data two edges after a read of their own, and no extra read lands in between. No port sees the change.
- 24, u_corr0's refinement read stuck at 1. The extra reads in cycles 2 and 3 of each group of four read the words of cycles 0 and 1 again, and their data returns in cycles that nothing samples. The reads outside a refinement reach the store only when neither the copy nor the window uses it, so they too change only read data that is not sampled. No port sees the change.
- 27, u_corr3's job pin register without a reset. It loads the job bus in every cycle, during a reset too. It is read only when the job's valid bit is high, and that bit keeps its reset, so in both designs the register then holds the same job. No port sees the change.

The control draw:

- 90, u_corr0's window reading in all eight cycles of a row slot instead of the first six. The two extra reads raise the tag valid for indices 6 and 7. That loads only the funnel's previous word, which index 0 of the next slot loads again before it is used. It also gives the lane array extra clock edges, at which the products are taken again but not summed. No port sees the change.
- 92, the dispatcher's bottom limit loaded also at the edge that raises ``crn_ready``. In the cycle after that edge ``crn_ready`` is high, so the judgement made there feeds neither ``ready_next`` nor a decision that a take uses. The limit is loaded again at the following edge. Only the thresholds must hold at that edge, because they travel with the job. No port sees the change.
- 100, the answer clock without a reset. Every due time is stamped from this clock and compared with it, and no entry stamped before a reset is compared while the queue holds a corner. An offset of the clock moves both sides alike, so no answer leaves at another edge. No port sees the change.
- 109, the status request no longer blocking a new start while it is up. The status copy then follows the core's counts until the acknowledge returns, instead of holding the snapshot taken when the request rose. The fabric takes the copy two ``hclk`` edges after the request, so a read can count a corner taken about four core edges earlier, where the design needs at least eight. ``counter_age`` catches this.

The new run
-----------

The interface note (Priego-SDE interface, section Registers) bounds the age of STATUS, CORNERS and ANSWERED at 64 core cycles, and says that each transfer carries a snapshot taken when its request rises. A corner taken at edge T reaches the count register at T + 1, and a snapshot holds it at T + 2 at the earliest. The request then passes two synchronizer stages on ``hclk`` and the capture, and a read returns the capture in the next data phase. A read therefore counts no corner taken less than 2 core and 3 fabric cycles before its data phase, which is just over 8 core edges. The bench allows 7 (``COUNT_SEEN``), one edge of margin for the clock race.

``counter_age`` sends four bursts of 16 answered corners, taken three edges apart, and reads one counter in every ``hclk`` cycle across each burst. Every read is held to ``COUNT_SEEN`` and then to the existing counter check. The run takes 5,546 core cycles, in 0.08 to 0.15 s against 3.7 s for the ten listed runs.

To set the margin we built the bench on a scratch copy of the mutated netlist and moved ``COUNT_SEEN`` from 4 to 12 for three seeds. The design passed up to 9 and failed from 10. Mutant 109 passed at 4 and failed from 5. At 7 the mutant fails with 16 errors, for example::

  ERROR edge 2547: read of  CORNERS at edge 2493 returned 34, but only 33 corners were taken by edge 2486

Runs
----

The sign-off runs, all at ``-j 4`` with ``--out`` in a scratch folder:

- ``signoff run signoff/priego_sde.toml --only bench``, twice, the second after a comment change: ``PASS bench 14 of 14 items passed``, 102 s in the first. This runs the ten listed runs, and ``counter_age`` is not yet among them.
- ``signoff run`` on a scratch configuration that includes the top's and adds ``counter_age`` as an extra bench, ``--only bench,mutants``: bench 284 s, mutants 716 s, 12 minutes in all.
- ``signoff run signoff/priego_sde.toml --only mutants``: mutants 566 s, 9.5 minutes in all.

The mutants check of the run with ``counter_age`` reported::

  PASS  mutants      2 of 2 items passed, 716 s
        note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: control: 80.0% by the design's own bench alone, which is what binds at a release

and in its items "26 of 30 caught (3 others proved equivalent, 1 set aside)" and "17 of 20 caught (2 others proved equivalent)". Mutant 109 was caught by ``counter_age``. No mutant that the bench caught before was lost.

.. list-table:: Mutants at the top
   :header-rows: 1

   * - figure
     - before
     - listed runs, 1.6d
     - with ``counter_age``
   * - all modules, 25 set aside
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - all modules, 25 a survivor
     - 25 of 30
     - 25 of 30
     - 25 of 30
   * - control
     - 16 of 20
     - 16 of 20
     - 17 of 20
   * - proof for 25, as the prover reported
     - 30.19 s
     - 30.94 s
     - 31.04 s

The first column is the whole top run kept in the build folder. The set-aside proof finished in both new runs, under its cap of 38 s of CPU, with ``Property proved. Time = 30.94 sec`` and ``31.04 sec``. The stricter form of the same proof ran out of the cap in both, and the set-aside was made without it.

Outside sign-off we ran ``counter_age`` by hand. It passed on the RTL bench that the second bench check built, for three seeds. On scratch Verilator builds made from the logged commands, it passed on the synthesized and final netlists of the top, each from the all-ones start and three random starts. On the mutated netlist it passed with no mutant on and with each of mutants 17, 22, 24, 27, 90, 92 and 100, and failed with 109.

Open
----

- ``counter_age`` is now among the design's bench runs, eleven of the twelve allowed. A sign-off run of the top with it in that list was not made for this note; the figures with it come from the scratch configuration above.
- The all-modules draw cannot reach 26 of 30 without the set-aside, since none of its survivors can be caught. The verdict still turns on whether the proof for mutant 25 ends within its cap, so the ``tool:`` row for the top's mutants stays.
- The reasoning for the seven survivors was not checked by a proof. Sign-off's own proofs of them ran out of time, and the simulations above show only that the bench's runs do not see them.
