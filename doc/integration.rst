Integration notes
=================

The line coverage unit is delivered as a hard block for each of the GPU's
four rendering cores. Each instance is the same GDS, abstract (LEF) and
timing model (Liberty), built flat from ``rtl/`` by ``make``. This page
lists what the chip integration team must provide and may assume.

Views
-----

``make views`` builds the hand-off views of the final database
(``VIEWS_DB``, by default the flow's ``6_final.odb``) into ``build/views/``
(``VIEWS_DIR``), and the final revision passes its own database and folder.
On the base revision's database of run route-leaves it took 13 minutes with
two threads. ``make views-check`` reads the views back (see `Checks`_).

=============  ===========================================  ===========================================================
View           Files                                        Made by
=============  ===========================================  ===========================================================
Layout         ``line_coverage.gds``                        The flow's GDS, streamed with the platform's layer map
Abstract       ``line_coverage.lef``                        ``write_abstract_lef`` with the pins as placed, the supplies
                                                            on M9 and M1 to M9 blocked over the whole block
Timing models  ``line_coverage_SS.lib``, ``_TT``, ``_FF``   ``write_timing_model`` in ``func``, one session a corner
                                                            that loads only that corner's libraries and SPEF
Netlist        ``line_coverage.v``                          ``write_verilog``, without supply pins, taps, fillers and
                                                            decaps
Parasitics     ``line_coverage_SS.spef``, ``_TT``, ``_FF``   OpenRCX with the platform's extraction rules
Constraints    ``line_coverage_func.sdc``,                  The project's constraints read on the routed database and
               ``line_coverage_shift.sdc``                  written back as plain SDC
=============  ===========================================  ===========================================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction under each corner's name. It equals the SPEF that the flow
and ``signoff`` extract.

The project's constraints count the port budgets from the mean clock
arrival with a procedure of the sign-off tool. In the delivered SDC that is
resolved: every port delay carries ``-reference_pin`` on the clock pin of
the register nearest the mean arrival at SS, TT and FF together. The files
hold SDC commands alone, in ps and fF, and name ports, cells and leaf pins
of ``line_coverage.v``, so flat timing at the chip level needs the block's
instance path in front of them.

The timing models cover ``func`` (``test_mode`` and ``scan_en`` at 0).
They are written from the ``func`` constraints without their driving cells,
because ``write_timing_model`` counts a clock port's driver into every arc.
On route-leaves at SS the ``BUFx4`` driver would have added 24 ps to the
clock insertion and 19 ps to the hold requirement of ``line_data[0]``.
``write_timing_model`` also sets the constraints' derates aside, so the
models hold no OCV margin, and the chip applies its own. They also list
``VDD`` and ``VSS`` as plain inputs without arcs, as ``write_timing_model``
takes them from the database's supply terminals, and a chip netlist can
leave them open. Shift mode has no model and is timed flat with the
netlist, its SPEF and ``line_coverage_shift.sdc``.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. ``reg_clk``'s period must stay below seven ``clk`` periods. Both enter on the west edge. The block has its own clock trees; the
chip delivers each clock to its pin with the slew of a ``BUFx4`` driver.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and are
synchronised inside the block. Either may be asserted alone. The clocks
must run while a reset is asserted, for at least two cycles of the
domain's clock, because both edges of each reset are synchronised. The
handshake outputs fall at a clock edge two or three cycles after the reset
input falls, so neighbours always see them change at a clock edge. A
neighbour that completed a transfer in those cycles must treat it as
discarded by the reset.

Clock latency and hold
----------------------

The arcs of each timing model count from its clock port, so they contain
the block's own clock insertion, and the ``clk`` and ``reg_clk`` pins carry
it as minimum and maximum clock tree paths over every register and SRAM
clock pin. The port budgets count from the mean arrival at the block's
flops, so a neighbour's registers on these interfaces should be clocked at
the block's clock pin arrival plus that mean. Both come from the signed-off
base revision (run relayout-spread): the model figures from its views check,
the means from its sign-off, rising edge, in ps.

======  ==============  ==============  ==============  ==================
Corner  ``clk`` in the  ``reg_clk`` in  ``clk`` mean    ``reg_clk`` mean
        model           the model       at the flops    at the flops
======  ==============  ==============  ==============  ==================
SS      368.7 to 503.3  99.1 to 126.4   458.3           122.3
TT      284.1 to 403.1  74.4 to 92.6    342.3           89.6
FF      234.6 to 347.2  60.4 to 73.7    277.3           71.5
======  ==============  ==============  ==============  ==================

The final revision's tree is its own. The figures below are those of its
signed-off layout (run relayout-spread), with the model figures from its
views check and the means from its sign-off:

======  ==============  ==============  ==============  ==================
Corner  ``clk`` in the  ``reg_clk`` in  ``clk`` mean    ``reg_clk`` mean
        model           the model       at the flops    at the flops
======  ==============  ==============  ==============  ==================
SS      337.0 to 482.0  104.5 to 126.2  433.5           129.0
TT      266.9 to 383.4  79.0 to 92.9    328.4           94.8
FF      221.8 to 326.6  64.6 to 74.3    270.5           76.0
======  ==============  ==============  ==============  ==================

So a chip that takes the final revision in place of the base one sees
``clk`` up to 25 ps earlier at the flops (at SS; 14 ps at TT, 7 ps at
FF) and ``reg_clk`` up to 7 ps later,
and must rebalance its neighbours' registers on these interfaces.

The model figures carry no derate. The means are those of the sign-off
timing, with the 5% OCV derate, midway between early and late arrival.
With propagated clocks at the chip level OpenSTA applies the model's arcs
as written. With ideal clocks it takes the insertion out of them, so in
the views of run route-leaves ``cov_data[0]`` reads 604.9 ps after ``clk`` at SS propagated and 52.1 ps
ideal, and chip timing with the models is only meaningful once the chip's
tree is built.

The routed hold step aims at +5 ps at FF rather than zero, because flat
timing at the chip level is expected to read hold inside a block 4 to 6 ps
worse than the block alone. Sign-off measured hold on route-leaves at
+4.2 ps at FF, +13.3 ps at TT and +22.4 ps at SS in ``func``, and on
the signed-off base revision (relayout-spread) at +3.1 ps at FF, +11.7
ps at TT and +12.5 ps at SS, so flat chip timing may read hold inside
the block at FF anywhere from a miss of 0.9 ps to a miss of 2.9 ps. The final
revision's sign-off (relayout-spread) read +5.5 ps at FF, +9.9 ps at TT
and +10.1 ps at SS, so flat chip timing may read it at FF anywhere from
+1.5 ps to a miss of 0.5 ps. The models show only the
port arcs, so the chip must time hold inside the block flat at FF, with
the netlist, its SPEF and the block's SDC.

The fakeram macros have a single Liberty view, a typical one, which is
used at SS, TT and FF alike. Every port is registered, so no model arc
passes through a macro, but the insertion figures include the SRAM clock
pins and every internal path that starts or ends at an SRAM is timed with
the typical view, and these are estimates at SS and FF. Sign-off times the
macros with a 10% derate, twice the other cells'.

Interfaces
----------

The line input and the coverage read are valid/ready interfaces with
every input except ``cov_ready`` registered at its first flop and every
output driven by a flop. ``cov_ready`` steers the response buffer and the
output registers directly, within its 420 ps budget. The external budgets are 380 ps for the line input (both ways),
420 ps for the read request and ``cov_ready``, and 470 ps for the read
outputs, each counted from the block's mean clock arrival. Inputs are
assumed to be driven by a ``BUFx4_ASAP7_75t_R``, and outputs to see 5 fF,
or 10 fF on the coverage read port.

The fragment stage must keep reading all sixteen bins without waiting for
``idle``. The driver may change ``WINDOW_X`` or ``WINDOW_Y`` only while
``idle`` is high, because bin entries carry no window identity.

Pins
----

Both 128-bit interfaces are on the north edge, the line input group in
the west half and the coverage read group in the east half, each bus in
bit order with bit 0 at the west end, which is the order of the
neighbouring blocks. The register port, ``irq``, ``idle``, the clocks,
resets and scan ports are on the west edge. There are no pins on the
south or east edges. Signal pins are on M4 and M5 within the block's
routing layers M2 to M7. M8 and M9 carry the power grid, and the supply
pins are the M9 straps. The abstract holds every pin exactly where the
final database has it, and it blocks M1 to M9 over the whole outline, so
no chip wire crosses the block.

Power
-----

The supplies are ``VDD`` and ``VSS``, and their pins are the block's M9
straps, 28 of each, vertical and 1.6 um wide at a 10.8 um pitch, from
y = 1.071 um to 202.239 um. The first ``VSS`` strap starts at x = 2.064 um
and each ``VDD`` strap lies 3.2 um east of a ``VSS`` strap. The chip's grid
connects to these straps.

The drops of the chip and the block add. The block's share is 3% of the
supply per rail, measured from its straps, with 1.5 mW for each bin macro
and 1.0 mW for each other macro. route-leaves measured 0.78% on ``VDD``
and 1.62% on ``VSS`` at TT against that limit. The chip's grid and bumps
must therefore keep their own drop to the straps within the chip's budget
per rail less 3%. For example, a chip budget of 5% per rail leaves 2% for
the path from the bumps to the block's straps.

Test
----

Full scan with 16 chains. ``test_mode`` and ``scan_en`` are 0 in
functional use. In shift mode both are 1, both clocks run at 100 MHz from
the tester, and both domains are held out of reset. ``scan_out`` is gated
by ``test_mode`` and is 0 in functional use. No chain mixes the two clock
domains, so no lockup latches are needed, and the kit's scan flop has
only an inverted output, so the chains invert.

Checks
------

``make views-check`` reads the views back and fails on a view that is
missing, empty or unreadable:

- the abstract's pins against the final database, by name, direction, layer
  and rectangle, with ``VDD`` and ``VSS`` on M9 alone,
- the netlist's ports against the database, by name and direction,
- the GDS, which must hold the one top cell ``line_coverage`` inside the die,
- the netlist, each corner's SPEF and each mode's SDC in OpenROAD's timer,
  with no warning and every loaded net annotated,
- each timing model alone in ``sta``, instantiated in a netlist with the
  block's ports, pin for pin against them, with one timed path in and one
  out.

On the views of route-leaves every check passes. ``make
views-check-negative`` runs the same check on a copy with one abstract pin
moved and one renamed, an SDC that names a missing port, an FF SPEF cut
after half of its nets and an empty TT model, and it fails on each.
