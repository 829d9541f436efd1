=======================
Dunegrass-DGR interface
=======================

You drive the block through three valid/ready ports on ``clk`` (requests,
results and the tile load stream) and a request/acknowledge register port on
``cfg_clk``. Each request names a point and a step for up to sixteen channels,
and the block answers with one tagged complex result per channel. The tile is
loaded through the load stream and the kernel through the register port. The
function behind the ports is fixed in *Dunegrass-DGR specification*.

Ports
=====

The top module is ``dgr`` with the parameters ``LANES`` = 8 and
``SCAN_CHAINS`` = 8. Budgets are the external delays against the port's clock.
Every output comes straight from a flop, and every input except ``res_ready``
goes straight into a flop.

.. list-table::
   :header-rows: 1
   :widths: 17 9 8 15 8 43

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     - 937.5 ps period (833.3 ps in the 1,200 MHz grade)
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - 4.0 ns period, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low, core reset
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low, register reset
   * - ``req_valid``
     - in
     - 1
     - clk
     - north
     - 375 ps input delay
   * - ``req_ready``
     - out
     - 1
     - clk
     - north
     - 375 ps output delay
   * - ``req_data``
     - in
     - 128
     - clk
     - north
     - 375 ps input delay
   * - ``res_valid``
     - out
     - 1
     - clk
     - north
     - 470 ps output delay
   * - ``res_ready``
     - in
     - 1
     - clk
     - north
     - 470 ps input delay, drives the output register's load enable
   * - ``res_data``
     - out
     - 80
     - clk
     - north
     - 470 ps output delay
   * - ``ld_valid``
     - in
     - 1
     - clk
     - west
     - 420 ps input delay
   * - ``ld_ready``
     - out
     - 1
     - clk
     - west
     - 420 ps output delay
   * - ``ld_data``
     - in
     - 256
     - clk
     - west
     - 420 ps input delay
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - south
     - 2.0 ns input delay
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - south
     - 2.0 ns input delay
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - south
     - 2.0 ns input delay
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - 2.0 ns input delay
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - 2.0 ns output delay
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - 2.0 ns output delay
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - clk, cfg_clk
     - south
     - 2.0 ns input delay in ``shift`` (10 ns clocks)
   * - ``scan_out``
     - out
     - 8
     - clk, cfg_clk
     - south
     - 2.0 ns output delay in ``shift``

Scan chains 0 to 6 run on ``clk`` and chain 7 on ``cfg_clk``. In the RTL
``scan_out`` is tied to 0 and ``scan_in`` is unread, because the chains are
stitched in layout.

Transfers
=========

On the three ``clk`` ports a transfer happens at a rising edge of ``clk``
where valid and ready are both 1. The ready that the block drives is
registered and leaves room for the beat in flight, so you may keep valid high
for back-to-back transfers. A beat that you withdraw before a transfer is not
taken. On the request and load ports the data may change while valid is high.
The block takes the word that is on the port at the transfer edge.

Request port
------------

The block takes a request at every transfer. ``req_ready`` is 0 while a tile
load is pending or in progress, while the core is in reset, and when the
4-entry request queue cannot take another request.

Result port
-----------

``res_valid`` and ``res_data`` come from the output register. Once
``res_valid`` is 1, it and ``res_data`` stay unchanged until a transfer (or a
core reset). A result is delivered exactly once, at the edge where
``res_valid`` and ``res_ready`` are both 1, and the next one can follow at the
next edge. You may drive ``res_ready`` in any pattern.

Load port
---------

A tile load starts with the first beat offered (``ld_valid`` = 1) while no
load is in progress. ``ld_ready`` is 0 while no load has started. Because
``req_ready`` is registered, a request can still be accepted at the edge where
``ld_valid`` first rises and at the next one. Such requests are accepted work.
The block finishes all accepted work (every accepted request fully computed
and no pass reading the banks) on the earlier tile, raises ``ld_ready``, and
takes exactly 512 beats, whatever gaps ``ld_valid`` leaves between them. It
then accepts requests again. A load that has started stays pending until it
has its 512 beats, even if you lower ``ld_valid`` before ``ld_ready`` rises. If
you keep ``ld_valid`` high after the last beat, the next beat starts the next
load.

Word formats
============

Request word
------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Format
   * - ``u0``
     - [23:0]
     - start u, two's complement, 12 fraction bits, cell units
   * - ``v0``
     - [47:24]
     - start v, same format
   * - ``du``
     - [71:48]
     - u step per channel, same format
   * - ``dv``
     - [95:72]
     - v step per channel, same format
   * - first channel
     - [99:96]
     - 0 to 15
   * - count
     - [104:100]
     - 0 to 31, channels first to first + count - 1, none above 15
   * - request tag
     - [116:105]
     - returned in every result of the request
   * - reserved
     - [127:117]
     - ignored

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Format
   * - real
     - [31:0]
     - two's complement, 22 fraction bits (Q10.22)
   * - imaginary
     - [63:32]
     - same format
   * - request tag
     - [79:68]
     - the request's tag
   * - channel
     - [67:64]
     - the channel of this result

Load beat
---------

Beat n (0 to 511) carries cell a = n >> 1 of four banks, banks 0 to 3 on even
beats and banks 4 to 7 on odd ones. Cell a sits at x = a mod 16 and
y = a / 16 in the tile.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat bits
     - Contents
   * - [64i + 63 : 64i], i = 0 to 3
     - word a of bank 4(n & 1) + i

A bank word holds two channels of one cell. Bank b (0 to 7) holds channels b
and b + 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank word bits
     - Contents
   * - [15:0]
     - channel b, real, Q1.15
   * - [31:16]
     - channel b, imaginary, Q1.15
   * - [47:32]
     - channel b + 8, real, Q1.15
   * - [63:48]
     - channel b + 8, imaginary, Q1.15

For example, beat 37 carries cell 18 (x = 2, y = 1) of banks 4 to 7, and its
bits [127:64] hold channels 5 and 13 of that cell.

Register port
=============

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold
all four until you see ``reg_ack``. ``reg_ack`` is high for exactly one
``cfg_clk`` cycle. In the acknowledge cycle of a read ``reg_rdata`` holds the
data, in the acknowledge cycle of a write its value carries no meaning, and in
every other cycle it is 0. You lower ``reg_req`` after ``reg_ack``, and the
block takes a new access only after it has seen ``reg_req`` low.

A ``KDATA_LO`` read or a ``KDATA_HI`` write crosses to the core, which serves
it between kernel fetches, and takes 6 to 8 ``cfg_clk`` cycles outside a reset,
or up to 9 for a write to a word of the phase pair that the core holds (see
Order and shared resources). Every other access is acknowledged within 3
cycles. Latencies count from the ``cfg_clk`` cycle in which you raise
``reg_req`` to the cycle in which ``reg_ack`` is high.

Register map
------------

Addresses are word addresses on ``reg_addr``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Addr
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 32'h4447_5202 in the second base (``dgr``, ``dgr_1200`` of release
       1.3) and in the metal-only revisions of release 1.2 (``dgr_eco1``,
       ``dgr_1200_eco1``), 32'h4447_5201 in the bases of releases 1.0 to 1.2
   * - 0x01
     - ``STATUS``
     - RO
     - [0] core idle (no request accepted or pending, no load pending or in
       progress, and every result has left the result port), [1] load
       pending or in progress, [2] tile loaded since the last core reset,
       [3] core in reset, [11:8] ``LANES``, other bits 0
   * - 0x02
     - ``ERROR``
     - RO
     - [0] channel range error (first + count > 16), [1] weight saturation
       (see Weight saturation flag), both sticky and cleared only by a core
       reset, other bits 0
   * - 0x03
     - ``KADDR``
     - RW
     - [7:0] kernel word address, incremented (modulo 256) after every
       ``KDATA_HI`` access, other bits read 0
   * - 0x04
     - ``KDATA_LO``
     - RW
     - Write: stores ``reg_wdata`` in the low staging register, without an
       SRAM access. Read: reads kernel word ``KADDR``, returns its bits [31:0]
       and stores its bits [63:32] in the high staging register.
   * - 0x05
     - ``KDATA_HI``
     - RW
     - Write: writes {``reg_wdata``, low staging} to kernel word ``KADDR``,
       then increments ``KADDR``. Read: returns the high staging register, then
       increments ``KADDR``.
   * - other
     -
     -
     - reads 0, write ignored, acknowledged

``STATUS`` and ``ERROR`` reach the register unit through synchronisers, so a
read sees a change at the ports only after a short lag. A read that you start
two ``cfg_clk`` cycles or more after one of the events below returns the new
value, unless a later event has changed the bit again. Cycles after an event
count from the ``cfg_clk`` cycle in which the event happens at the pins to the
cycle in which you raise ``reg_req``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event at the ports
     - New value
   * - transfer of a request with a count of 1 or more
     - ``STATUS[0]`` = 0
   * - ``ld_valid`` offer that starts a load
     - ``STATUS[0]`` = 0, ``STATUS[1]`` = 1
   * - transfer of the last beat of a load
     - ``STATUS[1]`` = 0, ``STATUS[2]`` = 1, and ``STATUS[0]`` = 1 if every
       result has left the result port
   * - transfer of the last result of the accepted requests while no load is
       pending
     - ``STATUS[0]`` = 1
   * - fall of ``rst_n``, rise of ``rst_n``
     - ``STATUS[3]`` = 1, ``STATUS[3]`` = 0

A request with a count of 0 can come and go without any read returning
``STATUS[0]`` = 0. ``ERROR[0]`` is set before the first result of a request
with first + count > 16 reaches the result port. A read that you start three
``cfg_clk`` cycles or more after a result of the request has left the result
port returns ``ERROR[0]`` = 1. A register reset clears ``KADDR`` and both
staging registers. It does not clear ``ERROR``.

To load the kernel, you write the start address to ``KADDR`` and then, for
every word, ``KDATA_LO`` followed by ``KDATA_HI``. To read it back, you read
``KDATA_LO`` followed by ``KDATA_HI`` for every word. The kernel layout is
given in *Dunegrass-DGR specification*, section Kernel layout.

Weight saturation flag
----------------------

An ``ID`` of 32'h4447_5202 tells you that ``ERROR[1]`` is there. In the bases
of releases 1.0 to 1.2, which read 32'h4447_5201, the bit always reads 0.

``ERROR[1]`` is set by every pass that computes a saturated tap weight, that
is a product wu[j] x wv[k] that rounds to more than 32767 (see *Dunegrass-DGR
specification*, section Weights). This happens only when both taps are -1.0
(16'h8000), so a pass sets the bit exactly when its phase pu has a tap of
16'h8000 and its phase pv has one too. A pass computes all 64 weights of its
phase pair, whether or not its taps lie inside the tile and whatever the cells
hold, so every channel that is computed on such a pair sets the bit. A request
with a count of 0 starts no pass, and channels above 15 are not computed, so
neither sets the bit.

The bit is sticky. Only a core reset clears it, and it reads 0 after a core
reset until a later pass computes a saturated weight. A register reset leaves
it as it is. The core sets the bit before the first result of the pass reaches
the result port, and the bit reaches the register unit through the same
two-flop synchroniser as ``ERROR[0]``. It therefore lags the core exactly as
``ERROR[0]`` does, and no closer timing is specified. A read that you start
three ``cfg_clk`` cycles or more after a result of the pass has left the result
port returns ``ERROR[1]`` = 1.

Order and shared resources
==========================

The table gives the outcome wherever two activities meet on one address or
resource. Where it says the order is free, a testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - tile load against accepted requests
     - Every request accepted before the load's first beat is transferred is
       computed on the earlier tile, and every request accepted after the
       load's last beat on the new tile. No request is accepted in between.
       Results of earlier requests can still leave during the load.
   * - request offered at the edge where the first load beat is offered, or
       at the next edge
     - If ``req_ready`` is 1 at that edge, the request is taken and is
       computed on the earlier tile.
   * - kernel write against passes in flight
     - A pass uses a kernel read at one time, all of it older or all of it
       newer than any one write. Requests in flight when a write is made may
       see the old or the new word, and the order is free. A request accepted
       after the write's ``reg_ack`` sees the new word. ``ERROR[1]`` follows
       the words that each pass used.
   * - kernel write against a cached phase pair
     - A write leaves the cached phase pair cached. A write to one of its
       four words also goes into the cache before the write's ``reg_ack``, so
       every pass on that pair that starts after ``reg_ack`` uses the new
       word. If you write the kernel while the core is idle (``STATUS[0]`` =
       1) and send no request until the last write is acknowledged, every
       later request sees the new kernel.
   * - kernel read against kernel fetches
     - The read is served between fetches and returns the word as it stands
       then.
   * - results of one pass
     - in lane order, oldest channel first
   * - results across passes
     - in the order in which the passes started
   * - results across requests
     - free, because channels of different requests can share a pass. The tag
       identifies each result, so give requests in flight distinct tags if you
       need to tell them apart.
   * - results within one request
     - in channel order when all its channels share one phase pair and no
       channel of another request on that pair is pending, free otherwise

Resets
======

Both resets are asynchronous and active low, and either can be asserted alone.
Each must be held low for the minimum length given in *Dunegrass-DGR
specification*, section Minimum reset length, with both clocks running. Each
pin passes through a two-flop synchroniser in each domain. A domain is in
reset from the assertion of its synchronised reset to its release, and in that
time no port of the domain takes a transfer. ``req_ready``, ``ld_ready`` and
``res_valid`` fall to 0 at the third rising edge of ``clk`` after ``rst_n``
falls, and ``reg_ack`` at the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` falls. A fall too close to the first edge for the synchroniser
to take it adds one edge. The outputs stay 0 until the synchronised reset is
released, a few cycles after the pin rises. A transfer made in the two or
three cycles between the fall of the pin and the synchronised reset is lost
with the rest of the state.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Port or state
     - Outcome of ``rst_n`` low
   * - request port
     - ``req_ready`` = 0. Requests accepted before the reset, including any
       taken in the edges before ``req_ready`` falls, are dropped and give no
       result.
   * - result port
     - ``res_valid`` = 0. Results of requests accepted before the reset may
       leave up to the edge where ``res_valid`` falls and never after it, so
       which of them you see is free.
   * - load port
     - ``ld_ready`` = 0. A load in progress ends incomplete, and the next beat
       offered after the reset is beat 0 of a new load. You must restart the
       tile from its first beat. Until a full load, the banks hold the beats
       written so far over the earlier tile. Whether a beat transferred after
       ``rst_n`` falls is written is free.
   * - kernel SRAM and cube banks
     - kept
   * - ``STATUS``, ``ERROR``
     - ``STATUS[3]`` reads 1 while the register unit's copy of the core reset
       is asserted. ``STATUS[2:0]`` and ``ERROR`` carry no meaning then.
       After the reset, ``STATUS[2]``, ``ERROR[0]`` and ``ERROR[1]`` read 0,
       and ``STATUS[0]`` reads 1 until a request or a load arrives.
   * - ``ID``, ``KADDR``, ``KDATA_LO`` write, ``KDATA_HI`` read
     - served as usual
   * - ``KDATA_LO`` read, ``KDATA_HI`` write
     - Pending or in progress, the access waits until the core is out of
       reset, and ``reg_ack`` comes once it is done. An interrupted write is
       performed again with the same word, which leaves the same contents.
       ``KADDR`` increments once.

Register reset
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Port or state
     - Outcome of ``cfg_rst_n`` low
   * - register port
     - ``reg_ack`` = 0. An access in progress is not acknowledged. You must
       lower ``reg_req`` while ``cfg_rst_n`` is low, because an access held
       across the reset is taken again as a new access on the cleared
       registers (a held ``KDATA_HI`` write would write kernel word 0).
   * - ``KADDR``, staging registers
     - 0 after the reset, so you must begin a kernel sequence cut by the reset
       again with the ``KADDR`` write
   * - kernel write in flight
     - The core drops it if it has not yet been performed. Whether the word
       was written is free.
   * - request, result and load ports
     - unaffected
   * - ``ERROR``, ``STATUS``
     - unaffected, they belong to the core

First access after a reset
--------------------------

You may hold ``req_valid`` or ``ld_valid`` high through a reset, ``reg_req``
through a core reset (but not through a register reset, see above), and any
of them from the first cycle after a reset. The block takes the held transfer
as a new one once its synchronised reset has been released. ``ld_valid`` held
through a core reset starts a load at beat 0. An ``ld_valid`` offer withdrawn
before the synchronised reset is released may or may not start a load. A
kernel access made in the first cycle after a core reset is performed once,
after the core is out of reset.
