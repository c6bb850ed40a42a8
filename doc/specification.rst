Line coverage unit specification
================================

The line coverage unit takes screen-space line segments from the geometry
stage, widens each one into a quad, finds which pixels and samples of a
window of 4x4 tiles the quad covers, and queues one 64-bit coverage mask per
covered 4x4-pixel block in sixteen per-tile bins for the fragment stage.
Each rendering core of the GPU has one instance. The block is implemented
flat on ASAP7 as one level, ``line_coverage``, which is also the top module.
It runs at 1.06 GHz (943 ps) on the core clock ``clk`` and has a register
port on ``reg_clk`` (200 MHz), asynchronous to the core.

There are two revisions on one outline and one pin placement. The base
revision widens lines along their major axis. The final revision adds
rectangular lines and is described in `Final revision`_.

Ports, the line record, the bin entry and the register map are in the
interface specification. This document fixes the arithmetic, the pipeline,
the memories, clocks and resets, the floorplan and the budgets.

Coordinates and window
----------------------

Line endpoints are signed 16.8 fixed point (24 bits, 1/256 pixel). The
window is 4x4 tiles of 32x32 pixels, 128x128 pixels in all, with its origin
``(WX, WY)`` in pixels at a tile corner (registers ``WINDOW_X`` and
``WINDOW_Y``). Tile ``t = 4*ty + tx`` is bin ``t``. Inside a tile, the 8x8
blocks are numbered ``4*by + bx`` and the 4x4 blocks of an 8x8 block
``2*sy + sx``. A 4x4 block's position in its tile is ``block_x = 2*bx + sx``
and ``block_y = 2*by + sy``, each 0 to 7.

All arithmetic is exact integer arithmetic, so the reference model, the
conservative tests and the sample tests agree bit for bit.

Setup
~~~~~

Setup takes the endpoints relative to the window origin, in 1/256 pixel::

    X0 = x0 - 256*WX      Y0 = y0 - 256*WY      (25 bits signed)
    X1 = x1 - 256*WX      Y1 = y1 - 256*WY
    dx = X1 - X0          dy = Y1 - Y0          (25 bits signed)

A segment with ``dx = dy = 0`` covers nothing (the line's record is marked
empty). Otherwise the line is x-major when ``|dx| >= |dy|`` and y-major
when not. Major-axis widening offsets the segment by half the width ``w``
(unsigned 8.8, 1/256 pixel) along the minor axis, and closes the quad with
two edges perpendicular to the major axis through the endpoints. With
``L(x, y) = dx*(y - Y0) - dy*(x - X0)`` and ``m = |dx|`` for an x-major line
or ``|dy|`` for a y-major one, the quad is::

    E1 =  2*L + w*m >= 0
    E2 = -2*L + w*m >= 0
    E3 =  s*(x - X0) >= 0        E4 = s*(X1 - x) >= 0      (x-major, s = sign(dx))
    E3 =  s*(y - Y0) >= 0        E4 = s*(Y1 - y) >= 0      (y-major, s = sign(dy))

Samples lie on a grid of eighths of a pixel. With ``x = 32*u`` and
``y = 32*v``, each edge takes the form ``E = 32*(A*u + B*v) + C``:

========  ===========  ==========  ====================================
Edge      A            B           C
========  ===========  ==========  ====================================
E1        ``-2*dy``    ``2*dx``    ``2*(dy*X0 - dx*Y0) + w*m``
E2        ``2*dy``     ``-2*dx``   ``-2*(dy*X0 - dx*Y0) + w*m``
E3 (x)    ``s``        0           ``-s*X0``
E4 (x)    ``-s``       0           ``s*X1``
E3 (y)    0            ``s``       ``-s*Y0``
E4 (y)    0            ``-s``      ``s*Y1``
========  ===========  ==========  ====================================

``A`` and ``B`` fit in 26 bits signed, and ``C`` in 52 bits signed.

Tie rule and the reduced constant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is covered when every edge is positive, or zero on an edge that
the tie rule assigns to the quad. The rule is top-left: an edge is assigned
when ``A > 0``, or ``A = 0`` and ``B > 0``. An edge with ``A = B = 0`` is
never assigned.

Setup folds the factor 32 and the tie rule into one constant. With
``q = floor(C / 32)`` and ``r = C - 32*q``::

    C' = q - 1    when r = 0 and the edge is not assigned
    C' = q        otherwise

so that the sample at ``(u, v)`` passes the edge exactly when
``K = A*u + B*v + C' >= 0``. Inside the window ``u`` and ``v`` lie in
0 to 1024, so ``|A*u + B*v| <= 2^36``. ``C'`` is therefore saturated to
38 bits signed (-2^37 to 2^37 - 1) without changing any test, and every
later sum fits in 40 bits.

Samples
~~~~~~~

Pixel ``(px, py)`` of the window has its centre at ``u = 8*px + 4``,
``v = 8*py + 4``. The sample offsets, in eighths of a pixel from the centre,
are:

=============  ===================================================
Sample count   Offsets (u, v), in sample order
=============  ===================================================
1x             (0, 0)
2x             (2, 2), (-2, -2)
4x             (3, 1), (-1, 3), (-3, -1), (1, -3)
=============  ===================================================

The 4x pattern is the rotated grid of *An Embedded GPU Triangle
Rasterization Algorithm for Hardware Implementation*, section 3. Each sample's value is the
centre's value plus small multiples of ``A`` and ``B``, so the fine stage
forms them by shifts and adds.

A 4x4 block's mask holds bit ``4*(4*row + col) + s`` for the pixel in
``row`` and ``col`` of the block and sample ``s``. Bits of samples beyond
the sample count are 0.

Conservative tests
~~~~~~~~~~~~~~~~~~

The tile walker, the coarse stage and the fine stage's block test reject a
square ``[u0, u0 + size] x [v0, v0 + size]`` when some edge is negative at
its reject corner, the corner where the edge is largest::

    A*(u0 + size*[A > 0]) + B*(v0 + size*[B > 0]) + C' < 0

with ``size`` 256 for a tile, 64 for an 8x8 block and 32 for a 4x4 block.
This is the block test of *High efficiency triangle raster algorithm in
GPU based on TBR architecture*, section 1.1, applied hierarchically as in
*An Embedded GPU Triangle Rasterization Algorithm for Hardware
Implementation*, section 2. Every sample of a
rejected square fails that edge, so the tests change only how many blocks
are evaluated, never a mask.

Emission order
~~~~~~~~~~~~~~

Lines are handled in arrival order. Within a line, tiles go in index order,
8x8 blocks in index order and 4x4 blocks in index order. A 4x4 block whose
mask is zero is not written. Each bin therefore receives its entries in
line order, and the contents of every bin are a function of the lines and
the register values alone, whatever the timing.

Pipeline
--------

Every unit runs on ``clk``. Stages pass data with valid and ready, and
every ready is registered, using a skid buffer where a stage must take a
transfer in the cycle its ready falls.

``line_ingress``
  Registers ``line_valid`` and ``line_data`` at the pins and buffers lines
  in the input FIFO (128 lines). The FIFO macro is single-port: a read goes
  first whenever setup has room, and a write otherwise. A bypass register
  serves an empty FIFO.

``line_setup``
  Takes one line every two cycles. It computes the four edges, the reduced
  constants and the empty flag, samples the sample count and window origin
  into the line's record, allocates the next slot of the setup store ring
  and writes the record there on an even cycle. The two multipliers are
  shared over the two cycles of each line. Setup stalls while all 64 slots
  are in use.

``tile_walker``
  Tests all sixteen tiles at once, each edge at its reject corner, and
  issues the accepted tiles in index order, one per cycle, with the line's
  edges in pipeline registers. A line with no accepted tile, or an empty
  line, issues one item that names no tile.

``coarse_stage``
  Tests the sixteen 8x8 blocks of a tile in one cycle and writes one entry
  (slot, tile, 16-bit block mask, last-of-line bit) to the accepted-block
  list. The last item of every line writes an entry even when its mask is
  empty, so every line ends with exactly one entry that carries the
  last-of-line bit. Other tiles with an empty mask write nothing.

``block_list``
  A FIFO of 256 entries on one single-port macro. A read goes first
  whenever the fine stage's two-entry prefetch has room, and a write
  otherwise. A bypass register serves an empty list, and a read in flight
  counts as occupancy, so a bypassed entry never overtakes an older one.

``fine_stage``
  Reads list entries and fetches the line's record from the setup store on
  odd cycles. For each accepted 8x8 block it tests the four 4x4 blocks and
  skips the rejected ones. It evaluates ``FINE_WIDTH`` pixels per cycle
  against all four edges at every sample, and writes one bin entry per
  4x4 block with a non-zero mask. It takes one cycle for the block base
  values, one for the sample tests and one for the mask. When it retires a
  list entry with the last-of-line bit, it frees the line's slot, so slots
  are freed in line order and the store works as a ring.

``bin_queues``
  Sixteen queues of 256 entries, one write and one read per cycle. See
  `Bin queues and the read port`_.

``register_bridge``, ``register_file``
  The register port on ``reg_clk`` and the registers on ``clk``. See
  `Resets`_ and the interface specification.

The units' register stages, as built:

================  ==============================================================
Unit              Stages
================  ==============================================================
``line_setup``    Holding register, then four stages of two cycles; about 10
                  cycles from acceptance to the walker
``tile_walker``   Input, test and issue registers; tiles 0 to 7 and 8 to 15 are
                  tested in the two cycles a line stays
``coarse_stage``  Three pipeline registers and a five-entry queue
``fine_stage``    Entry, line, corner, base, sub, sample, mask and output stages
``read_port``     Request, first chance, second chance, select and output; four
                  cycles from acceptance to the transfer
================  ==============================================================

The fine stage keeps list entries in an eight-entry ring and folds an empty
last-of-line entry into the entry before it, so it costs no cycle. It reads
the setup store on every odd cycle while a record is wanted, into a
two-record buffer, and frees a line's slot when the line's last entry
leaves its entry stage, since the line registers hold the record from then
on. The fine stage brings one 8x8 block a cycle to its base stage, and an
8x8 block whose four 4x4 blocks are all rejected leaves there. k blocks in
a row whose 4x4 blocks are all rejected, behind a block with c cycles of
sample tests, leave the sample tests idle for k - c + 1 cycles when
k >= c. A bypassed block-list entry may land in the prefetch buffer at the
same edge as the last read from the macro, behind it, so order is kept.

``FINE_WIDTH`` is 8 or 16. A width between them would leave lanes idle on
a block's last cycle and deliver only 8 pixels per cycle. The first full
synthesis gave 89,222 cells at 16 and 84,505 at 8, so ``FINE_WIDTH`` is 8,
the smallest allowed width, and the fine stage evaluates two rows of a 4x4
block per cycle. Most of the fine stage's area is the per-block arithmetic
and its pipeline registers, which do not scale with the width, so halving
the width saves only 5% of the cells.

Planned size. The requirements estimate about 50,000 cells. Trial synthesis
corrected that estimate: 84,505 cells at ``FINE_WIDTH`` 8, the smallest
allowed width, and 96,588 for the frozen RTL (commit 093fab2, route-leaves
in the runs record). The planned size is therefore about 100,000 synthesised
cells, the ``cells`` value of the sign-off limits. Nothing is added to the
design or cut from it to move the count.

Memories
--------

All 21 macros are the platform's single-port fakeram cells, behind
wrappers.

============================  =================  =====  ==================
Use                           Macro              Count  Organisation
============================  =================  =====  ==================
Line input FIFO               fakeram7_128x64    2      128 x 128 bits
Setup store                   fakeram7_64x256    2      64 x 512 bits
Accepted-block list           fakeram7_256x32    1      256 x 32 bits
Bin queues                    fakeram_256x128    16     16 x 256 x 128 bits
============================  =================  =====  ==================

Setup writes the store on even cycles and the fine stage reads it on odd
cycles, counted by a phase flop that starts at 0 after reset. The macros'
Liberty is typical only, so timing applies a 10% derate to them. Their
clock-to-output is 218 ps, 240 ps derated.

Bin queues and the read port
----------------------------

Bins ``2k`` and ``2k + 1`` share the macro pair ``2k`` and ``2k + 1``. Each
bin keeps its even-numbered entries in the first macro of the pair and its
odd-numbered entries in the second, at address ``{bin[0], index[7:1]}``, so
each bin still holds 256 entries. A bin that is written every cycle
therefore alternates between the two macros, and a reader that follows it
alternates too.

A read request is accepted into the request register. It has two chances
at its macro, one and two cycles after acceptance. In each, a write to the
same macro wins, and so does an older read's second chance. If the read
gets its macro in either cycle and the bin holds an entry, it returns the
oldest entry and advances the bin's read pointer. Otherwise (the bin is
empty, or the macro was taken both times) it is answered with an all-zero
word whose valid bit is 0, and the bin is left as it was. Either way the
response reaches ``cov_valid`` four cycles after acceptance while
``cov_ready`` is high, and responses leave in request order. A read that
loses its first cycle to a write finds the writer on the other macro in its
second, so a reader polling the bin that is being written at full rate
gets every entry.

The 16-way select of read data lies inside the SRAM read cycle and is
registered; the output register next to the pins presents it. A response
buffer absorbs ``cov_ready`` low, and ``cov_req_ready`` falls whenever the
responses in flight could overflow it.

A full bin holds the bin write buffer, which stalls the fine stage. Reads
never stall the fine stage.

Idle
~~~~

``idle`` is high when the input FIFO, every pipeline stage, the block
list and every bin are empty and no response that carries an entry is
still inside the unit. A read request or a response that carries no entry
holds no work, so ``idle`` rises while the fragment stage goes on reading
empty bins. A response that carries an entry keeps ``idle`` low until it
is transferred, also while ``cov_ready`` holds it back. The window origin
may be changed only while ``idle`` is high, because bin entries carry no
window identity. The fragment stage must keep reading all sixteen bins
without waiting for ``idle``, because ``idle`` rises only once the bins are
read out. The ``idle`` pin follows the unit up to four ``reg_clk`` cycles
late, and ``STATUS[0]`` up to two ``clk`` cycles late.

Clocks and modes
----------------

===========  ==========  ===========  ===========  =========================
Clock        Source      ``func``     ``shift``    Use
===========  ==========  ===========  ===========  =========================
``clk``      port        943 ps       10 ns        All core logic and macros
``reg_clk``  port        5 ns         10 ns        Register side of the bridge
===========  ==========  ===========  ===========  =========================

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1
and both clocks run at 100 MHz from the tester. Full scan has 16 chains,
none mixing the two domains and none ending on a synchroniser's first
stage. The kit's scan flop has no asynchronous reset and only an inverted
output, so every flop uses a synchronous reset and the chains invert.

Each pipeline stage and each bin has a clock gate (``clock_gate``, the kit's
ICG with its test enable on ``scan_en``). A gate is forced open while its
domain is in reset, so gated state is cleared too.

Resets
------

Each domain has its own reset input, ``rst_n`` for the core and
``reg_rst_n`` for the register side. Both edges of a reset input are
synchronised into its domain by two flops (``reset_sync``). The
synchronised reset first clears the domain's handshake outputs at a clock
edge, and one cycle later resets the logic behind them. On release, the
logic leaves reset one cycle after the synchroniser, and the handshake
outputs may rise one cycle after that. The handshake outputs therefore
never change between clock edges, and no port accepts a transfer while the
logic behind it is in reset. In ``shift`` both domains are held out of
reset.

A core reset empties the input FIFO, the pipeline, the store ring, the
block list and every bin, and returns the core registers to their
defaults. Transfers that completed at the port in the two cycles before
the handshake outputs fell are discarded. The register side keeps running.

A register-side reset clears the bridge's register side, ``reg_ack``,
``irq`` and ``idle``, and leaves the core running.

The bridge crosses with a four-phase level handshake. Only the request and
acknowledge levels and their synchronisers are reset. The address, write
flag and write data held on the register side, and the read data held on
the core side, have no reset and change only when a new access starts. The
bridge's core side stays in reset for at least 24 ``clk`` cycles after the
core reset asserts. In that time the register side either acts on an
acknowledge that it has already sampled and withdraws its request, or it
has not seen the acknowledge and keeps the request up, which the core then
serves afresh after the reset. A read can therefore never return a mixture
of the value before the reset and the value after it.

Floorplan
---------

The die is a rectangle at 1.5:1 with the long side north. Utilization is
the standard-cell area (logic, buffers, clock tree and taps, without fill
and decap) divided by the core area left after the macros and their
halos. The targets are 48% on the base revision and 52% on the final one.
The outline is fixed at RTL freeze from the first routed base run and then
frozen for both revisions.

The RTL was first frozen at commit d6cac2d. In the frozen outline the
global route then missed setup by 117.9 ps at the fine stage's sample tests
(grt-channel), and every failing path began at a select: the one-hot select
of the 4x4 block in issue ahead of the sample add, and the row-pair select
ahead of the tests' offsets, each with 200 to 400 ps of buffered fan-out
before a carry that synthesis mapped as a ripple chain. The freeze was
lifted for one change to the fine stage. The block offset and the row
pair's pixel offsets are now registered a stage earlier, where the selects
are already known, and both adds form their carries from kept block
generate and propagate nets. Behaviour, latency and throughput are
unchanged, and the testbench passes every run. The RTL is frozen again at
commit 093fab2, which placed at -54.9 ps with ideal clocks against -142.7
ps (place-blockcarry), reached -21.4 ps after repair at global route
(grt-blockcarry) and met setup at every corner once routed (+0.8 ps at SS,
route-blockcarry). The read port's busy flag changed after that freeze, at
commit e2b808c, to the definition of `Idle`_. No transfer moves by a
cycle.

The first routed base run, route-base, was made in a trial core of 308.7 x
205.2 um, and from its area the outline was first set to a core of 299.754
x 199.260 um (738 rows). With the RTL of commit 093fab2 the routed base
revision (route-blockcarry) covered more than that estimate, and the
outline of both revisions follows from its figures:

=====================================  ======================
Figure                                 Value
=====================================  ======================
Standard cells and taps, base          15,071 um2
Macros and halos                       29,053 um2
Core                                   302.994 x 201.420 um
Core rows                              746
Die                                    304.722 x 203.148 um
Utilization, base (expected)           about 48%
Utilization, final (8% more logic)     about 52%
=====================================  ======================

In the 738-row core the base revision came to 49.3%, 1.3 points over its
target; 746 rows add 1,300 um2 of core and leave room for the hold and
clock cells added since. The measured figure of the base revision in this
outline is in the runs record (``runs/runs.rst``) and the README. The bin
array (165.8 x 169.2 um with the gap between its rows) fits with 32 um to
spare in height, and 137 um of width is left west of it for the logic. The
flow uses this outline (``CORE_HEIGHT`` 201.42) from commit d05929f on.

Local density is the standard-cell area in a 10 x 10 um window of the
core, on a grid from the core's corner, over the window's area outside
macros and their halos. Outside the bin array it must stay at or below
75% in every window. The bound comes from the floorplan's own figures and
from where a converging route puts its violations. West of the array
22,755 um2 are free of macros and carry 11,628 um2 of cells, 51% on
average (route-balance at global route), and the placer aims at 50% in its
bins. Repair, hold cells and the clock tree then add their area where the
timing needs it, so the 229 windows west of the array spread to a median
of 51%, 62% at the 95th percentile and 77% in the densest one. After the
router's second pass (route-balance, 3,596 violations left), windows from
30% to 65% held 7 to 12 violations each on average, those from 65% to 75%
held 3 to 4, and the one window above 75% held 24. The violations gather
in the strips above and below the bin array, where the read data leaves
the macros, not in dense logic. A window above 75% is the first place
where density itself shows in the route, so that is the bound. The 60%
first planned cannot hold beside 48% utilization, since the average west
of the array is already above 50%.

The trunk step on the global route (``flow/grt_trunk.tcl``) holds the
bound in the flow (``flow/density_spread.tcl``). It measures the windows
as the floorplan check does, and a window over 73% gives cells to the
nearest windows within two steps that stay at or under 70%: hold cells
first, then other logic, the cells nearest the window's edge first.
Registers, clock cells, taps and fixed cells stay, the moved cells are
legalised with every other cell locked, and the changed nets are routed
again incrementally. The 2 points under 75% are left for the cells that
the routed ECO adds. The final revision needs it: in line setup's six lead
stages, registers with no logic between them, the placer packs a window
to 72% and the scan inputs' hold cells and the leaf buffers then take it
to 83% (relayout-final, at (41, 161) um). In the final revision the
step moves 420 cells, and the signed-off database reads 73.8% at (31,
161) um (run relayout-spread).

A macro that stands on another keeps a gap of 1.152 um (24 placement steps,
over four rows) to it: the two rows of the bin array and the two halves of
the setup store. Where they abut, the pin at the foot of the upper macro
touches the routing obstruction of the lower one, and no route to it keeps
its spacing (route-base, 9 M4 spacing violations).

The 16 bin macros (84 um tall, 16.7 um wide, pins on one long face on M4)
stand upright in two rows of eight at the east end. In each row they form
four pairs, one macro in R0 and one in MY, whose pin faces look at each
other across a vertical channel 8 um wide. The channels hold each
pair's write register, pointer logic and first read select. At 6 um they
also drew the clock tree's buffers into a space the router could not
serve: the global route needed 27 rip-up passes there, and the gated
branches through the channels came out 250 to 300 ps later than the tree
builder counted (grt-frozen). At 8 um the global route meets hold after
repair (grt-channel). The fine stage
sits west of the array at mid-height, the walker and coarse stage west of
it, the block list between coarse and fine, setup and its store in the
south-west and the line FIFO in the north-west corner under the line input
pins. The bridge and the scan ports use the west edge.

Signals route on M2 to M7. The power grid uses M1 and M2 rails, M5 straps
that reach every macro's M4 supply stripes, and straps on M6 to M9. A via
stack from M5 straight to M8 left M6 and M7 pads 1.6 um tall, against the
deck's 640 nm width limit on M6 (route-channel). The
block's supply pins are its M9 straps.

Clock tree
----------

The ``clk`` tree starts at the west-edge pin and is built of BUFx12
buffers, with clock wires estimated on M5 during the tree stage. The per-stage and per-bin clock gates hang on their
own branches. The tree builder balances those branches on its own delay
model, and they came out up to 155 ps apart at SS (route-leaves, measured
with placement parasitics). Most of the scan hold cells came from that
spread, because a chain that crosses from an early branch to a late one
needs a delay cell on the scan input.

After the tree, ``flow/clock_balance.tcl`` measures each gate's registers
with the timer at SS and moves the gate toward the mean arrival of the
ungated registers, which cannot move as a group. A late gate takes its
clock through a new BUFx12 from a net further up its own path, placed
beside a load of that net so that the net's other branches keep their
timing. An early gate gets BUFx4 buffers in front of its clock pin, about
18 ps each. Three passes bring every gate's mean within 8 ps of the target
where its path allows it. No gate ever takes its clock from above another
gate. Each scan chain is ordered by clock gate first and placement second,
so that neighbours in a chain share a branch and most shift paths need no
delay cell.

Placement estimates draw each clock net straight, but the global router
takes many nets that cross the bin array round the ends of its macros on
M2 and M4, where the macros block the lower layers. On route-balance the
gate groups that the passes had brought within 503 to 594 ps came out of
routing 468 to 630 ps apart. Against the extracted arrivals, the groups'
offsets spread over 148 ps on placement estimates and over 54 ps on a
global route of the same tree. So a stage of its own after the tree stage
(``flow/clock_route_balance.tcl``) routes the block globally and runs the
three passes again on those parasitics, rerouting the nets that each pass
changes. The global route stage then routes and repairs afresh.

A fresh global route of that result still puts 126 of the 186 gates more
than 8 ps late, by up to 80 ps (route-clone), because the incremental
routes of the passes differ from a fresh route of the same netlist, and a
gate that takes its clock from further up gains a long new wire. Passes
that only delay the early branches, with a fresh route after each, were
tried and are not in the flow: they narrowed the bulk of the arrivals,
but a few gates in the bin array came out later once the other branches'
buffers changed the routes around the macros (tree-delay3 and
tree-delaystage in the runs table).

Before the tree, each clock gate whose registers lie on both sides of a
macro, or further apart than 100 um of half-perimeter, is copied
(``flow/clock_gate_clone.tcl``): its registers are split at every macro
between them and into groups of that size, and each group beyond the
first takes its own copy of the gate, with the same clock, enable and
test enable, at the group's centre. Every copy is the same enable on the
same clock, so each register keeps its function, and the sign-off
equivalence check proves the gates as enables. Each copy's branch then
stays in its region; on route-balance's placement the skew on a global
route fell from 256 to 125 ps (tree-clone).

No leaf net crosses a macro. A leaf whose buffer and registers lie on
opposite sides of a macro is split at the macro, each side with its own
copy of the leaf buffer fed from the same net, so that no path gains a
stage (``flow/clock_leaves.tcl``). A leaf that spans more than 60 um is
split into groups of 36 um at most. On route-balance a 40 um leaf across
a bin macro was routed round the macro's end, and its registers saw
189 ps of slew at TT.

The clock skew of ``clk`` at its flops (the spread of arrival times over
all flops) must stay within 60 ps at SS. ``make clock-skew`` reports
insertion delay and skew of both clocks at SS, TT and FF on the final
database and fails a larger skew at SS. ``reg_clk`` has its own tree of
about 130 ps.

The SRAMs are not sinks of the tree builder. Each one takes its clock
through a buffer beside its clock pin, from the net that feeds the clock
gate of the registers that drive its write data. The SRAM is then clocked
45 to 120 ps ahead of those registers, which meets the macro's 50 ps hold
time without delay cells and gives the read data the same time. For
example, bin macro 6 takes its clock ahead of the pair 3 clock gate.

The constraints are read again once the tree is built, so the port budgets
count from the mean arrival. Setup and hold are then repaired, hold at
the fast corner with delay cells allowed. The flow leaves the scan enable
free, so the shift paths from each flop to the next scan input are
repaired as well.

Hold is repaired with 14 ps of margin at FF: what routing takes away plus
the 5 ps that the routed hold step aims at. Routing took about 27 ps of
hold at FF on route-leaves (+20.0 ps at global route, -7.1 ps extracted),
and 8.6 ps on route-balance, with the gated branches balanced (+7.5 ps at
global route, -1.1 ps extracted). The routed hold step can only slow cells
in place, which recovered 6.5 ps on route-blockcarry and 6.1 ps on
route-balance. The routed hold step aims at +5 ps at FF rather than zero,
because flat timing at the chip level has read hold inside a block 4 to
6 ps worse than the block alone.

Slew and capacitance are repaired before routing with margins of 25% and
20% below the library limits (320 ps at every corner), because routing
pushed 80 data pins of route-leaves past 320 ps at SS. The routed ECO then
moves the driver of any net still over 300 ps to SLVT, which keeps its
footprint and its wires.

The routed ECO (``flow/eco.tcl``, ``flow/eco_hold.tcl``,
``flow/eco_route.tcl``) runs in three steps on the extracted routed
database. First the cells of each failing setup path move to SLVT, outside
hold paths with under 20 ps of slack. Where a path still fails because its
capture register is clocked earlier than its launch register, the clock
buffers that lie on the capture branch only, not on the launch branch,
move to a slower Vt one at a time, nearest the register first, and a move
is kept only if the setup shortfall against +2 ps falls and no hold miss
is added at FF. On route-clone this took the last four endpoints from
-9.5 ps to +2.6 ps with five BUFx12 buffers moved from LVT to RVT: the
failing paths in ``u_fine.g_edge[1]`` were launched at 482 ps and
captured at 383 ps, two branches of one unit 100 ps apart. In the base
revision (``ECO_LAUNCH=1``) a path that still fails then has the clock
buffers of its launch branch only moved to a faster Vt on the same terms.
Second, the cells of hold paths under +5 ps at FF move to a slower Vt. In
the base revision a hold miss that no data cell can close then takes a
faster Vt on a buffer of its capture branch or a slower one on its launch
branch, a move kept only if the hold shortfall under +5 ps falls and the
setup shortfall under +2 ps does not grow. Bank 14's macro clock is the
latest branch of the base revision's tree (run relayout-idle), so its
read data missed setup at the output register and its address pins
missed hold. Neither step changes a footprint or a wire. In the final revision (``ECO_ROUTE=1``)
a third step follows with new cells (``flow/eco_route.tcl``): a delay
cell ahead of a hold endpoint still under +5 ps at FF where setup keeps
30 ps, repeaters (BUFx6f, one for each 100 um) on a net more than 100 um
long that still fails setup or is over 300 ps, a stronger driver for
another net still over 300 ps, a register moved off the tree's upper
nets, and a leaf buffer whose registers are over the clock slew limit
moved to their centre. A stronger driver does not mend a long wire's own
delay, and an SRAM's output cannot be resized: at relayout-idle, read
data from bank 8 ran about 250 um unbuffered to the read port and missed
setup by 79.0 ps at SS after the Vt steps. The changed nets get a new global
route, every signal and clock wire is then dropped and the whole block is
routed again from its guides in a session of its own
(``flow/eco_reroute.tcl``), and the first two steps run again on the new
wiring's extraction. Last, buffers above port registers of ``clk`` whose
late arrival at SS lies more than 35 ps from the port registers' mean take
a faster Vt, one at a time, each kept only while setup and hold keep +1 ps
at both corners (``flow/eco_port_clock.tcl``): at relayout-final the
whole-block route had left output registers of ``cov_data`` 55.6 ps from
the mean at SS, against 47.15 ps. In both revisions the ECO stage ends
with the clock spread step (``flow/eco_clock_spread.tcl``): buffers above
the registers of ``clk`` within 5 ps of the latest arrival at SS take a
faster Vt, and buffers above those within 5 ps of the earliest a slower
one, one change a round, the change that narrows the spread most first.
A change is kept only while setup and hold keep +1 ps at both corners (or
their figure before the step, where that is lower) and the port registers
stay within 35 ps of their mean (or their figure before the step, where
that is higher); the step stops at the 60 ps of the clock tree's bound or
when no change narrows the spread. In run relayout-spread it took the
final revision's spread from 107.5 to 72.0 ps with 18 buffers, with hold
at FF from +4.9 to +5.5 ps, and the base revision's from 156.6 to 90.7
ps with 21 buffers, with setup at SS from +3.3 to +1.0 ps. It tries 40
buffers a round, those above the most registers at either end first, so
an end of a few registers under buffers of their own can go untried: in
the base revision four registers hold the late end under a buffer whose
faster Vt keeps both guards (runs record, relayout-spread). An incremental detailed route was tried first: on
the base revision its router reworked the whole block in every pass, 49
minutes at eight threads for the first, and left 1,235 violations
(eco-route), and on the final revision it stopped with DRT-1231 on a pin
5 um or more from any edit in each of four runs (route-final2). The
route from the guides took 66 minutes at twelve threads and ended with
no violation (eco-final). The base revision's chain leaves the third
step out.

The tree builder can hang a register on a net of the tree's upper levels,
among its buffers and far from their driver (route-clone:
``u_bins.u_read_port.cov_data[121]``, 70 um from its BUFx12, 106 ps of
clock slew at TT). On the global route stage's database such a register
gets a BUFx12 leaf of its own beside it, fed from the same net, so that
it sits one stage below that net like the registers of its other leaves
(the trunk stage, ``flow/grt_trunk.tcl``). Every other cell stays locked
while the new buffer is legalised, and only the changed nets are routed
again. Added in the tree stage instead, the one buffer changed every
balance pass after it and the tree came out wider (grt-trunkleaf); added
at the end of the balance stage, it changed the global route stage's
fresh route of the whole block, and setup at global route after repair
read -31.1 ps against -3.5 ps without it (route-trunk).

Timing budgets
--------------

The setup budget of a core path is 943 - 28 = 915 ps at the SS corner with
5% on-chip variation. The bin read path spends 240 ps in the macro, leaving
about 650 ps for the select and the wire to the capture register. The line
input has 943 - 380 - 28 = 535 ps from the pin to its first flop, the read
request 943 - 420 - 28 = 495 ps, and a read output 943 - 470 - 28 = 445 ps
from the clock to the pin. Port budgets count from the mean clock arrival,
so the port flops sit next to their pins and their clock arrives within
5% of the period of the mean. The register port has 5 - 2.25 - 0.028 =
2.72 ns on each side.

Final revision
--------------

The final revision adds rectangular lines. Bit 126 of the line record
(``rect``) selects the mode for each line, and setup takes it with the line
as it takes the sample count, so lines of both kinds can be in flight
together. A line with the bit clear gets exactly the base revision's edges
and coverage. The change is a patch in ``eco/`` that make applies to a copy
of the RTL, the model and the testbench under ``build/final``. The final
revision is built from synthesis onwards in the same outline, with the
same pins.

Rectangular lines
~~~~~~~~~~~~~~~~~

A rectangular line covers the rectangle whose long sides run parallel to
the segment at half the width on each side, and whose short sides pass
through the endpoints, at right angles to the segment. Setup forms the
half-width offset ``(ox, oy)``, the vector of length ``w/2`` at right angles
to the segment, rounded to 1/256 pixel as described below. The long sides
pass through ``(X0 - ox, Y0 - oy)`` and ``(X0 + ox, Y0 + oy)``. With the
segment terms of `Setup`_ and ``T = dx*oy - dy*ox``, the edges are:

========  ===========  ==========  ====================================
Edge      A            B           C
========  ===========  ==========  ====================================
E1        ``-2*dy``    ``2*dx``    ``2*(dy*X0 - dx*Y0) + 2*T``
E2        ``2*dy``     ``-2*dx``   ``-2*(dy*X0 - dx*Y0) + 2*T``
E3        ``dx``       ``dy``      ``-(dx*X0 + dy*Y0)``
E4        ``-dx``      ``-dy``     ``dx*X1 + dy*Y1``
========  ===========  ==========  ====================================

``ox`` has the sign of ``-dy`` and ``oy`` that of ``dx``, so
``T = |dx|*|oy| + |dy|*|ox|`` is never negative. The long sides are
therefore E1 and E2 of the base revision with ``2*T`` in place of
``w*m``. The end edges take the same reduced constant and tie rule as the
others: E3 is assigned to the quad when ``dx > 0``, or ``dx = 0`` and
``dy > 0``, and E4 when ``dx < 0``, or ``dx = 0`` and ``dy < 0``. Their
``A`` and ``B`` fit in 25 bits and their ``C`` in 52 bits, so the
saturation of ``C'`` to 38 bits holds for them as it does for the long
sides.

For example, the line from (10.5, 20.5) to (30.5, 20.5) of width 2 covers
the pixel centres with x from 10.5 to 30.5 and y from 19.5 to 21.5. Its
offset is (0, 256), both end edges pass through pixel centres, and the
tie rule keeps the centres on the left and top edges and drops those on
the right and bottom ones. A base-revision line with the same record
covers the same pixels here, because an axis-aligned line widened along
its minor axis is already a rectangle.

The walker, the coarse stage and the fine stage take all four edges in
general form, with 26-bit ``A`` and ``B``, in both revisions, so the end
edges need no change there. Only setup changes. The setup store record
keeps its 377 bits (four edges, sample count, tag and empty flag) and
still fits the 512-bit slot, because the mode bit is not needed after
setup.

Offsets
~~~~~~~

The offsets are ``w/2 * (-dy, dx) / |d|`` with ``|d|`` the segment's
length. Setup forms ``1/|d|`` from ``S = dx^2 + dy^2`` with a table seed
and one Newton step. All of it is integer arithmetic, which the reference
model defines and the RTL matches bit for bit:

================  ==============================================================
Step              Value
================  ==============================================================
Length            ``S = dx^2 + dy^2``, below 2^49. ``q = floor(p/2)`` for the
                  top set bit ``p`` of ``S``, and ``N = S * 4^(24 - q)``, which
                  lies in [2^48, 2^50). ``m = N/2^48`` lies in [1, 4), and
                  ``1/|d| = 2^-q / sqrt(m)``
Seed              ``Y0 = round(2^13 / (sqrt(i/64) + sqrt((i + 1)/64)))`` for
                  ``i = floor(N/2^42)``, 64 to 255. The table has 192 entries
                  of 12 bits, in units of 2^-12, and holds ``Y0^2`` beside each
Newton step       ``M = floor(N/2^24)``, ``e = floor((2^48 - M*Y0^2) / 2^24)``
                  (20 bits signed) and ``Y1 = floor(Y0 * (2^25 + e) / 2^17)``,
                  which is ``y1 = y0*(1 + e/2)`` in units of 2^-20
Scale             ``k = floor(w * Y1 / 2^17)``, 19 bits
Offsets           ``|oy| = floor((a * k + 2^21) / 2^22)`` with
                  ``a = floor(|dx| * 2^(24 - q) / 2^6)``, the top 19 bits of
                  ``|dx|`` normalised, and ``|ox|`` likewise from ``|dy|``, each
                  at most 2^15
================  ==============================================================

Each seed is 2^12 over the mean of ``sqrt(m)`` at the ends of its interval,
so its relative error is the same at both ends, within 2^-8. One Newton
step squares that error. With the integer truncations of ``M`` and ``Y1``,
``y1`` lies within 2.4*10^-5 below and 3*10^-8 above ``1/sqrt(m)`` (400,000
values of ``N`` over [2^48, 2^50) and both ends of every seed interval). At
the widest line (``w/2`` near 128 pixels) that is 0.79/256 pixel below and
0.001/256 pixel above. The truncations to 19 bits of ``k`` and of the
normalised component take less than 0.25/256 pixel, and the rounding to
nearest adds 0.5/256 pixel, so each offset is within 1.54/256 pixel of its
exact value. Over 200,000
random segments and widths the offsets were within 1.10/256 pixel, and the
distance of the long sides from the segment within 1.07/256 pixel of
``w/2``.

The tile, block and sample tests stay conservative with that error. The
rounded offsets define the rectangle, and setup forms its edges from them
as exact integers. The tests then evaluate those edges and nothing else,
and the reject-corner test of `Conservative tests`_ holds for any ``A`` and
``B``. The error of the reciprocal square root therefore moves the long
sides by about 1/256 pixel at most, but no test disagrees with the sample
tests of the same edges. The case generator checks each shaped line of
the ``rect_lines`` run (all but its stall and random sections) against a
test of all 256 4x4 blocks of the window with no block rejected.

Special cases
~~~~~~~~~~~~~

A rectangular line of zero length (``dx = dy = 0``) covers nothing, at
every width, as in the base revision. Setup marks its record empty.

When both offsets round to zero (width 0 or 1/256 pixel, or a width below
about 1/256 pixel in each component), ``T`` is 0 and E2 is exactly
``-E1``. A sample passes both only where ``E1 = 0``, and the tie rule
assigns that edge to just one of E1 and E2, so the line covers nothing.
When only one offset rounds to zero, as for a line within a few hundredths
of a degree of an axis, the long sides still run parallel to the segment,
at the distance that the other offset gives.

Setup pipeline
~~~~~~~~~~~~~~

The offsets take six lead stages of two cycles between the holding
register and stage 1 (``line_offsets``), and the base revision's four
stages follow. Every line takes this path, so a line spends about 22
cycles in setup, and setup still takes one line every two cycles. As in
the base revision's multipliers, Booth digits come from registers, and
every product has one cycle for its partial products and one for its
carry chain, so no cycle holds more than one multiplier's partial
products or one carry chain of 50 bits. The seed table also holds the
square of each seed (24 bits), which saves a multiplier and a stage.
Three multipliers serve a different line in each cycle of a pair:
``dx^2`` and ``M * Y0^2``, ``dy^2`` and the Newton step, and the two
offsets. Lead 3 waits one cycle so that ``M * Y0^2`` falls in the cycle
that ``dx^2`` leaves free.

=========  ==========================================  ==========================================
Stage      First cycle                                 Second cycle
=========  ==========================================  ==========================================
Holding                                                ``|dx|``, ``|dy|`` and their digits
Lead 1     ``dx^2`` and ``dy^2``, partial products     ``S``, carry chain
Lead 2     Normalisation of ``S`` to ``N`` and ``q``   Seed table, digits of ``Y0`` and ``Y0^2``
Lead 3                                                 ``M * Y0^2``, partial products
Lead 4     ``e``, carry chain                          Newton step, partial products
Lead 5     ``Y1``, carry chain, and digits of ``w``    ``w * Y1``, partial products
Lead 6     ``k``, carry chain                          ``|dx|`` term of ``oy``, partial products
Stage 1    ``|oy|`` rounded, ``|dy|`` term             ``|ox|`` rounded
Stage 2    Multiply-accumulate products                Multiply-accumulate products
Stage 3    Sums of the products                        Edge constants
Stage 4    Record, with the mode bit picking edges     Record handed on
=========  ==========================================  ==========================================

The multiply-accumulate unit for ``dx*X0 + dy*Y0`` shares the cross
product's Booth digits. The width term's unit forms ``w*m - 1`` as one
product of the whole 16-bit width for a base-revision line, and
``2*T - 1`` as two products for a rectangular line, so the two kinds share
it. ``S`` travels with the line to stage 4, where E4's constant is formed
as ``dx*X0 + dy*Y0 + S``.

Timing of the general end edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With general end edges the walker, coarse and fine tests no longer fold
to constants, and the placed final revision missed setup by up to 205 ps
(place-final), on adds that synthesis maps as ripple chains. The patch
therefore changes more of the copy than setup:

* The adds on the failing paths of the fine, coarse, walker and setup
  stages use 8-bit carry-select blocks (``carry_select_adder``), and a
  test that needs only a sign uses the block carries alone
  (``sum_sign``). Their block sums and carries are kept as nets, so that
  synthesis cannot merge them back into one chain.
* The fine stage keeps the oldest of its two held records in a front
  register, so that the line registers load it without a 377-bit select,
  and folds the four edges' block tests into two local flags before its
  base register.
* Setup copies its pair phase for each digit and operand select, and
  picks the seed table's index straight from the squared length.
* Each bin macro pair has its own retry flag and its own copy of the
  bin's low bit, and the read pointers step through AND-OR selects.

None of these changes alters a cycle or a result, and the base cases
still pass on the patched copy. Placed on ideal clocks the worst unit is
the bin queues at -42.8 ps (place-final-adders).

Verification
~~~~~~~~~~~~

The final revision's testbench runs are the base revision's cases, except
its workload, and two of its own in ``tests/cases/final``. Its workload
begins with the base workload's program and adds a setup-bound phase of
both kinds of line taken in turn, and fine-bound phases of rectangular
lines at 1x, 2x and 4x. ``rect_lines`` covers every octant, 0, 45 and 90
degrees and their mirrors, lengths from 0.4 pixel to the whole 16.8
range, the window's edges and corners, zero length, widths whose offsets
round to zero, short lines at tile and block corners, a full bin that
holds setup with rectangular lines in every stage, lines of both kinds at
every scale of length and width with the window at both ends of its
range, and random lines of both kinds at every sample count under a
stalling reader.
