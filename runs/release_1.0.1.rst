Release 1.0.1
=============

The release commit is df239cf, tagged ``v1.0.1``. It differs from release 1.0 (4e5b185, ``v1.0``) in two places. ``make signoff`` now runs the top's sign-off on ``TOP_SIGNOFF_CORES`` (8) of the 15 cores, where before it used all of them. The ``tool:`` row for the top's mutants in ``signoff/pending`` now says why. The RTL, constraints, flow, databases and recorded figures are those of release 1.0 and the closing run (fc6e6f5).

Why: sign-off sets aside the corner-start mutant of u_corr3's peak search by a rule that needs a proof, and caps that proof at 38 s of CPU. The prover reported these times:

- 34.6 s on all 15 cores in the closing run;
- it ran out in both attempts at release 1.0, so the top was SIGNOFF OPEN there;
- 28.2 s in a whole top run on 8 cores on r17's databases (SIGNOFF PASS, 31 checks, 15 minutes) before this release.

Every run below used a clean checkout of df239cf beside the lock, with an empty home folder and the build folder of run r17. Every stage of both levels reported its inputs unchanged.

``make signoff THREADS=8`` started at 11:21:37 UTC and took 2,902 s::

  SIGNOFF PASS sde_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS priego_sde: 31 passed; not applicable: frozen, rebuilt, faults
  own-checks: PASS  every own check passed
  make signoff: PASS  both levels signed off and every own check passed

``lock`` and ``record`` pass at both levels. ``record`` checks 18 and 21 figures against the closing run's. Every figure is the closing run's:

- top: setup +0.194 ns, hold +0.100 ns, IR drop 0.18 %, 239.58 mW, DRC and LVS pass;
- top mutants: 26 of 30 and 16 of 20; the prover reported 29.0 s;
- partition: setup +0.453 ns, hold +0.020 ns, 47.49 mW;
- partition mutants: 28 of 30 and 19 of 20.

The own checks all passed:

- ``check_flow.tcl`` and ``check_floorplan.tcl`` at both levels;
- the stricter antenna deck on both GDS;
- the reset simulation (2 of 2);
- scan shift (4 and 20 chains);
- flat timing, with 0 port bits below budget and the least hold margin +0.072 ns (u_corr3 ``ld_bank[0]``, slow).

The excerpt is ``make_signoff_df239cf.txt``.

Both levels were SIGNOFF PASS, so ``signoff run --release`` ran at each level, on 8 cores, one level at a time:

- top, from 12:12 UTC: SIGNOFF PASS, 31 checks, in 645 s. Mutants were 26 of 30 and 16 of 20, by the design's own bench, with the prover at 28.3 s. The kit's extra DRC rules were not run, as at every release of over 10,000 cells; they passed in ``make signoff`` above;
- partition, from 12:26 UTC: SIGNOFF PASS, 30 checks, in 540 s. Mutants were 28 of 30 and 19 of 20. The extra DRC rules were left out in the same way.

``lock`` and ``record`` pass in both, and nothing is open.

``make handoff RUN=r17`` on the same checkout, run while the partition's release run went on, wrote 43 files in 3 s, since every view was unchanged. Its manifest names run r17, commit df239cf and a clean work tree.

The pending list keeps its one ``tool:`` row, for the top's mutants. Nothing failed under it in these runs. It stays because the verdict still turns on machine load: the proof's CPU limit is fixed in sign-off, and the design cannot shorten the proof.
