Runs
====

One row per run that decided something. Times are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty. Placement figures
use placement parasitics and ideal clocks. Area is standard-cell area
without macros. A dash means the stage was not reached. Each run has a
record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
