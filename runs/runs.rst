Runs
====

Each row is one flow run of the base revision at 943 ps. Slack is at the
SS corner in ``func`` with 5% OCV and 28 ps of setup uncertainty. Area is
the standard-cell area without macros. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-fw16
     - 50c84cd
     - synthesis
     - 89,222
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,751
   * - synth-fw8
     - 50c84cd
     - synthesis
     - 84,505
     - \-
     - \-
     - \-
     - \-
     - \-
     - 11,240

Sizing runs: synth-fw16 and synth-fw8
-------------------------------------

The same RTL was synthesised with ``FINE_WIDTH`` at 16 and at 8 (the
package value edited in a copy), with the flow's synthesis settings of
that commit. The synthesis reports read::

    FINE_WIDTH 16:  89222 cells   Chip area 37838.6 um2 (26087.4 in macros)
    FINE_WIDTH  8:  84505 cells   Chip area 37327.2 um2 (26087.4 in macros)

Both lie well above the planned 50,000 cells. The fine stage's per-block
arithmetic, the walker's and coarse stage's 64 square tests per cycle and
the three-deep line record pipelines do not scale with the width, so the
width moves only 5% of the cells. ``FINE_WIDTH`` is set to 8, the value
nearest the plan, which makes the throughput bound 8 pixels per cycle.
