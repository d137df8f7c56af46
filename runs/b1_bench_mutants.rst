b1: first bench, coverage and mutant runs
=========================================

Run at commit ce79ed7 with ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` at both levels (the lane's run is the
top's bench, with the lane as ``dut.u_lane0`` to ``dut.u_lane3``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   FAIL  coverage     3 of 4 items passed, 76 s
           fail pending/*: nothing fails under the pending row sju:coverage: remove the row
   FAIL  mutants      2 of 3 items passed, 328 s
           fail pending/*: nothing fails under the pending row sju:mutants: remove the row
   figures: bench_elements_per_kcycle=3977 bench_cycles=6043

Coverage and mutants met their bars at both levels, and failed only on the
pending rows that expected them not to, which were then removed. The top's
draw left 6 survivors of 50 and the lane's 1 (lane figures: 96.7% of all
mutants and 100% of control mutants caught). The coverage percentages of
this run were not kept.

The first run of the bench failed its ``shift`` run: the first ``scan_frame``
came eleven edges after the first edge that sampled ``scan_en`` high, where
the bench expected nine or ten. The interface document had left the count
open. It now gives each edge of the scan sequence, and the bench checks
eleven.

The workload gives 3,977 elements per 1,000 cycles against 3,960, a margin of
0.4%. The margin is thin because each job starts with a stall of 40 to 53
cycles while the return buffer drains to the lane at about one beat in five
cycles, the rate that two refill credits allow.

The survivors and what answers them are listed in the README's open items.
