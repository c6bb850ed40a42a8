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
     - Hold cells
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
     - \-
     - 11,240
   * - place-fw16
     - 50c84cd
     - global placement
     - 89,222
     - -106
     - -16.5
     - -11
     - \-
     - \-
     - \-
     - 11,751
   * - place-area
     - 278acd3
     - global placement
     - 103,696
     - -489
     - -51.1
     - -10
     - \-
     - \-
     - \-
     - 12,374
   * - place-fw8
     - 278acd3
     - global placement
     - 84,505
     - -293
     - -48.4
     - -11
     - \-
     - \-
     - \-
     - 11,240
   * - place-prefetch
     - 804fb6a
     - global placement
     - 92,229
     - -107
     - -2.45
     - -6
     - \-
     - \-
     - \-
     - 11,582
   * - place-timing
     - cb6763f
     - global placement
     - 88,952
     - -103
     - -4.23
     - -4
     - \-
     - \-
     - \-
     - 11,834
   * - place-timing-2
     - c2c5791
     - global placement
     - 86,456
     - -118
     - -36.7
     - -7
     - \-
     - \-
     - \-
     - 11,593
   * - cts-base
     - d34519a
     - clock tree
     - 100,979
     - -58
     - -0.75
     - 10
     - 4,814
     - \-
     - \-
     - \-
   * - grt-base
     - 6cbaf4e
     - global route
     - 103,056
     - -75.8
     - -1.62
     - 10
     - 5,797
     - 0
     - \-
     - \-
   * - place-frozen
     - a0dbc81
     - detailed placement
     - 93,181
     - -142.7
     - -4.82
     - -10
     - \-
     - \-
     - \-
     - 13,524
   * - cts-frozen
     - a0dbc81
     - clock tree
     - \-
     - -121.7
     - -7.37
     - -3
     - 246
     - \-
     - \-
     - \-
   * - grt-frozen
     - a0dbc81
     - global route (stopped in hold repair)
     - \-
     - -176.7
     - -6.84
     - -237
     - \-
     - 0
     - \-
     - \-
   * - grt-channel
     - a0dbc81
     - global route
     - 102,328
     - -117.9
     - -4.12
     - 10
     - 781
     - 0
     - \-
     - 14,679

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

Placement runs: place-fw16, place-fw8 and place-area
----------------------------------------------------

All three are placed at a core height of 205 um (about 308 x 205 um), with
scan flops, clock gates, 5% OCV and 28 ps of uncertainty, timed on ideal
clocks with placement parasitics (``flow/report_timing.tcl``). Worst setup
slack by unit, in ps, with the number of failing endpoints:

============  ==============  ==============  ==============
Unit          place-fw16      place-fw8       place-area
============  ==============  ==============  ==============
fine stage    -106 (263)      -293 (458)      -10 (3)
bin queues    -75 (134)       -52 (53)        -489 (507)
coarse stage  -67 (117)       -102 (156)      met
setup         -19 (21)        -56 (39)        met
walker        -16 (8)         -52 (29)        met
============  ==============  ==============  ==============

The worst path of place-fw8 starts at the fine stage's row-pair select,
which reaches 128 sample-term selects through six buffers (470 ps), and then
runs a 20-cell chain of majority gates, the carry of one sample test mapped
as a ripple::

    u_fine.sample_half/QN           61.6
    place21211/Y (BUFx10, fanout 65) 352.9
    place21210/Y (BUFx3, fanout 42)  469.9
    _110865_/Y (MAJx2) ... _110889_/Y (AO221x1)   1117.0
    u_fine.mask_covered[23]/D       1171.7    slack -292.8

The synthesis script's ABC pass maps without a delay target, so adders
that the RTL leaves to synthesis become ripple chains. place-area reran
synthesis with ABC's area script, which maps for depth first: the fine,
coarse, setup and walker paths then close or nearly close, for 23% more
cells, but the read port's 16-way select is mapped as AND5 and AO22 chains
with 280 ps slews and the bin queues miss by 489 ps. The next runs take the
depth-first mapping together with a copied select register per macro pair
in the read port and per row pair in the fine stage, so that no select
drives more than one region of the die. Neither fix has been run yet, so
placed timing stays open in ``signoff/pending``.

Bench runs: the workload's cycles per line
------------------------------------------

The first bench run on the whole RTL (commit 5cfdb62, ``FINE_WIDTH`` 16)
passed ten of eleven runs. The workload run stopped with::

    ERROR at 901.309 ns, workload: cycles_per_line 2.1757 above 2.0

``FINE_PIXELS`` matched the model exactly, so the fine stage evaluated the
right blocks but lost cycles. Two kinds of line cost extra: one whose last
tile keeps no 8x8 block, which ends with an empty last-of-line list entry,
and one with an 8x8 block whose four 4x4 blocks are all rejected. Sixty
copies of the first kind ran at 3.49 cycles per line. The fine stage now
folds an empty last-of-line entry into the entry before it, prefetches the
next line's record on every odd cycle into a two-record buffer, and drops a
fully rejected 8x8 block at its base stage (commit 804fb6a).

Setting ``FINE_WIDTH`` to 8 made three runs fail on premises of width 16:
the workload's short lines evaluated up to two 4x4 blocks, which takes four
cycles at width 8, the DR-3 run's tile-crossing lines likewise, and the
full-bins run waited a fixed 900 cycles for a bin to fill. The generator now
picks one-block lines for the setup-bound phase, the DR-3 run bounds its
short lines by the fine stage's own need (an alternating list port still
fails it at 4.38 against 2.25), and fixed waits became register polls
(commit 6727a46).

=====================  ==================  =================
Figure                 commit 5cfdb62      commit 804fb6a
=====================  ==================  =================
``pixels_per_cycle``   16.000 (width 16)   8.000 (width 8)
``cycles_per_line``    2.176               2.000
``read_latency``       4                   4
Runs passing           10 of 11            11 of 11
=====================  ==================  =================

Mutants (``signoff --only mutants``, 50 drawn) pass the bars with three
survivors, listed in ``signoff/pending``.

Placement run: place-prefetch
-----------------------------

The fine stage with its record prefetch (commit 804fb6a) adds 7,700 cells
(92,229 in all) but places far better: at a placement density of 0.50 the
worst slack is -107 ps and the total -2.45 ns, with 38 failing endpoints in
the fine stage and 2 in the bin queues (-31 ps). Utilization by the
specification's definition is 39.3% (13,526 um2 of cells and taps over
34,405 um2), the peak local density outside the bin array 54.6%, and SLVT
13.2% of the cells. The die is 310.4 x 206.9 um.

The worst path is the same kind as in place-fw8, shorter: the row-pair
select ``u_fine.sample_half`` reaches its loads through four buffers
(299 ps), and a sample test's carry runs through nine majority gates. The
fix for the next run is in the RTL: select the row pair's terms one stage
earlier, so the sample stage has no select, and leave the sample tests'
sums to a prefix structure.

Testbench strength: mutants and coverage
----------------------------------------

Both checks run on the RTL with ``signoff run --only mutants -j 6`` and
``--only coverage``. On commit 58c4a59 the mutants check passed its bars
but six of the 50 drawn mutants survived, three more than
``signoff/pending`` listed::

    survivor 5 (all): rtl/bin_queues.sv:168: 'req_bin[0] == retry_bin_low' stuck at 0, ... gen_pair_read[7].same_bin
    survivor 6 (all): rtl/tile_walker.sv:180: u_walker.g_test[0].g_row[1].row_value[2] stuck at 0 ...
    survivor 18 (all): rtl/reset_sync.sv:26: '~test_mode' stuck at 0, in the logic of u_bins.u_read_port.rst_hs
    survivor 27 (all): rtl/bin_pointers.sv:49: u_bins.gen_bin[9].u_pointers.count_down_two[7] stuck at 1
    survivor 97 (control): rtl/fine_stage.sv:767: u_fine.corner_valid stuck at 0 in ... u_fine.busy
    survivor 107 (control): rtl/line_ingress.sv:34: ... rst inverted in 'line_ready | rst', ... u_ingress.u_gate_pin.enable

Each was worked out from the interface specification to what it changes at
the ports, and the bench gained a check or the cases gained stimulus.

* 18 keeps the core's handshake outputs up until the core itself enters
  reset, one edge later than the synchroniser should clear them. The bench
  allowed the fourth edge for every reset. It now allows it only when
  ``rst_n`` or ``reg_rst_n`` falls less than 100 ps before an edge, and
  otherwise requires the outputs low from the third (commit 729e1ab).
* 27 adds 128 to bin 9's count when two reads take entries in one cycle
  with no write. No run did that at a count below 130, and no run compared
  ``BIN_COUNT`` with the bench's own count after reading. Every drain now
  compares all sixteen counts with the unread entries (commit 3dcf51a), and
  ``poll_bin`` polls bins 9 and 15 with a backlog of 128 while they are
  written again, which takes entries two at a time (commit 48384f7).
* 5 makes a read of bins 14 or 15 that follows a retry of the same bin lose
  its first cycle, so it is answered with no entry when a write takes its
  second. The bench accepted any response without an entry. With a backlog
  known from ``BIN_COUNT`` and no bin full, a write comes at most every
  second cycle at ``FINE_WIDTH`` 8 and cannot take both cycles of a read, so
  such a response is now an error (commit 48384f7).
* 97 drops the corner stage from the idle term, so ``idle`` rises for one
  cycle while a lone 8x8 block sits there. ``outside_window`` now sends
  single lines from idle with the reader stopped and requires
  ``IRQ_STATUS`` bit 0 and ``irq`` to stay 0 until the entries are read
  (commit e91f453).
* 6 lowers the value that the walker tests for edge 1 in tiles 6 and 14
  by 1024 when bit 2 of its row sum is set, which wrongly rejects a tile
  that the edge passes by less than that. No line came that close.
  ``extreme_lines`` now has 128 short lines that enter a tile only at a
  side edge's reject corner, passing the tile test by 0 to 1023, for every
  tile, side edge and quarter of that margin (commit dd3da6b).

107 is equivalent at the ports. ``pin_data`` in ``line_ingress`` is clocked
through a gate enabled by ``line_ready | rst``, and the mutant enables it
with ``line_ready | ~rst``, so outside reset it loads at every edge and in
reset only while ``line_ready`` is high, which it never is then.
``pin_data`` is read only through ``next_data``, and that is used only in
the cycle after a line was taken at the pins (``take``, into the holding
buffer, the FIFO or the bypass) or in an output-buffer load whose valid bit
stays 0, which setup never accepts. ``take`` needs ``ready_last``, the
``line_ready`` of the edge that loaded ``pin_data``, and both designs load
the same line at that edge. The two designs therefore differ only in cycles
in which nothing reads ``pin_data``. The check's proof does not finish
within its time, so the mutant stays a survivor and its row stays in
``signoff/pending``.

Coverage on commit 58c4a59 missed two lines and seven branch arms: the
read of ``PERF_CYCLES``, a ``PERF_CLEAR`` in the cycle of an accepted line,
and the fine stage's forced-sign paths for an edge value beyond 2^32. All
are reachable. ``register_change`` now compares two reads of
``PERF_CYCLES`` with the bench's cycle count and clears the counters during
a stream of setup-bound lines, and ``extreme_lines`` has two lines of width
255.99 from end to end of 16.8 (commits dd3da6b and 97acc5d). The
configuration needs no coverage settings and no exclusion.

================================  ======================  ======================
Figure                            commit 58c4a59          commit 97acc5d
================================  ======================  ======================
Mutants caught, all               26 of 30 (86.7%)        30 of 30 (100%)
Mutants caught, control           18 of 20 (90%)          19 of 20 (95%)
Proved equivalent                 3                       3
Survivors                         6                       1 (107, equivalent)
Lines covered                     965 of 967 (99.79%)     967 of 967 (100%)
Branches covered                  392 of 399 (98.25%)     399 of 399 (100%)
Mutants check time                271 s                   262 s
Coverage check time               32 s                    30 s
Eleven bench runs, wall time      1.4 s                   1.5 s
================================  ======================  ======================

In the landing checks, coverage runs in the same ``signoff`` call as the
bench and the mutants. That call took 4 min 26 s with ``-j 6``, against
4 min 24 s for the mutants alone, because coverage (36 s) runs beside them.

Each new check was seen to fail: the reset-edge check on mutant 18, the
backlog check on mutant 5, the idle-rose read on mutant 97, the tile-margin
lines on mutant 6, the count check on an RTL copy whose ``BIN_COUNT`` 3
reads one high, and the ``PERF_CYCLES`` check on a copy whose counter
advances by 2. The backlog check rests on the fine stage's rate and is
switched off at ``FINE_WIDTH`` 16, where writes may come every cycle. The
third-edge rule assumes that a reset falling 100 ps before an edge meets
the synchroniser's setup time.

Placement runs: place-timing and place-timing-2
-----------------------------------------------

Both runs use the flow and synthesis settings of place-prefetch and change
only the RTL. Area in the table is the synthesised chip area less the
26,087 um2 of macros, which gives 12,148 um2 for place-prefetch.

In place-prefetch the row-pair select ``u_fine.sample_half`` took 299 ps
through four buffers to reach about 1,000 offset selects, and the read
port's ``second_select`` took 362 ps through four buffers to the 128 AND
gates of its bank before the data ran to the output register::

    u_fine.sample_half/QN      79.3
    place12822/Y (BUFx6f)     299.2
    _123634_/Y (MAJx2)        481.5   first of seven MAJx2 in a row
    u_fine.mask_covered[16]/D 993.9   slack -107.3

    u_bins.u_read_port.second_select[13]/QN   69.8
    place14015/Y (BUFx2, fanout 19)          362.4
    _114557_/Y (AO221x1)                     556.6
    u_bins.u_read_port.cov_data[34]/D        916.5   slack -30.6

place-timing (commit cb6763f) picks the pixel offsets of the rows in issue
at the sub stage and registers them, so each sample test starts from a
flop with four loads and no select. The test arithmetic is unchanged. A
bounded check of the old and new ``fine_edge`` (yosys ``sat``, all stage
clocks tied, from any state) found the ``pass`` and ``accept`` outputs
equal from the sixth cycle on, and failed as it should on a copy with one
offset swapped. The edges take their block select from ``sub_current``
(edges 0 and 1) and an inverted copy ``sub_skip`` (edges 2 and 3), and
the row select from its own inverted copy ``sub_lower``. The read port
holds each bank's second select twice, one copy per half word. The
copies are inverted because yosys merges identical flops even when they
carry a keep attribute. The testbench passes with 8.000 pixels per cycle,
2.000 cycles per line and a read latency of 4.

Both targeted paths went. The read select passes at +1.2 ps, and nothing
starts at ``sample_half`` or ``sub_lower`` any more. The sample test's
carry, however, is now mapped as a ripple of 20 MAJx2 cells, where it had
seven to thirteen behind the select, and the worst slack barely moved::

    u_fine.g_edge[0].u_edge.g_test_row[0].g_test_column[2].sample_term[1]/QN   76.5
    _112657_/Y (MAJx2) ... _112673_/Y (MAJx2)                                  725.9
    u_fine.mask_covered[25]/D                                                  989.1   slack -102.6

The block select split shortened its buffer tree from 314 ps to 206 ps,
and the adder behind it grew by about 160 ps. The synthesis script's ABC
pass (``abc_speed.script``) maps and sizes against the worst path it finds
itself, not against the clock. The flow's synthesis steps, repeated by
hand with ``stime -p`` added to the ABC script, report ``Delay = 1314.18
ps`` for the RTL of cb6763f, with the worst path ending at
``u_fine.g_edge[0].u_edge.centre_full[36]``. Every other path may grow
towards that depth while area is recovered, so a path that the RTL
shortens is mapped deeper to match. OpenSTA on the synthesised netlist
shows the effect: 34 groups of paths in five units lie between 90 and
130 ps of slack, about 780 ps deep before any wire.

place-timing-2 (commit c2c5791) registered each edge's pass bits in the
mask stage, ANDing them behind the register, and selected the head record
for edges 2 and 3 through an inverted copy of ``record_head``. ABC's worst
path moved to a 25-cell path ending at a 128-bit multiplexer, at 1406.24
ps, and the design was mapped deeper with it. Every unit's worst slack
fell by 15 to 76 ps and the total went from -4.2 to -36.7 ns. The read
select alone improved, to +37.5 ps. The change was taken back (commit
48171e0), so the branch holds the RTL of place-timing.

Worst setup slack by unit in ps, with the number of failing endpoints:

============  ==============  ==============  ==============
Unit          place-prefetch  place-timing    place-timing-2
============  ==============  ==============  ==============
fine stage    -107 (38)       -103 (97)       -118 (469)
bin queues    -31 (2)         -70 (46)        -103 (258)
coarse stage  met             -30 (9)         -106 (165)
walker        met             met             -59 (52)
setup         met             met             -36 (52)
ingress       met             met             -2 (5)
============  ==============  ==============  ==============

The failing paths of place-timing are the sample tests' carries (-103),
the read port's ``retry_bin_low`` and ``req_bin`` to the bin pointers
(-70), the line constants ``line_c`` to ``corner_centre`` (-69),
``sub_current`` to the sub stage's slot sums (-62) and ``record_head`` to
``line_sum`` (-48). Each is 700 to 800 ps of mapped logic with 150 to
250 ps of wire and buffers on top. With the mapping as it is, the RTL can
trade one of these against another but cannot bring them all under the
clock. Placed timing stays open in ``signoff/pending``.

Not measured: utilization and SLVT share of place-timing, whose database
was overwritten by place-timing-2 (place-timing-2 gives 38.5% and 9.6%
SLVT of 100,198 cells). No clock tree, routing or mutant run was made on
the new RTL.


Clock tree runs: where the SRAMs are clocked
--------------------------------------------

All runs start from the place-prefetch database. The tree builder takes
the SRAM clock pins into a macro tree of their own, so they leave the clock
net before the tree is built and join the register tree afterwards
(``flow/cts_prepare.tcl``, ``flow/sram_clock.tcl``). The question was where.
Arrivals are at SS with placement parasitics, in ps.

================================  =========  ==========  =============================
SRAM clock taken from             SRAMs      Registers   Result before repair
================================  =========  ==========  =============================
nearest ungated register leaf     510-735    mean 531    setup -142, 370 skew, 383 slew
a buffer on the leaf's parent     485-673    mean 531    hold -113 at 6,571 endpoints
the data registers' gate input    382-490    mean 478    SRAMs 45-120 ahead of data
================================  =========  ==========  =============================

On the nearest leaf the upper bins hung 80 to 100 um from their buffer, and
the read data arrived 370 ps late. With a buffer of its own beside each pin
the slew was cured, but the bins' write data comes from the pair registers,
which sit behind the pair clock gates and are clocked about 80 ps ahead of
the mean. The fakeram's 50 ps hold time then failed at every data pin::

    u_bins.gen_pair[3].entry[73]/CLK       448.9
    u_bins.gen_bank[6].u_bank.u_macro/clk  677.3   library hold time 50.0
    slack -159.4 (before repair, SS)

Each SRAM now takes its clock beside the clock gate of the registers that
drive its write data, through one buffer. It is clocked by the gate and the
subtree ahead of those registers, so its inputs hold without delay cells and
its read data gains the same time. The clk tree is 68 leaf buffers deep in
BUFx12 on M5 wires. The tree builder balances the ungated registers against
the gated ones with seven delay buffers at their root.

After the SDC is read again and timing is repaired (commit d34519a), setup
misses by 58 ps at 33 endpoints, all of them the fine stage's sample test,
and hold is met with 4,814 buffers, most of them on the shift paths into
scan inputs, which the flow SDC leaves enabled.

Global route run: grt-base
--------------------------

The tree of commit d34519a was routed globally on M2 to M7 with the
platform's 25% layer adjustment (commit 6cbaf4e's flow, on the
place-prefetch RTL). Ten extra rip-up iterations left a few overflows at the
west face of the first bin column (x = 152 um), where the read data of
banks 0 to 7 leaves the array. Two more cleared them. The final report::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        963539   379857      39.42%          0
    M3       1289648   444236      34.45%          0
    M4        997157   202262      20.28%          0
    M5       1237589   259601      20.98%          0
    M6       1143580   224284      19.61%          0
    M7       1182433    93733       7.93%          0
    Total    6813946  1603973      23.54%          0
    Total wirelength: 1122843 um

With global-route parasitics the setup slack fell from -58 ps after the
tree to -160 ps at 1,001 endpoints, most of them the bin pointers' read
counters and the read port, whose macro outputs now travel the routed
length across the array. Repair took it to -75.8 ps at 67 endpoints (TNS
-1.62 ns) with 338 buffers, 1,309 resized cells and 15 clones, and then
fixed 706 hold endpoints, nearly all scan inputs, with 983 buffers. The
stage took 75 minutes, 50 of them in timing repair. Detailed routing
started from this database without further change.

Detailed route run: route-base
------------------------------

Detailed routing of grt-base ran on 11 threads. The router's first pass
left 34,875 violations (10,125 of them end-of-line keep-outs on M2); the
next passes took them to 4,506, 2,821, then 24 after the sixth, and 9 after
the seventh. The first three passes took 45, 35 and 25 minutes, at a peak of
39 GB. The last nine never cleared::

    Metal Spacing  M4  u_bins.gen_bank[12].u_bank.u_macro  u_bins.gen_bank[4].u_bank.rdata[0]
                       bbox (247.344, 111.168) - (247.368, 111.216)
    ... the same for banks 0 to 7 over banks 8 to 15
    Metal Spacing  M4  u_store.u_macro_lo  store_rdata[256]

They are a floorplan fault. ``flow/floorplan.tcl`` stacks the two rows of
bin macros, and the two halves of the setup store, with no gap, so the
pin at the foot of each upper macro (``rd_out[0]``) lies against the M4
obstruction of the macro below it, and no route to it can keep its spacing.
The router then runs all 64 passes to no effect. The fix for the next run
is a gap of about four rows between stacked macros.

The final database and GDS of route-base were written at 11:56. A partial
``signoff run --only placement,macros,grid,routing`` on them passed
placement (4 of 4 items), grid (7 of 7) and macros (19 of 19). Its routing
check had not ended after 17 minutes and was stopped, so the routing
verdict, like the rest of the whole run, is still to come.


Frozen outline runs: place-frozen and cts-frozen
------------------------------------------------

The RTL of d6cac2d was run again in the frozen outline (core 299.754 x
199.260 um, die 301.482 x 200.988 um) with a gap of 1.152 um between
stacked macros (flow of a0dbc81). ``scripts/check_floorplan.py`` on the
placed database passed every rule: utilization 44.2% (13,524 um2 of cells
and taps over 30,595 um2), highest local density outside the bin array
53.8% at (21, 151) um, 14.5% SLVT of 93,181 cells, 16 scan chains.

The smaller core costs the fine stage. Placed timing (``flow/report_timing.tcl``,
ideal clocks) is -142.7 ps with a total of -4.82 ns at 90 endpoints, all in
the fine stage, against -107 ps in the trial outline (place-prefetch).
After the tree and its repair the flow read -148.8 ps with scan paths
counted; in ``func`` alone it is -121.7 ps (TNS -7.37 ns) at 240 endpoints::

    GROUP u_fine.g_edge            worst   -121.7 ps  failing 119
    GROUP u_bins.gen_bin           worst    -82.8 ps  failing 53
    GROUP u_fine.mask_covered      worst    -69.3 ps  failing 31
    GROUP u_bins.u_read_port.cov_data  worst  -47.2 ps  failing 6

The worst path is the sample stage's 32-bit add, ``sub_value +
(sub_offset <<< 2)``, from the select register ``sub_current`` to
``sample_top``: 110 ps of buffers on the select, then 20 gates of carry
(OA222, MAJ, OR3, AO221 ...), all of them SLVT already. No Vt swap or
sizing closes it. ABC maps each path against the design's own worst
path, which it counts without wires (the 128-bit read select), so the
adders that are short in its count are mapped as ripple chains. Giving
ABC a lower delay target has no effect: ``ABC_CLOCK_PERIOD_IN_PS`` of 650
gave the same netlist, cell for cell (92,229 cells, 38,235.6 um2), as
the default 943, since the speed script's mappers run to their own best
delay.

A trial with each module mapped on its own (place-hier:
``SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0``, names matched across
the hierarchy in a copy of ``flow/floorplan.tcl``) gave 104,805 cells and
39,800 um2 after synthesis, 13.6% more cells than flat. Placed, the fine
stage's sample tests came to -78.5 ps, but its ``mask_covered`` registers
fell to -137.8 ps and the coarse stage to -102.4 ps, so the worst fine and
coarse paths are no better than flat. The hierarchical names also miss the
constraints' register names (the register bridge's crossings then read
-504 ps), which the flow would have to follow. It was not taken further.
The sample add needs a structure that the mapper keeps, which is an RTL
change to the frozen design and is left open.

Hold repair after the tree needed 246 buffers, against 4,814 in cts-base,
and left one scan input at -3 ps at FF. The tree's skew at SS grew to
206.7 ps (490 to 697 ps over 13,152 flops), and ``make clock-skew``
finds port registers up to +90 ps from the mean arrival (bound 47.2 ps):
``line_valid`` and ``line_ready`` (+90, +87) and ten ``cov_data``
registers (+63). Each hangs on a leaf buffer whose own stage takes 108
to 114 ps, against about 40 to 70 elsewhere.

Global route run: grt-frozen
----------------------------

Global routing of cts-frozen needed 27 of its 30 extra rip-up iterations
to clear the overflow, against 12 in grt-base. The last overflows sat in
the bin pairs' channels and at their mouths (x = 173 to 233 um), some of
them on GCells of no capacity::

    violation type: Horizontal congestion
        srcs: net:clknet_4_2_0_u_bins.u_read_port.hold_clk
        comment: capacity:0 usage:1 overflow:1
        bbox = (189.8100, 34.7700) - (190.3800, 35.3400)

The final report gave no overflow and 1,152,012 um of wire. With
global-route parasitics, setup repair ended at -176.7 ps at 162 endpoints
(TNS -6.84 ns), the worst at ``u_bins.u_read_port.cov_data[32]``, with
719 buffers and 2,573 resized cells. Hold then failed at 2,873 endpoints,
the worst -237 ps at the scan input of a bin pointer flop
(``u_bins.gen_bin[14].u_pointers.has_two``), against one endpoint at -3 ps
after the tree. Hold repair had made 50 moves in 20 minutes when the run
was stopped: it was not converging, and timing was far from met, so the
run did not go on to detailed routing.

The cause was traced on the tree database (``4_cts.odb``) routed again
globally with 10 rip-up iterations and the congestion allowed, without
repair. Setup then reads -217.8 ps and hold -149.6 ps at FF, and the clock
skew at SS is 510 ps (placement parasitics gave 206.7 ps): the bin pointer
flops are clocked at 827 ps, the pair clock gates at 327 ps. The worst
setup path is launched through the write buffer's gated branch::

    clkbuf_1_1_0_clk/Y     39.7   158.7
    delaybuf_24_clk/Y     109.1   267.7   (45.6 fF)
    delaybuf_21_clk/Y      91.5   359.2
    delaybuf_22_clk/Y      81.5   440.7
    ...
    u_bins.u_write_buffer.out_select[1]/CLK      824.5

The tree builder put the gated branch's delay buffers into the bin pairs'
channels (x = 160.7, 163.6 and 200.2 um, y = 132 to 160 um), with nets of
115 to 126 um that cross the macros. Routed, those nets are about twice
their length, through the same channels that overflowed, and the branch
comes out 250 to 300 ps later than the tree builder counted. Routing the
clock on M5 to M7 instead of M4 to M7 (``set_routing_layers -clock``) did
not help: setup -248.9 ps, hold -118.9 ps, skew 489 ps. The next tree
has to keep its buffers out of the channels, or the channels need room.

Timing ECO stage: trial on a placed database
--------------------------------------------

``make eco`` (``flow/eco.tcl``) sits between detailed routing and the
final stage. It extracts the routed database, reads the parasitics for
each corner, and lets ``repair_timing`` swap only Vt flavours on the failing
paths, so no cell moves, no net changes and the routing stays as it is. It
stops if the swap added, removed or resized a cell. It has not yet run on
a routed database. A trial with placement estimates
(``ECO_ESTIMATE=1``, which writes nothing) on the frozen outline's floorplan
database swapped 2,626 cells and raised the SLVT share from 19.8% to 22.6%
of 92,206 cells; the SLVT share of its result is reported beside the
timing, against the 25% limit.

Synthesis trials: place-csel, place-abc650 and place-wrap
---------------------------------------------------------

Three trials on the RTL of d6cac2d (place-csel on a copy with one change)
looked for a mapping that keeps the fine stage's adders fast. Each was
placed in the frozen outline and timed like place-frozen (ideal clocks,
placement parasitics, SS, ``func``):

=============  ============================================  ========  =========  ===========  ==========
Run            Change                                        Cells     Area um2   WNS (ps)     TNS (ns)
=============  ============================================  ========  =========  ===========  ==========
place-frozen   none                                          92,229    38,236     -142.7       -4.82
place-csel     the sample add as 8-bit carry-select blocks   92,133    38,241     -289.7       -16.8
place-abc650   one delay-bound ABC mapping at 650 ps         91,877    38,804     -356.0       -52.1
place-wrap     adders wrapped as prefix-adder modules        109,602   41,175     -85.2        -1.62
place-wrapf    place-wrap, modules flattened after mapping   109,602   41,175     -65.9        -0.54
=============  ============================================  ========  =========  ===========  ==========

place-csel moved ABC's worst path, and the sample tests' own carries came
out as ripple chains again (-289.7 ps at ``mask_covered``). place-abc650
held ABC's mapper to 650 ps (``&nf`` with ``-D 650``, SLVT left out), but
ABC counts no wires, and the read port's 16-way select came out as a
chain of eight AO221 gates (-356 ps at ``cov_data``). place-wrap builds every
adder of 10 bits or more as a Han-Carlson prefix adder in a module of its
own (``SYNTH_WRAPPED_OPERATORS``, set inside synthesis only) and maps the
rest with the stock flow's gate-level script; the worst path is left with
the fan-out of the row-pair select (``sample_half``, 320 ps to its 72
loads) ahead of a six-level adder. It costs 19% more cells and 7.7% more
area. place-wrap kept the adder modules in the database, which needs a
hierarchical flow. place-wrapf flattened them into the top after mapping,
from a synthesis script of its own that sources the stock one, so that
names and scripts stay as they were; it was placed by the project's flow
unchanged, to -65.9 ps at five read-port endpoints and -51.5 ps in the fine
stage.

The price is the area. With the operators wrapped, the flow maps the rest
of the design with ABC's gate-level script as well, which takes LVT nearly
everywhere. place-wrapf placed 127,982 cells, 98.2% of them LVT, at a
utilization of 56.7% (17,353 um2, against 13,524 in place-frozen), and
``scripts/check_floorplan.py`` failed its local density at 64.8% at
(41, 141) um. The base revision's target is 48% and the final one adds 8%
of logic, so the frozen outline cannot take this mapping as it is. It is
not in the flow. What the next trial needs is the prefix adders alone,
with the rest mapped as before.

Global route run: grt-channel
-----------------------------

The same netlist (synthesis of place-frozen) with bin channels of 8 um
instead of 6 (``BIN_CHANNEL=8.0``), from the floorplan on: the array is
165.8 x 169.2 um and leaves 134 um of width west of it. Placed, it passed
every rule of ``scripts/check_floorplan.py`` (44.2%, highest local density
56.2%) at -146.5 ps, no better than place-frozen. The tree's repair
reached -71.3 ps with scan paths counted, and 101 hold buffers.

Global routing needed 20 extra rip-up iterations in its two passes and
ended with no overflow and 1,087,263 um of wire. Setup repair stopped at
-117.9 ps at 129 endpoints (TNS -4.12 ns), all in the fine stage's sample
tests; the bins and the read port, -176.7 ps in grt-frozen, no longer
appear. Hold failed at 485 endpoints, against 2,873, and repair met it
with 680 buffers (10 ps margin at FF). The stage took 62 minutes. After
it, ``scripts/check_floorplan.py`` reads a utilization of 48.0% (14,679
um2), 15.2% SLVT of 102,328 cells, and a local density of 74.2% at
(91, 111) um beside the fine stage, against 60%. The channel width of 8 um
is taken into the flow. The run was not routed in detail, since the fine
stage still misses by 118 ps.

A last synthesis trial (place-addmod) moved every adder of 10 bits or more
into a module of its own before the fine synthesis steps, so that ABC
would map each against its own depth, and flattened them afterwards. It
came to 179,858 cells and 47,911 um2, almost twice the flat netlist, since
constants and unused outputs no longer fold across the adders' edges. It
was stopped before placement. The same with only the fine stage's adders
moved (``fine_edge.sv``) came to 139,852 cells and 43,393 um2, 42% more
standard-cell area than the flat netlist, and was stopped as well.

place-keep changed the RTL in a copy: the sample tests take their sign
from the generate and propagate of four blocks, and the sample add picks
each 8-bit block's sum by its carry, with the block signals marked
``keep`` so that ABC maps each block on its own. The bench passed (15 of
15 runs). It synthesised to 96,824 cells and 38,741 um2, and placed at
-243.0 ps in the fine stage and -179.1 ps in the bin queues (TNS -22.4
ns): the blocks held, but 400 ps of buffers on the row-pair select
``sample_half`` now lead the tests, and ABC's new worst path relaxed the
bin queues. The change was not kept.

Port register trial: leaf buffers of their own
----------------------------------------------

On grt-channel's tree database, a trial script (not in the flow) moved the
92 port registers that sit more than half the bound late onto nine new
BUFx12 leaves, one beside each group of registers, each fed from the net
above the group's old leaf. ``make clock-skew`` then read the read port's
output registers at up to +105.1 ps at SS, against +71.5 ps before, and
+109.2 ps when the new leaves were fed from two levels above. The stage
into the new leaf takes 129 ps, against 106 ps for the old leaf: the
registers sit in the band along the north edge, far from the tree's upper
levels, and the long wire moves into the new leaf's input. Note that
``flow/clock_skew.tcl`` times an unrouted database with the platform's
clock wire estimate of 51 ohm/um, where the tree builder counted M5 at
19, so these figures overstate long clock wires.

``flow/clock_skew.tcl`` now estimates an unrouted database's clock wires on
M5, as the tree builder does, and says so in its report; the parser fails
a report that does not name its parasitics (seen on a copy of a report
with the line removed), and ``make clock-skew-negative`` still rejects a
delayed port register (+301.7 ps). On grt-channel's tree database it
reads, at SS and FF::

    slow  clk insertion 427.8 / 475.9 / 543.8 ps, skew 116.1 ps
          port registers 272, from -4.5 to +45.7 ps of the mean arrival, bound 47.2 ps
    fast  clk insertion 256.7 / 289.2 / 333.0 ps, skew 76.3 ps
          port registers 272, from -3.7 to +43.8 ps of the mean arrival, bound 47.2 ps
    CLOCK SKEW PASSED

Earlier tree figures in this file (cts-base, cts-frozen and the first
grt-channel reading of +71.5 ps) were made with the platform's estimate.
The figure on a routed, extracted database is still to be measured.

Fine stage registers: place-offset and place-blockcarry
-------------------------------------------------------

grt-channel's failing paths all started at a select: the sample add at
the one-hot select of the 4x4 block in issue (``sub_current``), and the
sample tests at the row-pair select (``sample_half``). Read on its tree
database with placement parasitics, ``sample_half`` reached the tests'
offsets after 225 ps of buffers (598 to 824 ps), and ``sub_current`` the
sample add after 210 ps, each ahead of a ripple-mapped carry of 580 to
620 ps. Both selects are known a cycle earlier, so two RTL changes move
them ahead of a register (``rtl/fine_edge.sv``, ``rtl/fine_stage.sv``):

- The 4x4 block's offset (A, B or A + B) has its own register in each
  edge, loaded on a clock gate of its own whenever the block select is,
  from the base stage's values as an 8x8 block enters and from the sub
  stage's after that.
- The eight pixel offsets of the row pair under test are picked by
  ``sub_half`` and complemented in the sub stage, and registered with the
  sample values. They take the place of the eight combined terms (A + 2B
  and so on) registered before, at 29 bits instead of 26 to 28.

place-offset has these two changes alone. place-blockcarry adds kept block
generate and propagate nets to both adds, as in place-keep: the tests take
their sign from four blocks, the sample add picks each 8-bit block's sum
by its carry. Both placed in the frozen outline with 8 um channels and
timed like place-frozen (ideal clocks, placement parasitics, SS,
``func``, ``flow/report_timing.tcl``):

================  ========  =========  ===========  ==========  =============================
Run               Cells     Area um2   WNS (ps)     TNS (ns)    Worst group
================  ========  =========  ===========  ==========  =============================
place-frozen      92,229    38,236     -142.7       -4.82       fine stage (90 endpoints)
place-offset      90,878    38,118     -102.1       -7.08       bin pointers; fine -86.4
place-blockcarry  96,609    38,773     -54.9        -0.40       bin pointers; fine -17.5
================  ========  =========  ===========  ==========  =============================

In place-offset the selects are gone, but the tests' 30-bit carries came
out as a 15-gate ripple chain again, and the offset register's sign bit
reached them through four buffers. In place-blockcarry the fine stage's
worst test path is 904 ps with the blocks held; 20 endpoints fail, 15 of
them bin pointers fed from the read port's retry bin (-54.9 ps), a path
that passed in place-frozen. ``scripts/check_floorplan.py`` passes every
rule on it: utilization 45.3%, highest local density 54.0%, 9.2% SLVT of
95,401 cells. The bench passes all 15 runs, and fails all 11 it runs with
the tests' carry in forced to 0 (tried in a copy). place-blockcarry is
the RTL of commit 093fab2.
