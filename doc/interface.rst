Line coverage unit interface
============================

This document specifies what is seen at the ports and registers of
``line_coverage``, fully enough to build a testbench from. The arithmetic
that decides which samples a line covers is in the specification, under
`Coordinates and window`.

Ports
-----

Every input except ``cov_ready`` is registered at its first flop.
``cov_ready`` steers the response buffer and the output registers
directly, within its 420 ps budget. Every output comes from a flop, and
there is no path from an input to an output.

==================  ===  =====  =========  ==================================================================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ==================================================================================
``clk``             in   1                 Core clock, 943 ps
``rst_n``           in   1                 Core reset, active low, asynchronous
``reg_clk``         in   1                 Register clock, 5 ns
``reg_rst_n``       in   1                 Register-side reset, active low, asynchronous
``line_valid``      in   1      clk        A line is offered
``line_data``       in   128    clk        The line record
``line_ready``      out  1      clk        The unit takes a line at this edge
``cov_req_valid``   in   1      clk        A read request is offered
``cov_req_bin``     in   4      clk        Bin to read
``cov_req_ready``   out  1      clk        The unit takes a request at this edge
``cov_valid``       out  1      clk        A response is offered
``cov_data``        out  128    clk        The response word
``cov_ready``       in   1      clk        The fragment stage takes the response
``reg_req``         in   1      reg_clk    Register access request
``reg_write``       in   1      reg_clk    1 for a write
``reg_addr``        in   8      reg_clk    Word address
``reg_wdata``       in   32     reg_clk    Write data
``reg_ack``         out  1      reg_clk    Access complete, one cycle
``reg_rdata``       out  32     reg_clk    Read data, valid with ``reg_ack``
``irq``             out  1      reg_clk    Interrupt, level
``idle``            out  1      reg_clk    The unit holds no line, no bin entry and no response that carries an entry
``test_mode``       in   1                 0 in functional use
``scan_en``         in   1                 0 in functional use
``scan_in``         in   16                Scan chain inputs
``scan_out``        out  16                Scan chain outputs, 0 while ``test_mode`` is 0
==================  ===  =====  =========  ==================================================================================

Valid and ready
~~~~~~~~~~~~~~~

The line input, the read request and the read response are valid/ready
interfaces. A transfer takes place at a rising edge of ``clk`` where valid
and ready are both high. Once valid is high it stays high, with its data
unchanged, until the transfer. Ready may rise and fall at any edge,
whatever valid does.

Line record
-----------

============  ======  ======================================================
Bits          Field   Meaning
============  ======  ======================================================
[23:0]        x0      First endpoint x, signed 16.8 pixels
[47:24]       y0      First endpoint y, signed 16.8 pixels
[71:48]       x1      Second endpoint x, signed 16.8 pixels
[95:72]       y1      Second endpoint y, signed 16.8 pixels
[111:96]      width   Line width, unsigned 8.8 pixels
[125:112]     tag     Sequence tag, copied into every bin entry of the line
[126]         rect    Rectangular line, final revision only; ignored in the base
[127]         \-      Ignored
============  ======  ======================================================

Screen y grows downwards. A line with ``x0 = x1`` and ``y0 = y1`` covers
nothing, in every mode and at every width.

Bin entry and read response
---------------------------

A read response is one 128-bit word. When the bin held an entry and the
read reached it, the word is the entry with ``valid`` set. Otherwise every
bit is 0.

============  ===========  ================================================
Bits          Field        Meaning
============  ===========  ================================================
[63:0]        mask         Bit ``4*(4*row + col) + s``: sample ``s`` of the
                           pixel in ``row`` and ``col`` of the 4x4 block
[66:64]       block_x      4x4 block column in the tile, 0 to 7
[69:67]       block_y      4x4 block row in the tile, 0 to 7
[71:70]       samples      Sample count of the line: 0 1x, 1 2x, 2 4x
[85:72]       tag          The line's tag
[126:86]      \-           0
[127]         valid        1 when the word holds an entry
============  ===========  ================================================

Pixel ``(col, row)`` of the block lies at window pixel
``(32*tx + 4*block_x + col, 32*ty + 4*block_y + row)`` for bin
``4*ty + tx``.

Coverage read
-------------

A request names a bin. The unit answers every request, in the order they
were accepted. While ``cov_ready`` is high, the response to a request
accepted at edge ``n`` is transferred at edge ``n + 4``. ``cov_ready`` low
delays responses but loses none. A response held back by ``cov_ready``
leaves at the first edge with ``cov_ready`` high, at or after ``n + 4`` and
after the response before it. ``cov_req_ready`` is low while the responses
in flight could fill the response buffer. It falls only after
``cov_ready`` has held a response back, so a reader that keeps
``cov_ready`` high can make a request every cycle.

A response carries the oldest entry of the bin that has not been read, or
no entry (valid 0). No entry means that the bin was empty, or that writes
took the bin's macros in both cycles open to the read. Reading no entry
leaves the bin as it was. Entries of one bin come out in the order they
were written, and the order of entries across bins is free. A reader that
keeps requesting a bin receives every entry written to it, also while the
fine stage writes the same bin every cycle.

Registers
---------

Addresses are word addresses on ``reg_addr``. An address not listed reads
0 and ignores writes. Bits outside the listed fields read 0 and ignore
writes. Every access is acknowledged.

=======  ===============  ======  ===========  ==================================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  ==================================================
0x00     ``CONTROL``      RW      0x00000000   [1:0] sample count: 0 1x, 1 2x, 2 4x, 3 also 4x
0x01     ``WINDOW_X``     RW      0x00000000   [15:5] window origin x in pixels, a multiple of 32,
                                               signed 16 bits; [4:0] read 0
0x02     ``WINDOW_Y``     RW      0x00000000   [15:5] window origin y, as ``WINDOW_X``
0x03     ``STATUS``       RO      \-           [0] idle, as the ``idle`` pin; [31:16] bin full flags, bit 16 for bin 0
0x04     ``IRQ_STATUS``   RW1C    0x00000000   [0] idle rose; [1] a bin became full
0x05     ``IRQ_ENABLE``   RW      0x00000000   [1:0] enables of the ``IRQ_STATUS`` bits
0x06     ``ID``           RO      0x4C430100   Block identity and revision
0x08     ``PERF_CLEAR``   WO      \-           Writing any value clears 0x0A to 0x0F. Reads 0
0x09     ``PERF_CYCLES``  RO      0            Free-running ``clk`` cycle count
0x0A     ``SETUP_LINES``  RO      0            Lines accepted by setup
0x0B     ``SETUP_FIRST``  RO      0            ``PERF_CYCLES`` at the first of them
0x0C     ``SETUP_LAST``   RO      0            ``PERF_CYCLES`` at the last of them
0x0D     ``FINE_PIXELS``  RO      0            Pixels evaluated by the fine stage
0x0E     ``FINE_FIRST``   RO      0            ``PERF_CYCLES`` at the first evaluation
0x0F     ``FINE_LAST``    RO      0            ``PERF_CYCLES`` at the last evaluation
0x10+n   ``BIN_COUNT``    RO      0            [8:0] entries held in bin n, n = 0 to 15
=======  ===============  ======  ===========  ==================================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Setup samples ``CONTROL`` and the window origin into each line as it
accepts it. A write therefore takes effect from the next line that setup
accepts and never alters a line in flight. Lines wait in the input FIFO
before setup, so a line accepted at the port before the write may still
see the new value. The origin may be changed safely only while ``idle`` is
high, because bin entries carry no window identity.

The throughput figures of the verification plan come from these counters::

    cycles_per_line  = (SETUP_LAST - SETUP_FIRST) / (SETUP_LINES - 1)
    pixels_per_cycle = FINE_PIXELS / (FINE_LAST - FINE_FIRST + 1)

``FINE_PIXELS`` grows by ``FINE_WIDTH`` in each cycle of sample tests, and
``FINE_FIRST`` and ``FINE_LAST`` are the first and last such cycles. The
counters are 32 bits wide and wrap.

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` is high for one ``reg_clk``
cycle. Read data is valid on ``reg_rdata`` in that cycle, and
``reg_rdata`` is 0 for a write. The port does not look at ``reg_req`` in
the cycle in which ``reg_ack`` is high, so the master may keep ``reg_req``
high and change the other fields in the next cycle to start the next
access at once. An access takes at most five ``reg_clk`` cycles from the
first edge with ``reg_req`` high to ``reg_ack``, outside resets.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and may each be
asserted alone, at any time, for at least two cycles of their own clock.

Core reset
  ``line_ready``, ``cov_req_ready`` and ``cov_valid`` fall at the third or
  fourth rising edge of ``clk`` after ``rst_n`` falls, and the core enters
  reset one cycle later. Lines and requests taken in between are discarded.
  The input FIFO, the pipeline, the setup store ring, the block list, every
  bin and the read responses are emptied, and the core registers return to
  their reset values. Leaving a core reset sets no ``IRQ_STATUS`` bit.
  After ``rst_n`` rises, the three outputs stay low
  until at least the fourth edge, and the first transfer can take place in the cycle
  after ``line_ready`` or ``cov_req_ready`` first rises. The register side
  keeps running.

Register-side reset
  ``reg_ack``, ``irq`` and ``idle`` fall at the third or fourth edge of
  ``reg_clk`` after ``reg_rst_n`` falls, and read 0 until the register side
  is out of reset. The core and its registers keep running. A write
  that reached the core before the reset still lands. After the reset, the
  first access is accepted in the cycle after the register side leaves
  reset. A ``reg_req`` still high when the register side leaves reset
  starts a new access.

Register access across a reset
  A register access that a core reset cuts waits until the core leaves
  reset and is then performed: a read returns the value after the reset,
  and a write lands after the reset. If the register side had already
  taken the acknowledge, the access completes with the value read before
  the reset. A read never returns a mixture of the two. An access cut by a
  register-side reset is never acknowledged. A write among them may have
  landed, and the master must repeat it after the reset.

Where requests meet
-------------------

===============================================  ==========================================================
Case                                             Outcome
===============================================  ==========================================================
A read and a write of one bin in one cycle       The write lands. The read gets the macro in its second
                                                 cycle or is answered with no entry
A read of an empty bin                           Answered with no entry on the normal schedule
A write to a full bin                            Waits in the bin write buffer, stalling the fine stage
A full setup store ring (64 lines in flight)     Setup stalls; lines wait in the input FIFO, then at the port
A full block list                                The coarse stage stalls
A write of ``CONTROL`` or a window register      Takes effect from the next line that setup accepts
with lines in flight
A register access during a core reset            Waits and is performed after the reset
A register access during a register-side reset   Not acknowledged; the master repeats it
===============================================  ==========================================================
