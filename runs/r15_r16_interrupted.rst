r15 and r16: two release attempts that were cut off
===================================================

Both runs were meant as the release run: ``make -j2 signoff
SIGNOFF_FLAGS=--record`` in a clean clone with an empty build folder. Neither
is a release. The machine was shut down while their results were being read,
and their build folders, logs and reports went with it. The figures below
are those that were read and noted before that; nothing else of either run
remains, so this record has no layout picture and no report excerpt, and no
figure here can be read again.

r15, at 09f449d
---------------

- Started 2026-12-22 04:38:34 UTC on commit 09f449d (the flow of run r14,
  with the pending rows of 2e0d05b), build folder empty, finished with an
  error from ``make`` before 09:15 UTC.
- sju_lane and sju_lane-shift: SIGNOFF PASS, 28 checks passed (896 s and
  950 s on seven cores each).
- sju and sju-shift: SIGNOFF FAIL, 28 checks passed, failed: slack, open:
  electrical (1,330 s and 1,326 s). The slack report was not read before
  the folder was lost, so which mode, corner and path failed is not known.
  Run r14 had passed slack at the top with the same flow scripts. The two
  builds cannot be compared stage by stage: only run r14's figures remain.
- Own checks: chain-doc, netsim-scan, netsim-bist and netsim-reset passed;
  targets failed; flat-timing failed. Those two, and the negative run
  netsim-scan-bad, ran the checks of 09f449d, which commits 9008e30 and
  069cbb5 changed afterwards. The other negative runs failed on their bad
  inputs as they should.
- No ``signoff run --release`` and no ``make handoff`` were made from it.

r16, at 674765d
---------------

- Started 06:07:29 UTC on commit 674765d (the channels beside the lanes give
  M3 and M5 no global-route capacity), build folder empty.
- The lane was built to its views.
- 08:01 UTC: the top's second ECO round stopped with signal 11 in
  ``repair_timing -setup``: the resizer's tree stitching
  (``rsz::Resizer::stitchTrees``) called from the buffer-removal move's slew
  estimate, at the endpoint ``_14834_/ENA``. The round had begun at setup
  -3.7 ps and hold -17.9 ps (its own margins counted) and with no pin over a
  slew or capacitance limit, where run r14's rounds had begun with such
  pins down the channels. The first round had finished clean.
- No sign-off run started. Commit fd04656 makes the top's ECO setup repair
  remove no buffer.

What follows from them
----------------------

- The top's slack failure of run r15 is unexplained. Run r17 is the next
  clean build, and its slack report is read and recorded before anything
  else.
- Run r16 gives the first sign that the channels' M7 wires remove the slew
  misses at the ECO's start; sign-off has not judged it.
