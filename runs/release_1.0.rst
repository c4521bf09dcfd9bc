Release 1.0
===========

The release commit is 4e5b185. It holds the flow of the closing run (fc6e6f5), the figures that run recorded in ``signoff.csv``, and a ``tool:`` row in ``signoff/pending`` for the top's mutants. The tag ``v1.0`` is on it. All runs below used a clean checkout of 4e5b185 beside the lock, with an empty home folder, 8 threads, and the build folder of run r17. Every stage of both levels reported its inputs unchanged.

``make signoff`` started at 08:34:44 UTC and took 3,631 s. It ends ``make signoff: FAIL  priego_sde sign-off``, because the top's verdict is SIGNOFF OPEN and the target passes only SIGNOFF PASS::

  SIGNOFF PASS sde_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN priego_sde (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
  own-checks: PASS  every own check passed
  make signoff: FAIL  priego_sde sign-off

With the lock beside the checkout, ``lock`` passes at both levels. ``record`` also passes at both levels, checking 18 and 21 figures against the closing run's. Every figure is the closing run's:

- top: setup +0.194 ns, hold +0.100 ns, IR drop 0.18 %, 239.58 mW, DRC and LVS pass;
- partition: setup +0.453 ns, hold +0.020 ns.

The one open item is the top's mutants, at 25 of 30 against a bar of 26. The sign-off rule that sets aside the corner-start mutant of u_corr3's peak search caps its proof at 38 s of CPU. The proof takes about 33 s, and it ran out here, as it had in the first release attempt on aecd090, which was stopped once its mutants check had reported. It finished in the closing run, in CI and in a mutants run alone, which gave 26 of 30 and 16 of 20. ``signoff/pending`` gives the argument that the mutant changes no port in any mode. The bench stands in for sign-off there.

``signoff run --release`` was run on the partition alone, since the top is not SIGNOFF PASS: SIGNOFF PASS, 30 checks, in 906 s (lock and record pass, no open item). It was not run on the top.

``make handoff RUN=r17`` ran after ``make signoff`` on the same checkout: 43 files and a manifest of checksums that names run r17, commit 4e5b185 and a clean work tree (3 s, since every view was unchanged). The hand-off is made from r17, the best routed database, which was signed off in the closing run.

The own checks all passed. They ran ``check_flow.tcl`` and ``check_floorplan.tcl`` at both levels, the stricter antenna deck on both GDS, the reset simulation (2 of 2), scan shift (4 and 20 chains) and flat timing (0 port bits below budget). The excerpt is ``make_signoff_4e5b185.txt``.
