Naiad-RX interface
==================

This document gives everything that can be seen at the ports of
``naiad_rx``: the signals, the transfer rules, the register map and what
happens when requests meet on one register, memory or frame boundary. The
function behind the ports is defined in the specification
(``doc/specification.rst``). It describes release 1.1 with the APB reset of
releases 1.1.1, 1.2.3, 1.3.2 and 1.4.2, and the specification's section Releases
lists what release 1.0 lacks. Every later release has the ports, transfer
rules and register map of release 1.1, and reads the same ``ID``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 800 MHz (900 MHz in release 1.3, whose ports, transfer rules and budgets in picoseconds are unchanged)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - a beat of four samples, at most once every eight cycles
   * - ``sample_data``
     - in
     - 48
     - ``clk``
     - sample 0 (earliest) in bits 11:0, sample 3 in bits 47:36, two's complement
   * - ``soft_valid``
     - out
     - 1
     - ``clk``
     - soft-bit beat valid
   * - ``soft_ready``
     - in
     - 1
     - ``clk``
     - FEC decoder takes the beat
   * - ``soft_last``
     - out
     - 1
     - ``clk``
     - last beat of a symbol
   * - ``soft_data``
     - out
     - 30
     - ``clk``
     - six 5-bit soft bits of one carrier
   * - ``snr_valid``
     - out
     - 1
     - ``clk``
     - SNR report word valid
   * - ``snr_ready``
     - in
     - 1
     - ``clk``
     - MAC takes the word
   * - ``snr_data``
     - out
     - 32
     - ``clk``
     - report header or bin word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_pready`` in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access failed and had no effect
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - scan test mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs, low in the RTL

Sample port
-----------

A beat is taken on a rising ``clk`` edge with ``sample_valid`` high. A beat
that comes less than eight cycles after the previously taken one is dropped
and sets ``STATUS.SPACING_ERROR``. There is no back-pressure. The samples'
absolute index starts at zero with the first beat taken after the core reset.

Soft-bit port
-------------

A beat moves on a rising edge with ``soft_valid`` and ``soft_ready`` both high.
``soft_valid`` stays high and the beat stays unchanged until it moves. Each
beat is one active data carrier, in bin order within a symbol, and the last
beat of a symbol has ``soft_last`` set. A symbol with no active carrier gives
no beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - slot 0: first bit of the real axis
   * - 9:5
     - slot 1
   * - 14:10
     - slot 2
   * - 19:15
     - slot 3
   * - 24:20
     - slot 4
   * - 29:25
     - slot 5

A carrier of ``b`` bits per axis puts the real axis's bits in slots ``0`` to
``b - 1`` and the imaginary axis's in slots ``b`` to ``2b - 1``; BPSK uses slot
0 alone. A slot is a signed soft value, positive for a zero bit, four steps per
PAM unit. Unused slots are zero.

The FEC decoder may stall. The output FIFO holds 128 beats, which covers a
decoder that takes one beat every four cycles on fully loaded 64-QAM symbols
with about 34 entries to spare. Such a decoder can hold ``soft_ready`` low for
about 130 cycles in the worst phase. A decoder that takes a beat every cycle
after its stall, until the FIFO has drained, can stall for about 405 cycles
from an empty FIFO or about 315 cycles right after a burst (the integration
notes derive these figures). When it is
fuller than that, beats are dropped (see the specification), each one counted
in ``SOFT_DROPPED`` and flagged in ``STATUS.SOFT_OVERFLOW``, and every symbol
that stored a beat still ends with ``soft_last``.

SNR report port
---------------

A word moves on a rising edge with ``snr_valid`` and ``snr_ready`` both high,
with the same hold rule as the soft-bit port. A report is one header word and
then 111 bin words, one for each data bin from 4 to 127 (pilots left out), in
bin order.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 31
     - 1
   * - 
     - 30:24
     - report number, counted from 0 after the core reset, modulo 128
   * - 
     - 23:16
     - zero
   * - 
     - 15:0
     - data symbols that the sums cover
   * - bin
     - 31
     - 0
   * - 
     - 30:24
     - bin number
   * - 
     - 23:0
     - sum of the bin's error energy ``E`` over those symbols, in units of
       2^-16, saturating at ``2^24 - 1``

The MAC computes a bin's SNR as the symbol count divided by the sum, because
the constellation has unit energy. For an off bin the sum is the noise energy
alone. The stage never waits on ``snr_ready``: while a report is still being
sent, the next interval grows, and its header says by how much.

APB port
--------

The slave follows APB3. Every access has at least one wait state.
``PSLVERR`` is driven high only in the cycle in which ``PREADY`` ends a failed
access, and is low at all other times. An access
to a register in the core domain crosses to ``clk`` and back and takes about
ten ``pclk`` cycles; a bit table access can wait up to one carrier pass more
(about 0.2 µs) for the carrier RAM. ``ID`` and ``APB_STATUS`` are served in the
``pclk`` domain alone. Unused bits read as zero and are ignored on write.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4E520101
     - bits 31:16 block identifier 0x4E52; bits 15:8 major and bits 7:0
       minor release number, so release 1.1 reads 0x4E520101 and release 1.0
       read 0x4E520100
   * - 0x004
     - ``APB_STATUS``
     - RO
     - 
     - bit 0 ``CORE_IN_RESET``: the core is in reset
   * - 0x008
     - ``CTRL``
     - RW
     - 0x00000002
     - bit 0 ``ENABLE``: search for frames; bit 1 ``RLS_ENABLE``: run weight
       updates; bit 2 ``RLS_RESTART``: writing 1 reinitializes the RLS state,
       sets the filter weights to zero at the next window start and discards
       the weight sets that wait in the filter, reads 0
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - sticky bits, cleared by writing 1: bit 0 ``SPACING_ERROR``, bit 1
       ``SOFT_OVERFLOW``, bit 2 ``WEIGHTS_LATE``, bit 3 ``RLS_REINIT``, bit 4
       ``RLS_LIMITED``; read only: bit 8 ``COMMIT_PENDING`` (see `Status
       bits`_)
   * - 0x010
     - ``FRAME_SYMBOLS``
     - RW
     - 32
     - bits 7:0, data symbols per frame, 1 to 255 (0 acts as 1)
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 96
     - bits 7:0, correlator threshold in units of 1/256 of the normalized metric
   * - 0x018
     - ``RLS_LAMBDA``
     - RW
     - 0x0042FFBE
     - bits 15:0 ``LAMBDA``, λ in units of 2^-16; bits 31:16 ``LAMBDA_INV``,
       1/λ - 1 in units of 2^-16. Written together, so that an update never
       latches a mixed pair
   * - 0x01C
     - ``REPORT_SYMBOLS``
     - RW
     - 16
     - bits 7:0, data symbols per SNR report interval; 0 stops reports, and
       the interval goes on accumulating until a non-zero value ends it
   * - 0x020
     - ``TABLE_COMMIT``
     - WO
     - 
     - writing bit 0 as 1 requests a commit of the pending bit table, reads 0
   * - 0x024
     - ``FRAMES_FOUND``
     - RO
     - 0
     - confirmed frames, wrapping
   * - 0x028
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - frames dropped at the second peak, wrapping
   * - 0x02C
     - ``SOFT_DROPPED``
     - RO
     - 0
     - soft-bit beats dropped, wrapping
   * - 0x030
     - ``RLS_UPDATES``
     - RO
     - 0
     - weight updates done, wrapping
   * - 0x034
     - ``RLS_UPDATE_MAX``
     - RO
     - 0
     - bits 9:0, cycles of the longest update, first matrix read to last
       write-back
   * - 0x038
     - ``RLS_INTERVAL_MAX``
     - RO
     - 0
     - bits 9:0, longest interval in cycles between the starts of two updates
       when the second was already waiting
   * - 0x03C
     - ``KERNELS``
     - RO
     - KERNELS
     - Volterra kernel count
   * - 0x400 + 4k
     - ``BIT_TABLE[k]``
     - RW
     - 0
     - bits 2:0, pending bit table entry of bin ``k``, ``k`` = 0 to 127; only
       data bins hold one, other bins read 0 and ignore writes

Writes to read-only registers are ignored. An access to an offset that the
table does not list ends with ``PSLVERR``.

Status bits
~~~~~~~~~~~

Each sticky bit of ``STATUS`` is set by its event and stays set until you
write 1 to it or the core is reset. Writing 0 leaves a bit as it is. If a clear
and an event on one bit fall in the same cycle, the bit stays set. ``STATUS``
lies in the core's domain, so the core reset clears every sticky bit, and an
APB reset alone leaves them as they are.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``SPACING_ERROR``
     - a sample beat dropped because it came less than eight cycles after the
       previously taken one
   * - 1
     - ``SOFT_OVERFLOW``
     - a soft-bit beat dropped at the output FIFO
   * - 2
     - ``WEIGHTS_LATE``
     - a weight set that reached the filter after its window had begun
   * - 3
     - ``RLS_REINIT``
     - an update replaced by a reinitialization, because P lost definiteness
   * - 4
     - ``RLS_LIMITED``
     - every weight update to which the diagonal limit of P applies: some
       diagonal entry of the old P is 2^30 or more, so the update leaves out
       the factor 1/λ. Added in release 1.1; release 1.0 reads it as 0
   * - 8
     - ``COMMIT_PENDING``
     - a ``TABLE_COMMIT`` request, until the carrier stage takes the table
       (read only)

The RLS engine flags an update under the limit when the update writes its
last entry of P, and an update that a reinitialization replaces never sets
``RLS_LIMITED``. To learn whether the engine still runs limited updates, for
example in a deep fade, you can clear the bit and read it again later.

Bit table and commit
~~~~~~~~~~~~~~~~~~~~

Software writes the pending table entry by entry and then writes
``TABLE_COMMIT``. ``STATUS.COMMIT_PENDING`` is set until the carrier stage has
copied the pending table into the active one, which it does while it processes
the second preamble symbol of the next frame. Every symbol of a frame is
therefore demapped with one table, and the first frame after the commit uses
the new one. A bit table write to any bin while ``COMMIT_PENDING`` is set ends
with ``PSLVERR`` and has no effect, so a commit never takes half a rewrite. Reads of
the pending table are always served. A second commit while one is pending has
no further effect. After the core reset every entry is zero (off), in both
tables.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB bit table access and the carrier stage on carrier RAM 0
     - the carrier stage has priority; the APB access waits, with ``PREADY``
       low, for a cycle in which the stage does not use the port
   * - Commit request and a frame start
     - a commit whose write has ended before the last sample of the second
       preamble symbol's window is taken takes effect in that frame; one whose
       write begins after the frame's first soft-bit beat waits for the next
       frame; between the two, either can happen
   * - ``RLS_LAMBDA`` write and a running update
     - the update keeps the pair that it latched at its start; the next update
       takes the new pair
   * - ``FRAME_SYMBOLS`` write and a frame in progress
     - the frame keeps the count latched at its first peak
   * - ``THRESHOLD`` write and a search
     - takes effect from the next sample
   * - ``REPORT_SYMBOLS`` write and an interval
     - read at each symbol's end, so it can end the current interval at once
   * - ``STATUS`` clear and a new event in the same cycle
     - the event wins and the bit stays set
   * - Counter read and a count in the same cycle
     - the order is free: the read returns the old or the new value

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset alone
     - During an APB reset alone
   * - sample port
     - beats ignored
     - beats taken as usual
   * - soft-bit port
     - ``soft_valid`` low; queued beats are lost
     - as usual
   * - SNR port
     - ``snr_valid`` low; a report in progress is lost
     - as usual
   * - APB port
     - ``ID`` and ``APB_STATUS`` served; every other access ends with
       ``PSLVERR`` after nine wait states
     - ``PREADY`` low and ``PSLVERR`` low; no access is taken

Each reset is released through a synchronizer on the clock of its domain, so
the first transfer after a reset is taken a fixed number of edges after the
reset pin rises. Edges are counted from the first rising edge after the pin
rises, and every edge before the one in the table still belongs to the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - First transfer taken on
     - At the ports
   * - ``rst_n``
     - ``clk``
     - the fifth rising edge
     - a sample beat on the fifth edge is taken, and one on the fourth is
       ignored
   * - ``presetn``
     - ``pclk``
     - the fifth rising edge
     - an access in its access phase on the fifth edge is taken, so a read of
       ``ID`` or ``APB_STATUS`` that waits there ends with ``PREADY`` on the
       sixth

A core reset takes effect within four ``clk`` cycles after ``rst_n`` falls and
ends as the table gives. An APB access that starts while ``rst_n`` is
released but the release has not yet reached ``pclk`` waits, up to eight
``pclk`` cycles, and is then served. An access that finds the core in reset
for longer ends with ``PSLVERR``, because the ``pclk`` side cannot tell a
release still on its way from a long reset. Both clocks must run during a core
reset. After a core reset the core takes no request
that was raised before it, and the configuration returns to its reset values,
so software rewrites it and the bit table.

An APB reset returns the slave to idle. An access cut off by it may or may not
have taken effect in the core, and if it does, it takes effect with its own
address and data: a waiting access that is no longer on the bus (``PSEL`` or
``PENABLE`` low, as a master in reset leaves it) is dropped without a
response, and the slave takes nothing from the idle bus's other lines.
``PREADY`` and ``PSLVERR`` go low as soon as ``presetn`` falls, for a low
time of any length, and stay low until the fifth edge after the release has
taken the next access. An access that starts before that edge is held with
``PREADY`` low until then. Releases 1.0, 1.1, 1.2, 1.2.1, 1.3 and 1.4 miss
the last rule for a ``presetn`` low time that falls within two ``pclk`` edges
of an acknowledge from the core. The cut access's response can then end the
next access, or show ``PREADY`` high while ``presetn`` is low. Those releases
and releases 1.2.2, 1.3.1 and 1.4.1 also miss the first: a ``presetn`` low
time that falls in the cycle before the slave loads a waiting access can make
the core take a write of the idle bus's ``PADDR`` and ``PWDATA``.
