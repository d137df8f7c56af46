c2: CI on a clean clone after the first full pass
=================================================

``bash .ci/run`` on a fresh clone of commit cc1c55c, with CI=true, an empty
HOME and the machine's environment, as CI runs it, while the lane and top
runs of r4 and r5 used the other cores. It took about 20 minutes, the lane's
placement (now with the larger floorplan and the macros on their tracks) the
longest step.

.. code-block:: text

   PASS checks_sju (407 s)
   PASS checks_sju_lane (169 s)
   PASS early_sju (88 s)
   PASS early_sju_lane (84 s)
   PASS floorplan_rejects_bad_lane (1 s)
   PASS floorplan_sju_lane (3 s)
   PASS place_sju_lane (881 s)
   PASS synth_sju (81 s)
   8 passed, 0 failed

A second trial on a clean clone of commit 122e610, with the routed lane and
top checked in the meantime and the machine otherwise idle, passed 8 of 8 in
about 14 minutes (``place_sju_lane`` 708 s, ``checks_sju`` 343 s).

A third trial on a clean clone of commit 06a5a17, with the new synthesis of
register arrays and the stronger bench, passed 8 of 8 in 15 minutes 15
seconds while the lane of run r7 routed on eight other threads
(``place_sju_lane`` 830 s, ``checks_sju`` 370 s).

A fourth trial on a clean clone of commit 3bc85ba, after run r7's sign-off
records, passed 8 of 8 in 15 minutes 47 seconds (``place_sju_lane`` 853 s,
``checks_sju`` 345 s).

A fifth trial on a clean clone of commit ec35618, with the lanes' guarded
refill check, the top's new beat count and constraints, passed 8 of 8 in 21
minutes 29 seconds while the top of run r8 routed on eight threads
(``place_sju_lane`` 1193 s,
``checks_sju`` 584 s).

A sixth trial on a clean clone of commit f46abf4, with run r8's records,
passed 8 of 8 in 13 minutes 22 seconds while the machine was otherwise idle
(``place_sju_lane`` 724 s, ``checks_sju`` 347 s).

A seventh trial on a clean clone of commit 9699425, with the top's new tree
stage, passed 8 of 8 in 17 minutes 53 seconds while the top of run r9 ran its
ECO stage on eight threads (``place_sju_lane`` 997 s, ``checks_sju`` 526 s).

An eighth trial on a clean clone of commit d49c951, on a new machine, with
the top's route stage wrapper and the routing thread count, passed 8 of 8 in
14 minutes 17 seconds while the lane of run r10 routed on ten threads
(``place_sju_lane`` 795 s, ``checks_sju`` 443 s).

A ninth trial on a clean clone of commit 056c324, with run r10's records,
passed 8 of 8 in 11 minutes 25 seconds while the top of run r11 routed on
ten threads (``place_sju_lane`` 623 s, ``checks_sju`` 356 s).

A tenth trial on a clean clone of commit 49b4e60, with run r11's records,
passed 8 of 8 in 10 minutes 7 seconds while the machine was otherwise idle
(``place_sju_lane`` 554 s, ``checks_sju`` 300 s).

An eleventh trial on a clean clone of commit 142270e, with the lane views'
slew limits and ``mbist_en`` arcs, the top's new constraints, the hand-off
flow and the netlist capture compare, passed 8 of 8 in 15 minutes 17 seconds
while the top of run r12 ran its sign-off and a second top routed on ten
threads (``place_sju_lane`` 840 s, ``checks_sju`` 539 s).

A twelfth trial on a clean clone of commit 99aeb26, with the bench probes
of the lane's 11-cycle bound and static pins and their negative runs added
to CI, passed 11 of 11 in 11 minutes 57 seconds while the top of run r12
had its recorded sign-off runs.

A thirteenth trial on a clean clone of commit e52cb0e, with run r12's
records and pending rows, passed 11 of 11 in 6 minutes 44 seconds while the
machine was otherwise idle.

A fourteenth trial on a clean clone of commit 1938b96, with the top's new
tree and ECO steps and run r13's record, passed 11 of 11 in 7 minutes 47
seconds while the top of run r14 ran its ECO stage on ten threads.

A fifteenth trial on a clean clone of commit 84b031c, with run r14's records
and the per-check steps of ``make signoff``, passed 11 of 11 in 5 minutes 23
seconds while the machine was otherwise idle.

A sixteenth trial on a clean clone of commit 5680c12, with the netlist scan
simulation's eight captures, flat timing's port delays from sign-off and the
top's channel routing, passed 11 of 11 in 8 minutes 44 seconds while runs
r15 and r16 built both levels side by side.
