c1: CI on a clean clone
=======================

``bash .ci/run`` on a fresh clone of commit adebc15, with CI=true, an empty
HOME and the machine's environment, as CI runs it. The steps run side by
side, and the whole run took about 15 minutes, most of it the lane's flow.

.. code-block:: text

   PASS checks_sju (366 s)
   PASS checks_sju_lane (140 s)
   PASS early_sju (84 s)
   PASS early_sju_lane (71 s)
   PASS floorplan_rejects_bad_lane (1 s)
   PASS floorplan_sju_lane (2 s)
   PASS place_sju_lane (802 s)
   PASS synth_sju (58 s)
   8 passed, 0 failed

Two earlier trials failed and decided changes. The first (commit 4bb74f7, about
20 minutes) failed the lane's floorplan check, which looked for a keep-out setting the lane never had; the check now
reads the lane's keep-out from its tapcell row cut. The second was stopped
when the new supply-pin check found the placement's added cells off the
grid, which ``place.tcl`` now connects.
