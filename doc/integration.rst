Integration notes
=================

The line coverage unit is delivered as a hard block for each of the GPU's
four rendering cores. Each instance is the same GDS, abstract (LEF) and
timing model (Liberty), built flat from ``rtl/`` by ``make``. This page
lists what the chip integration team must provide and may assume.

Views
-----

=======================  ==========================================================
View                     Made by
=======================  ==========================================================
GDS                      ``make gds``, streamed with the platform's layer map
Abstract (LEF)           ``make views``, pins and obstructions from the final database
Timing model (Liberty)   ``make views``, one file per corner, each written in a session
                         that loads that corner alone
Netlist                  ``make views``, the final Verilog netlist with scan
Parasitics (SPEF)        ``make views``, extracted from the final database
Constraints (SDC)        ``constraints/func.sdc`` and ``constraints/shift.sdc``
=======================  ==========================================================

The timing views are written from an SDC without a driving cell on the
clock ports, so the arcs do not carry the port driver's delay twice.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. Both enter on the west edge. The block has its own clock trees; the
chip delivers each clock to its pin with the slew of a ``BUFx4`` driver.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and are
synchronised inside the block. Either may be asserted alone. The clocks
must run while a reset is asserted, for at least two cycles of the
domain's clock, because both edges of each reset are synchronised. The
handshake outputs fall at a clock edge two or three cycles after the reset
input falls, so neighbours always see them change at a clock edge. A
neighbour that completed a transfer in those cycles must treat it as
discarded by the reset.

Interfaces
----------

The line input and the coverage read are valid/ready interfaces with
every input registered at its first flop and every output driven by a
flop. The external budgets are 380 ps for the line input (both ways),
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
pins are the M9 straps.

Power
-----

The chip's grid connects to the block's M9 straps. The block's static
drop is signed off at 3% of the supply per rail from those straps, taking
1.5 mW for each bin macro and 1.0 mW for each other macro. The chip's own
grid above M9 adds to that drop, so the chip budget must reserve its own
share on top of the block's.

Test
----

Full scan with 16 chains. ``test_mode`` and ``scan_en`` are 0 in
functional use. In shift mode both are 1, both clocks run at 100 MHz from
the tester, and both domains are held out of reset. ``scan_out`` is gated
by ``test_mode`` and is 0 in functional use. No chain mixes the two clock
domains, so no lockup latches are needed, and the kit's scan flop has
only an inverted output, so the chains invert.
