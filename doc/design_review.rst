Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Reviewers worked concrete cases through it and reported only
faults they could show. The table keeps each fault, its fix and the bench
run or flow run that shows it cannot happen. Bench runs are named by their
plusargs (``test=NAME``) and read their programs from ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A line that reaches no tile (such as (1000.0, 1000.0) to
       (1010.0, 1000.0) with the origin at 0) wrote no list entry, so its
       setup store slot was never freed. After 64 such lines setup stalled
       for good, and one such line at the end kept ``idle`` low.
     - High
     - Every line ends with exactly one list entry that carries the
       last-of-line bit, with an empty block mask where nothing survives.
       The fine stage frees the slot when it retires that entry.
     - ``test=outside_window``: 80 lines outside the window, then lines
       inside it, every bin checked, ``idle`` rising at the end
   * - DR-2
     - The fragment stage reading bin 5 every cycle while the fine stage
       wrote it every cycle: with reads first the write never landed.
     - High
     - A write wins over a read of the same macro. A read that cannot
       reach its macro, or finds the bin empty, is answered on the normal
       schedule with valid 0 and leaves the bin unchanged.
     - ``test=poll_bin``
   * - DR-3
     - With the block list's port alternating between read and write, a
       backlog of 100 entries never drained during short tile-crossing
       lines, which then took 4 cycles each.
     - Medium
     - The list reads first whenever the fine stage's prefetch has room and
       writes otherwise. The bypass serves only an empty list, counting a
       read in flight. The line FIFO follows the same rule.
     - ``test=list_backlog``: a wide line leaves a backlog of about 100
       entries, then short lines that each write two list entries (one of
       them empty) drain it, with cycles per line held to what the fine
       stage itself needs and bin order checked across the change
   * - DR-4
     - ``FINE_WIDTH`` = 12 evaluates a 16-pixel block in two cycles with
       idle lanes and delivers 8 pixels per cycle, as does every width
       from 9 to 15.
     - Medium
     - ``FINE_WIDTH`` takes 8 or 16 only, chosen at the first synthesis
       by the cell count.
     - Cell counts at both widths in the runs table, and
       ``pixels_per_cycle`` from ``test=workload``
   * - DR-5
     - A zero-length line gave four edges with A = B = C = 0 that no reject
       test could reject, and its coverage hung on the tie rule.
     - Medium
     - Setup marks a zero-length segment empty in every mode, and the tie
       rule never assigns an edge with A = B = 0. The model states the
       same.
     - ``test=extreme_lines``: zero-length lines at every sample count,
       expecting no bin entry
   * - DR-6
     - An idle bin with its clock gate closed kept its pointers through a
       reset, and synchronous-reset handshake outputs accepted transfers
       for two or three edges after the reset input fell, which were then
       lost.
     - High
     - Clock gates are forced open and SRAM enables held low in reset.
       The handshake outputs are cleared at a clock edge one cycle before
       the logic behind them enters reset (see SR-1), so no port accepts a
       transfer while its logic is in reset.
     - ``test=core_reset``: each reset alone in mid-traffic with idle bins,
       every bin empty afterwards, no transfer while the logic is in
       reset, and an access in the first cycle after each reset
   * - DR-7
     - A register read in flight when ``rst_n`` asserted returned 0 because
       the core cleared its read data; the mirror case wrote 0 to
       address 0.
     - Medium
     - Only the request and acknowledge levels and their synchronisers are
       reset. The crossing data has no reset and changes only when a new
       access starts.
     - ``test=reset_sweep``: each domain reset at every point of a
       register access
   * - DR-8
     - An outline sized from the first placement left the base at 55 to
       68% and the final revision at 59 to 72% after scan, the clock tree,
       repair and hold buffers on the 2,924 macro inputs.
     - High
     - The outline is fixed at RTL freeze from the first routed base run.
       Delay cells are allowed for hold, and the SRAM clock pins hang on
       the register tree.
     - Utilization from ``scripts/check_floorplan.py`` on the routed base
       and final revisions, and the hold cell count in the runs table
   * - DR-9
     - Bins turned 90 degrees put every M4 pin on a face that M4 runs
       along, and the array left a 78 um strip for nearly all the logic,
       at 68% to over 100% local density.
     - High
     - The bins stand upright in R0 and MY pairs facing across four
       vertical channels, and local density outside the array stays at or
       below 60%.
     - ``scripts/check_floorplan.py`` in CI (orientation, halos, local
       density), and the congestion map of the first placed run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Clearing the handshake outputs asynchronously from ``rst_n`` let
       ``line_ready`` fall at any point of a cycle, so a neighbour that was
       never reset could capture a transfer in some of its flops and not
       in others.
     - High
     - Both edges of each reset are synchronised. The handshake outputs
       drop at a clock edge and the logic behind them is reset one cycle
       later, in each domain.
     - ``test=core_reset``: every handshake output changes only at an edge
       of its clock, also when a reset falls between edges
   * - SR-2
     - With ``FINE_WIDTH`` = 16, lines covering only tile 0 write bin 0
       every cycle while the fragment stage polls bin 0 every cycle. Each
       read met a write and lost, so the pair shared one single-port macro
       between two accesses a cycle and the rate fell to 8 pixels per
       cycle once the bin filled.
     - High
     - Bins 2k and 2k+1 interleave their entries over macros 2k and 2k+1,
       even entries in one and odd in the other. A read has two chances at
       its macro and a fixed latency of four cycles, so a read that loses
       to a write finds the writer on the other macro a cycle later.
     - ``test=poll_bin``: more than 256 entries into bin 0 with bin 0
       polled every cycle, every entry in order, ``pixels_per_cycle``
       measured
   * - SR-3
     - ``idle`` was undefined: covering only the pipeline let the driver
       change the origin while bins still held the old window's entries,
       and covering the bins hung a fragment stage that waited for it.
     - Medium
     - ``idle`` covers the input FIFO, the pipeline, the bins and the read
       responses. The origin may change only while ``idle`` is high, and
       the fragment stage keeps reading without waiting for it.
     - ``test=outside_window`` and ``test=workload``: ``idle`` low while a
       bin holds an entry, high once all are read
   * - SR-4
     - A core reset of 4.8 ns just after the core acknowledged a register
       read let the core repeat the read while the register side captured
       the first result, returning a mixture of the old value and the
       default.
     - Medium
     - The bridge's core side stays in reset for 24 ``clk`` cycles after
       the core reset asserts, so the register side has acted on any
       acknowledge it sampled before the core side can serve the request
       again.
     - ``test=short_reset``
