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
     - ``idle`` covers the input FIFO, the pipeline, the block list, the
       bins and every response that carries an entry, until it is
       transferred. A read of an empty bin holds no work, so ``idle`` rises
       while the fragment stage keeps reading. The origin may change only
       while ``idle`` is high, and the fragment stage keeps reading without
       waiting for it.
     - ``test=outside_window`` and ``test=workload``: ``idle`` low while a
       bin holds an entry, high once all are read. ``test=idle_reads``:
       ``idle``, ``STATUS[0]`` and one ``IRQ_STATUS[0]`` with a request
       every cycle after the work, and ``idle`` low while ``cov_ready``
       holds back an entry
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

Closure and final revision review
---------------------------------

The plan for closing the base revision and building the final one was
reviewed against the budgets, the limits and the first full pass
(route-leaves). Its faults and fixes:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-10
     - A 60% bound on local density cannot hold beside 48% utilization.
       West of the array about 22,700 um2 is free and 12,800 um2 of cells
       sit there, close to 56% on average, and route-leaves routed clean
       at 76.4% in its densest window.
     - Medium
     - The bound is derived again from the floorplan's figures and from
       where a converging route puts its violations, and the floorplan
       check holds it.
     - ``make floorplan-final`` on the final database of the closing run,
       with the derivation in the specification (Floorplan). On
       route-balance the bound is 75% and one window reads 76.9%. On
       route-clone's final database, and on eco-capture's, the densest
       window reads 69.8% at (91, 111) um and the check passes
   * - DR-11
     - Every detailed route peaked at 38 to 39 GB whatever its thread
       count, so two side by side need about 78 GB of the machine's 47 GB.
       Both revisions in series take 5.3 to 5.9 hours before any ECO
       route, and an ECO that resizes cells needs another 20 to 50
       minutes.
     - High
     - Make runs one detailed route at a time. The routed ECO swaps Vt
       where it can, slew is prevented before routing by a transition
       margin, and the first pass's violations are located and cut. The
       rebuild budget comes from measured stage times.
     - Wall time and peak memory of each stage in the runs table, and the
       wall time of a clean-checkout ``make signoff``. On route-balance:
       3.6 hours to the routed database (global route 87 minutes,
       detailed route 94 minutes at 37.9 GB), the ECO 8 minutes, the
       sign-off run 28 minutes, and the whole ``make signoff`` of the base
       revision 273 minutes. On route-clone, on a replaced machine with
       trials beside its first two passes, detailed routing took 212
       minutes at 39.4 GB and the flow 352 minutes to GDS. The ECO's
       route step reruns the router over the whole block, about 50
       minutes a pass at eight threads and 40 GB (eco-route). ``make
       signoff`` now runs both revisions side by side and their detailed
       routes in turn on one lock (``ROUTE_LOCK``). The router's memory
       grows through its first pass, from 3.8 GB after track assignment
       to 34 GB at its end; read from ``/proc`` about five minutes into
       route-grtleaf's first pass, 9.2 of its 15.1 GB resident lay in the
       allocator's per-thread arenas of 64 MB and 3.6 GB in the main heap.
       Whether a smaller arena count (``MALLOC_ARENA_MAX``) or another
       allocator lowers the peak without changing the routes was not
       tried. The final revision has 32% more cells, and at the base's
       rate its route would need about 52 GB of the machine's 47 GB.
       Measured on route-final at twelve threads: 42.3 GB at the end of
       the first pass (55 minutes, 44,070 violations) and 45.2 GB in the
       second (71 minutes, 5,614 violations), 45.7 GB resident, so it fits
       only just; the run was stopped in its third pass, so its whole
       peak and wall time are not known. On route-final2, with the final
       revision's own global-route adjustments and on a machine that ran
       the same stages about twice as fast, the route ended with no
       violation after eight passes in 65 minutes at twelve threads
       (36,052 violations after the first), peaking at 45.3 GB; the
       final revision took 156 minutes from synthesis to its routed
       database. Its ECO stage, which routes the whole block again after
       its edits, took 82 minutes, 66 of them in that route at twelve
       threads and 45.6 GB (eco-final). On the same machine ``make
       signoff-base`` alone took 199 minutes from a clean clone, 90 of
       them in detailed route at eight threads and 39.0 GB
       (base-rebuild). A whole ``make signoff`` of both revisions from a clean clone
       (release-1.0), with the base revision's route first on the lock
       and the final revision's two routes after it, took 346
       minutes: detailed routes of 73 minutes (base, eight threads,
       39.0 GB) and 78 minutes (final, twelve threads, 43.2 GB), the
       final revision's whole-block ECO route 59 minutes (45.6 GB). The
       machine's memory in use peaked at 65.4 GB, 17.2 GB of it in swap,
       while the base revision's sign-off ran beside the final
       revision's first detailed route.
   * - DR-12
     - The final revision's frozen start was the base's database after
       pin placement from the same make run, so an edit to the pin pitch
       or the M9 strap offset after ``base-1.0`` would move both builds
       together unnoticed. The frozen figures also leave out the supply
       terminals, so nothing compares the 28 M9 shapes of each supply.
     - High
     - The start database is built from the base revision's sign-off
       commit in a work tree of its own, and a project script compares
       the M9 supply pins of both revisions.
     - The final revision's sign-off run with that start, and the supply
       pin comparison failing once on a moved strap. ``make final-start``
       builds the start database in a work tree of ``BASE_COMMIT``
       (2174201, tagged ``base-1.0``); built there from a clean work tree
       at four threads, it is byte for byte the floorplan database of the
       signed-off run (route-grtleaf), and the final revision's
       configuration holds ``ports``, ``pins``, ``pin_order`` and
       ``outline`` to it. ``scripts/check_supply_pins.py`` passes route-
       balance's floorplan against its final database (28 shapes on each
       supply) and fails on one VDD strap moved 1 um (``make
       supply-pins-negative``, in CI). The final revision's sign-off with
       that start passes its ``frozen`` group, 4 of 4 items (eco-final,
       release-1.0), and ``make supply-pins`` on release-1.0's two final
       databases passes, 28 M9 pins on each supply in both.
   * - DR-13
     - Routing took about 27 ps of hold at FF on route-leaves (+20.0 ps at
       global route, -7.1 ps extracted), and the routed hold step, which
       only slows cells in place, recovered 6.5 ps on route-blockcarry.
       A 10 ps repair margin would leave the routed design near -17 ps.
     - High
     - The margin covers the hold that routing takes away and is lowered
       only as far as a routed run with the balanced tree shows a smaller
       loss. Hold cells count in the area budgets.
     - Hold at global route and after extraction, and the hold cell count
       and area, in the runs table for each routed run. On route-balance,
       with the gates balanced, routing took 8.6 ps at FF (+7.5 ps at
       global route, -1.1 ps extracted) against 27 ps on route-leaves,
       with 13,117 hold cells (1,198 um2) under the 20 ps margin. With
       cloned gates and a 14 ps margin route-clone reads +14.0 ps at
       global route with 4,201 hold cells (389 um2), and -5.7 ps at FF
       extracted after routing: routing took 19.7 ps. The routed hold
       step then read +4.4 ps. On route-grtleaf (the signed-off base)
       the routed ECO started at -5.4 ps at FF and its hold step ended
       at +4.7 ps, with the same 4,201 hold cells
   * - DR-14
     - 52% of the 31,894 um2 free core is 16,585 um2. With the base at
       48% (15,309 um2), 8% more logic leaves 51 um2 of room, while the
       rectangular end edges need two more 25 x 24-bit products per line
       (a third multiplier of about 250 um2) and general edge
       coefficients in the walker and coarse stage.
     - High
     - The final revision's patch is synthesised as a trial early, and the
       base's area is held to 52% of the free core less the final's
       measured addition.
     - Trial synthesis of the final revision in the runs table, and
       utilization of both revisions from ``make floorplan-final``. The
       specified arithmetic adds 27.2% of standard-cell area
       (synth-final-trial), and the base revision reads 49.5%
       (route-balance) and 47.1% routed (route-clone), which
       leaves the final revision far over its target. Placed in the frozen
       outline (place-final), the final revision's standard cells take
       56.9% of the free core against the base revision's 43.6% at the
       same stage, and 57.3% with the adders and selects that close its
       placed timing (place-final-adders)
   * - DR-15
     - The routed base closed hold at +4.2 ps at FF. Flat timing at the
       chip level has read hold inside a block 4 to 6 ps worse than the
       block alone, so flat chip timing would read -0.2 to -1.8 ps inside
       this block, which the FF timing model hides.
     - Medium
     - The routed hold step aims at +5 ps at FF, and the integration notes
       state the margin.
     - Hold at FF in the sign-off runs of both revisions, and the
       integration notes. On route-balance the routed hold step read
       +5.0 ps at FF, and the sign-off run +3.4 ps. On route-clone and
       eco-capture both read +4.4 ps at one endpoint
       (``u_fine.g_edge[1].u_edge.sub_b[20]``) whose path has no cell
       left to slow, and route-grtleaf, the signed-off base, +4.7 ps at
       the same endpoint. A delay cell there needs the ECO's route step, which
       is not in the base revision's chain (eco-route), so the +5 ps is
       not reached there. The final revision's ECO stage has that step:
       its delay cells took hold at FF from -14.0 ps to +3.9 ps after the
       whole-block route and the second Vt round, and sign-off read
       +3.5 ps at ``u_fine.g_edge[1].u_edge.sub_value[2][4]``; in its
       last round the Vt hold step slowed no cell on the three endpoints
       still under +5 ps. The delay cells are
       placed before that route, so what the route moves after them is
       left to the Vt step (eco-final).
