r18: trial of derated lane views and the kit's hold buffers, to global route
=============================================================================

A trial, not a release: both levels built by stages in a clean clone of
commit ea5f2a6 with an empty build folder, and the scripts of the two changes
below copied in by hand before the stages that read them. It stopped at the
top's global route. Its figures served to choose what commits 3fdca59 and
b69809c hold; the run at b69809c from an empty folder is run r19.

Why
---

Run r17 left two of our own checks failing:

- Flat timing, setup -0.3 ps at SS on ``join2_ready`` into lane 2's clock
  gate, a path that the lane's timing view read optimistically (run r14: +47.8
  ps on the view, +0.6 ps flat).
- The top's hold buffers, 12.06% of its cell area against under 8%.

How it ran (2026-12-22, UTC)
----------------------------

- 17:22 to 18:47: the lane from synthesis to its final views, with
  ``make final-lane``. Route 1,592 s, ECO 2,205 s (two other jobs shared the
  machine). ``flow/view_margins.tcl`` (first version, setup and hold) and its
  ``flow/abstract.tcl`` call were copied in before the views were written.
- 17:31 to 18:57: the top to its tree stage, placed on the placed lane's views
  of the new script, with the tree on the routed lane's views.
- 19:15 to 19:27: the tree stage again with ``HOLD_CELLS``, started by hand
  with the Makefile's environment (make had begun to build the lane's tree
  stage again, since ``flow/load_corners.tcl`` had changed, and was stopped).
- 19:30 to 20:03: the top's global-route stage twice, on that tree: with the
  kit's hold buffers alone, then with the fall-back to BUFx2.

What the lane's views measured
------------------------------

``flow/view_margins.tcl`` measured each input's setup and hold constraint with
the constraints' derates, at 10 ps and 320 ps of input slew, against the scalar
value that ``write_timing_model`` wrote (842 constraints a check, rise and
fall; change against the model's value, ps, minimum / median / maximum):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup at 10 ps
     - Setup at 320 ps
     - Hold at 10 ps
   * - SS
     - +14.4 / +24.2 / +104.6
     - +49.2 / +84.7 / +186.2
     - +14.1 / +17.7 / +22.6
   * - TT
     - +11.7 / +18.6 / +86.8
     - +34.6 / +63.8 / +156.7
     - +9.5 / +12.1 / +15.7
   * - FF
     - +10.0 / +15.0 / +75.4
     - +25.0 / +49.3 / +129.3
     - +7.1 / +9.1 / +12.0

At 320 ps every hold constraint measured below the model's value, so the
tables kept the model's value there. ``join_ready`` at SS: setup 96.3 (rise)
in the model, 115.0 at 10 ps and 174.3 at 320 ps.

The top's hold buffers
----------------------

On the same placement the tree stage's hold repair gave (flow's own timing at
SS after the stage):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold cells
     - Their area
     - Setup WNS
     - Hold WNS
   * - BUFx2, as in run r17
     - 3,030 BUFx2
     - 220.89 um2
     - -8.2 ps
     - +5.4 ps
   * - ``HOLD_CELLS``
     - 1,337 HB4xp67
     - 136.45 um2
     - -11.8 ps
     - +5.4 ps

Of the 3,030 BUFx2 cells, counted by the chain's source, 820 sat between
``m_axi_rdata`` and ``u_axi_read``'s input registers, 232 on the lanes'
``rq_data`` outputs, 271 after the refill units' registers and 105 after the
descriptor queue's; counted by the first endpoint, 775 ended at
``u_axi_read``'s register D pins and 255 at registers' scan inputs (a script of
the trial, not kept).

Global route on the ``HOLD_CELLS`` tree: setup WNS -1.3 ps, hold WNS -7.6
ps on ``u_lane0/join_ready`` (from ``join0_ready``); the hold repair added
nothing there in any of its passes. Timed alone on that database,
the path read -26.4 ps of hold at FF with +82.6 ps of setup at SS, with the
port's BUFx2 driving the lane's pin. With the fall-back to BUFx2 the repair
added 20 BUFx2 elsewhere and still nothing on that path. 1,374 HB4xp67
(140.23 um2) and 28 BUFx2 (2.04 um2) stood after the stage.

What came of it
---------------

- 3fdca59: the lane's views carry the derated setup and hold constraints as
  tables over the input slew; the top's hold repairs may use HB1xp67 to
  HB4xp67.
- b69809c: the hold constraints stay as the model gives them, since the top
  could not repair the hold that the derated ones asked on ``join0_ready``;
  flat timing judges hold into the lanes. Each hold repair at the top runs
  again with BUFx2 for what the hold buffers' repair left.

Not done: the trial went no further than global route, so neither change was
judged on a routed top, by sign-off or by flat timing, before run r19.
