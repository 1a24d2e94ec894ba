Bench build time
================

CI on a clean clone of ``372a6dd`` with an empty home folder took 1,340 s (``ci: 8 passed, 0 failed``), while
formal proofs shared the machine, against the aim of 20 minutes. The function lane of each grade set the time (1,339 s
and 1,236 s). Its bench, coverage and mutant checks each start with the sign-off command's C++ build of the bench,
at four jobs and ``-O1``, and that build alone took about 20 minutes; the twelve runs then took under a second each.

Cause
-----

The bench dispatches its tests from one ``initial`` block. The simulator inlines every task that a test calls, so
that block became one coroutine of 126,054 lines in a 9.5 MB C++ file, which the compiler cannot split and takes
about 20 minutes to optimize. The next largest function had 2,098 lines.

Trial
-----

In ``2d1362c`` each test runs in an ``initial`` block of its own, which waits for the set-up of the first block and
starts only when the run names its test. The largest function then has 34,543 lines. The two builds ran side by side
with the sign-off command's commands and flags:

.. list-table::
   :header-rows: 1

   * - figure
     - one process (``372a6dd``)
     - a process per test (``2d1362c``)
   * - largest C++ file
     - 9.5 MB
     - 3.1 MB
   * - compile at four jobs
     - 1,293 s
     - 91 s
   * - sign-off ``bench``, ``coverage``, ``mutants`` in CI (1.0 GHz lane)
     - 1,231 s, 1,278 s, 1,338 s
     - 137 s, 169 s, 243 s

The twelve runs, ``stalled_pages`` alone and an unknown test name, at 1.0 ns and at 0.833 ns, printed the same
lines from both builds, apart from file paths and wall times, and ended at the same simulated times. In CI the new
build gave the same coverage (99.68% of lines, 99.09% of branches) and mutant scores (29 of 30 with survivor 28,
and 20 of 20).

The sign-off lock holds ``tb/tulle_npe_tb.sv``, so the lock check failed on ``2d1362c`` in every lane, and the
change was taken back in ``26f0fb1``. The bench keeps its one process until the locked copy changes, and CI keeps
its build time. Whoever keeps the lock can take the change from ``2d1362c``.
