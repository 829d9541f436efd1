===========================
Dunegrass-DGR specification
===========================

The Dunegrass-DGR slice degrids visibilities for a radio-imaging accelerator.
It holds a tile of 16 x 16 cells for sixteen frequency channels in eight cube
banks, and a separable convolution kernel of 128 phases in a ninth SRAM. You
send it requests, each naming a start point and a per-channel step in the uv
plane for up to sixteen channels. The block forms a point for every channel,
groups channels that share a kernel phase pair, and convolves the 8 x 8
neighbourhood of each point with the kernel. ``LANES`` multiply-accumulate
lanes (8 in this block, 4 to 8 allowed) work on one group at a time, one tap
per cycle, so a pass of 64 cycles gives up to ``LANES`` complex results.

The block runs at 937.5 ps (1.0667 GHz) and is hardened in ASAP7 as one flat
macro, ``dgr``, with nine ``fakeram_256x64`` SRAMs. A second grade of the same
block runs at 833.3 ps (1.2 GHz), as described under *The 1,200 MHz grade*. Its
ports, word formats and transfer rules are given in *Dunegrass-DGR interface*.
This document fixes the function bit for bit, the pass control, the resets, and
the physical plan with its budgets. It describes the second base of both
grades (release 1.3), which holds the weight saturation flag in its RTL and
gates the clock of every SRAM. *Releases* tells it from the earlier bases and
from the metal-only revisions of release 1.2.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - request queue
     - Holds 4 requests behind the registered request port.
   * - point generator
     - Expands one request at a time, one channel a cycle, into the window.
   * - window and scheduler
     - Keeps up to 16 pending channels in fixed slots ordered by an age
       matrix, forms the next group and starts passes.
   * - kernel unit
     - Owns the kernel SRAM, fills the shadow kernel register with four reads,
       and serves register-port accesses between these fetches.
   * - weight unit
     - Forms one tap weight a cycle from the active kernel register,
       broadcasts it to every lane, and flags a saturated weight.
   * - bank units (8)
     - Write the load stream into the cube banks, address them from each
       channel's origin and the tap counter, mask taps outside the tile, and
       register the channel's 32-bit half of the read word.
   * - crossbar
     - Gives each lane the bank of its channel, registered at the lane.
   * - lanes (``LANES``)
     - Multiply cell by weight, round, and accumulate with saturation.
   * - result unit
     - Holds each lane's sums, drains them through a 16-entry FIFO to the
       result port, and reports room for the next pass.
   * - register unit
     - Runs on ``cfg_clk`` and holds identification, status, error flags, the
       kernel address and the kernel staging registers.

Arithmetic
==========

Every value is two's complement. ``sext28`` and ``sext32`` sign-extend to 28 and
32 bits. ``sat16`` and ``sat32`` clip to [-2^15, 2^15 - 1] and
[-2^31, 2^31 - 1]. Rounding is round half to even after an arithmetic shift,
written ``rne(x, s)``::

   y    = x >>> s
   r    = x mod 2^s
   half = 2^(s-1)
   if r > half, or r == half and y is odd, then y = y + 1

The request fields ``u0``, ``v0``, ``du`` and ``dv`` are 24 bits with 12
fraction bits, in cell units. Their positions in the request word and the cell
format in the bank words are given in *Dunegrass-DGR interface*, sections
Request word and Load beat.

Channels and points
-------------------

For i = 0, 1, ..., count - 1, the request gives channel c = first + i, as long
as c is at most 15. The point of channel c is computed in 28 bits with 12
fraction bits (Q16.12)::

   u = sext28(u0) + i * sext28(du)
   v = sext28(v0) + i * sext28(dv)

Because every 24-bit field is at most 2^23 in magnitude, u0 + 15 du is at most
2^27 in magnitude and the sum never wraps. A 24-bit sum would wrap a far
channel back into the tile.

Phases and support
------------------

The kernel phases are the top seven fraction bits, truncated: pu = u[11:5] and
pv = v[11:5], each 0 to 127. The support origin is the integer part minus
three, ox = u[27:12] - 3 and oy = v[27:12] - 3 (signed, so the integer part is
the floor of the point). Tap (j, k), with j and k from 0 to 7, reads the cell at
x = ox + j, y = oy + k of the channel's tile. A tap whose x or y lies outside 0
to 15 reads zero, and its bank's chip enable stays low.

The point generator clamps each origin to [-8, 16] and passes it on as a 6-bit
signed value. Clamping keeps every tap's decision, because an origin of -8 or
less puts all eight taps below 0 and one of 16 or more puts them all above 15.
A point far outside the tile therefore gives a zero result.

Kernel layout
-------------

The kernel SRAM holds 128 phases of eight signed Q1.15 taps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kernel word
     - Contents
   * - 2p
     - taps 0 to 3 of phase p
   * - 2p + 1
     - taps 4 to 7 of phase p
   * - tap t within its word
     - bits [16(t mod 4) + 15 : 16(t mod 4)]

A pass uses wu[0..7], the taps of phase pu, and wv[0..7], the taps of phase
pv. Both come from the same table.

Weights
-------

Taps are numbered t = 8k + j (t = 0 to 63, j the fast index) and are issued in
that order. The weight of tap t is::

   w = sat16(rne(wu[j] * wv[k], 15))

The product is 32 bits. Only (-32768) * (-32768) rounds to 32768, which
saturates to 32767 and sets the sticky flag ``ERROR[1]`` (see Weight
saturation flag).

Lanes
-----

Each lane multiplies the cell of its channel by the weight and rounds the
32-bit product to 24 bits (Q2.22)::

   pr = rne(cell_re * w, 8)
   pi = rne(cell_im * w, 8)

At tap 0 the accumulators are loaded with acc_re = sext32(pr) and
acc_im = sext32(pi). At taps 1 to 63 they become acc_re = sat32(acc_re +
sext32(pr)) and acc_im = sat32(acc_im + sext32(pi)). Because saturation acts at
every add, the sum depends on the order of the taps, and the accumulate must
finish in one cycle. The result is acc_re and acc_im after tap 63, in Q10.22.

Accumulator headroom
--------------------

The largest product magnitude is 2^15 x 2^15 = 2^30, so the magnitude of pr
and pi is at most 2^22 at every tap, and that of each accumulator at most
64 x 2^22 = 2^28, a factor of 8 below 2^31.
Saturation can therefore never act, whatever the tile and kernel hold. It is
built as specified, and its branch is excluded from coverage for this reason.

Weight saturation flag
----------------------

``ERROR[1]`` records that a tap weight has saturated since the last core
reset. It watches the weights rather than the accumulators, because the
accumulators cannot saturate (see Accumulator headroom). The rule as you see it
at the register port is given in *Dunegrass-DGR interface*, section Weight
saturation flag.

The weight unit forms the flag beside its product register. ``clip_q`` is set
for one cycle by each valid weight whose rounded product is above 32767, which
is bit 16 clear and bit 15 set in the 17-bit rounded value, and the sticky
``clipped_q`` takes it in one cycle later. Both flops run on the ungated
``clk`` and are cleared by ``core_reset`` alone. Behind a gate that follows
``round_valid``, a saturation on the last tap of a pass would never be
sampled, or would wait for the next pass (see *Dunegrass-DGR design review*,
case F2). ``clipped_q`` crosses to ``cfg_clk`` as the fifth bit of the status
synchroniser, beside the range error, and the register unit returns it as
``ERROR[1]``.

Pass control
============

Requests and the window
-----------------------

Requests enter a 4-entry queue behind the registered request port. The point
generator takes one request at a time and writes one channel a cycle into the
window. The point generator writes a channel into the window whenever fewer
than 16 channels are pending there, so a channel waits in the point generator
only while the window holds 16. The window has 16 fixed slots, and an age
matrix records which of any two slots was filled first. A slot holds the channel number, its phase pair,
its clamped origins, its request tag, and whether its request is still being
expanded.

Groups
------

The next group takes the phase pair of the oldest channel in the window and up
to ``LANES`` - 1 more channels of that pair, oldest first, with at most one
channel per bank (channel mod 8), because a bank serves one lane per tap. Lanes
are assigned in age order, so lane 0 gets the oldest channel and the valid
lanes are contiguous from lane 0.

The pair is fixed at once, in the cycle after the previous pass starts or when
a channel enters an empty window, so it is known while the current pass runs.
The members are picked from the window over four pipeline stages, so a channel
of the pair joins the group if it enters the window at least four cycles
before the pass starts.

The kernel unit reads the pair's kernel into the shadow kernel register with
four SRAM reads. The fetch is skipped when the shadow already holds that pair.

Pass start rule
---------------

A pass starts only when all four conditions hold:

(a) Its kernel is ready in the shadow register, which becomes the active
    register at the start.
(b) The previous pass is issuing or has issued its last tap (tap 63).
(c) No tile load is in progress. A load that is pending waits for the passes
    instead.
(d) The results in the FIFO, in the holding registers and in passes already
    started number at most 16, the depth of the FIFO. A result in the output
    register is not counted.

Once started, a pass never stalls. Condition (d) makes sure that every holding
register of the previous pass has drained before the new pass ends, so none is
overwritten. A weaker condition that counts holding registers and FIFO
together fails when passes of one channel each put every result into lane 0
(see *Dunegrass-DGR design review*, case S1).

Results
-------

Tap 0 loads the accumulators instead of adding, so the lanes need no clearing
between passes. In the cycle after a lane's last accumulate, its sums are
copied into the lane's own holding register. The result unit drains the holding
registers one a cycle, lowest lane first and oldest pass first, into the
16-entry FIFO, which feeds the output register. ``res_ready`` drives the output
register's load enable directly, without a flop. Results therefore leave in
pass order and, within a pass, in lane order.

Latency
-------

The table gives the pipeline's timing at ``LANES`` = 8. Cycle counts are from
the named event to the next, and the lower rows count from the cycle in which
a tap is issued.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - From and to
     - Cycles
   * - request accepted at the pins to its first channel in the window (queue
       and point generator idle)
     - 4
   * - group's phase pair fixed to ``kernel_ready``
     - 6, or 7 with a register-port kernel access pending
   * - pass start to the issue of tap 0
     - 1
   * - issue of a tap to its accumulate
     - 6
   * - issue of the last tap to the load of the holding registers
     - 7
   * - issue of the last tap to ``res_valid``, with the FIFO and output
       register empty
     - 10

Passes run back to back, with tap 0 of the next pass in the cycle after tap
63, when the next group's kernel is ready in time.

Gap between passes
------------------

Whenever a channel is pending in the window in the cycle of a pass's last tap,
condition (d) holds and no load is in progress, the next pass issues its first
tap at most 10 cycles after that last tap. The assertion ``gap_rule`` in the
scheduler checks this, and the testbench checks it in every run.

Partial groups
--------------

A group of fewer than ``LANES`` channels does not start while the point
generator is still expanding the request that holds its oldest channel,
because more channels of its pair may still come. It also waits until no
channel has entered the window for four cycles, so that the member pipeline
has seen every channel. Its kernel fetch goes ahead: the pair is fixed by
T + 1 at the latest (T as below), the fetch takes six cycles and a kernel
access delays it by one cycle at most, so the kernel is ready by T + 8. A
kernel write while the group waits leaves its kernel ready (see Kernel access).

A deadline ends the wait. It is armed in the cycle of a pass's last tap
(cycle T) when a channel is pending and no pass starts in that cycle, and it
expires at T + 9. The waiting group then starts, subject to conditions (a) to
(d), and its first tap comes at T + 10.

Once a group's wait has ended, it starts in the first cycle in which conditions
(a) to (d) hold.

A 16-channel request whose channels share one phase pair takes exactly two
passes at ``LANES`` = 8 when no other channel of that pair is pending, unless
the deadline starts its first group with fewer than eight channels while the
request is still being expanded, which gives three passes.

Throughput
----------

The peak is one result per 64 / ``LANES`` cycles, which is one per 8 cycles or
133 million results per second at ``LANES`` = 8. On 16-channel requests of one
phase pair each, with a new pair every request, each request takes two passes.
With every first tap at the gap limit, passes start 63 + 10 = 73 cycles apart
and the block still reaches 64 / 73 = 88 % of peak. The point generator needs
16 cycles for such a request against 128 cycles of passes, and the result port
one cycle per result against eight, so neither limits the rate.

The workload test prints ``FIGURE sustained_pct N`` with
N = 100 x results x 64 / (``LANES`` x cycles), counting the cycles from the
first request accepted after a tile load to the last result. The
specification's limit is 75.

Tile loads
==========

A load writes all eight cube banks in 512 beats of 256 bits. It waits until
every accepted request has been fully computed and no pass is reading the
banks, so compute stalls only for the load. Every request is computed on the
last tile loaded before it was accepted. The bank contents before the first
load are undefined. The beat order and the rules at the load port are given in
*Dunegrass-DGR interface*, section Load port.

Kernel access
=============

The register unit reaches the kernel SRAM through a four-phase level handshake
across the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Signal
     - Owner
     - Use
   * - ``kernel_request``
     - register unit
     - raised for one access, crosses through ``dgr_sync``
   * - ``kernel_write``, ``kernel_address[7:0]``, ``kernel_write_data[63:0]``
     - register unit
     - held stable from the raise of the request until the acknowledge is
       seen low, so they cross as qualified data
   * - ``kernel_acknowledge``
     - core
     - crosses back through ``dgr_sync``
   * - ``kernel_read_data[63:0]``
     - core
     - held stable while the acknowledge is up, and has no reset

The core performs the access when its synchronised request is 1, its
acknowledge is 0 and no read of a kernel fetch is in flight, and then raises
the acknowledge. When the access and a new fetch are ready in the same cycle,
the access goes first. It lowers the acknowledge when the synchronised request
is 0. The register unit completes the access (``reg_ack``, read data captured,
``KADDR`` incremented) only when it sees the synchronised acknowledge while its
request is up. It then lowers the request, and raises the next one only after
it has seen the acknowledge low.

A kernel write leaves the shadow register valid. When the written address is
one of the four words that the shadow holds, the core follows the write with a
refresh: in the next cycle it reads the same address again and puts the word
into each shadow word that holds it (two when the pair's two phases are
equal), and it raises the acknowledge once the shadow holds the new word. The
refresh runs to its end through a register reset, as the write does, so the
shadow never falls behind the SRAM. A write never lands between the four reads
of one fetch, and the active register takes the shadow only at a pass start,
so every pass uses a kernel read at one time. When a fetch is due in the
refresh cycle, the fetch takes that cycle and the refresh is dropped, because
the fetch replaces the whole shadow with words read after the write. The write
is then acknowledged as a plain write. An access thus delays a fetch by one
cycle at most.

Register map
============

The register unit runs on ``cfg_clk``. Its six registers are listed below, and
their addresses, bit fields and access rules are given in *Dunegrass-DGR
interface*, section Register map.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Purpose
   * - ``ID``
     - constant identification, which tells a revision with ``ERROR[1]``
       from one without (see Releases)
   * - ``STATUS``
     - core idle, load pending or in progress, tile loaded, core in reset,
       ``LANES``
   * - ``ERROR``
     - sticky channel range error and sticky weight saturation
   * - ``KADDR``
     - kernel word address, incremented after each ``KDATA_HI`` access
   * - ``KDATA_LO``
     - low half of a kernel word, whose read reads the SRAM
   * - ``KDATA_HI``
     - high half of a kernel word, whose write writes the SRAM

``STATUS`` and ``ERROR`` bits come from the core through ``dgr_sync``. They
change slowly against ``cfg_clk``, so a read may see a change late, within the
bounds given in *Dunegrass-DGR interface*, section Register map.

Errors and limits
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Behaviour
   * - first + count > 16 (count 17 to 31 included)
     - Channels up to 15 are computed and ``ERROR[0]`` is set. It stays set
       until a core reset.
   * - count = 0
     - The request is accepted and gives no result.
   * - point far outside the tile
     - Every tap reads zero and the result is zero.
   * - weight (-32768) x (-32768)
     - saturates to 32767 and sets ``ERROR[1]``, which stays set until a core
       reset
   * - accumulator overflow
     - cannot occur (see Accumulator headroom)
   * - request before the first tile load
     - computed on undefined bank contents
   * - reserved request bits [127:117]
     - ignored
   * - unused register address
     - reads 0, write ignored, acknowledged

Clocks and crossings
====================

``clk`` (937.5 ps) drives everything but the register unit, which runs on
``cfg_clk`` (4.0 ns, asynchronous to ``clk``). The only crossings are listed
below. Each one is constrained with ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period and ``set_false_path -hold``, because the synchronisers and
the held data make them independent of the clock relation.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Crossing
     - Direction
     - Method
   * - ``kernel_request``
     - cfg_clk to clk
     - ``dgr_sync``
   * - ``kernel_acknowledge``
     - clk to cfg_clk
     - ``dgr_sync``
   * - kernel address, write flag, write data
     - cfg_clk to clk
     - held stable, qualified by the request
   * - kernel read data
     - clk to cfg_clk
     - held stable, qualified by the acknowledge
   * - ``STATUS`` and ``ERROR`` bits
     - clk to cfg_clk
     - ``dgr_sync``, quasi-static
   * - ``rst_n``, ``cfg_rst_n``
     - pin to both domains
     - ``dgr_sync`` in each domain

Resets
======

Each reset pin is synchronised into both domains by ``dgr_sync`` (two plain
flops taking the raw pin level). Every internal reset is an active-high
synchronous reset, because the ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Copy in ``clk``
     - Copy in ``cfg_clk``
   * - ``rst_n``
     - ``core_reset``
     - ``core_reset_cfg`` (register unit)
   * - ``cfg_rst_n``
     - ``cfg_reset_core`` (kernel unit)
     - ``cfg_reset``

Every clock gate's enable is ORed with its domain's reset, so the reset
reaches registers behind closed gates. The one register exception is
``kernel_read_data``, which has no reset and whose gate enable is not ORed
with the reset. It keeps its value through a core reset, because a read's
acknowledge may still be crossing when the reset comes. The SRAM clock gates
are not ORed with the reset either, because the SRAMs have no reset state and
their gates follow their accesses alone.

Core reset alone
----------------

``rst_n`` clears the request queue, the point generator, the window, the pass
control, the lanes, the holding registers, the result FIFO and output
register, the load beat counter, the error flags and the status. The kernel SRAM
and the cube banks keep their contents. A tile interrupted mid-load is
incomplete, and the next beat is beat 0.

A kernel access that is pending or in progress waits. The register unit
withdraws its request while ``core_reset_cfg`` is asserted and raises it again
once the core is out of reset and the synchronised acknowledge is 0. An
interrupted write is then performed again with the same word, and
``reg_ack`` comes only when the SRAM access is done.

Register reset alone
--------------------

``cfg_rst_n`` clears the register unit (``KADDR``, the staging registers and
the handshake). The core drops a pending kernel access on ``cfg_reset_core``
and clears its acknowledge. Request, result and load traffic goes on
undisturbed. The register port registers ``reg_req`` without a reset, so an
access that is held across the reset is taken again as a new access after it,
on the cleared ``KADDR`` and staging registers.

A domain is in reset from the assertion of its synchronised reset to its
release, and in that time no port of the domain takes a transfer. The visible
behaviour is given in *Dunegrass-DGR interface*, section Resets.

Minimum reset length
--------------------

Each of ``rst_n`` and ``cfg_rst_n`` must be held low for at least 20 ns, with
both clocks running. The length comes from the longer chain, which runs in
``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - cfg_clk periods
   * - pin sampled by the first synchroniser stage
     - 1
   * - two synchroniser stages
     - 2
   * - forced gate enable and synchronous reset
     - 1
   * - withdrawal of a kernel request seen by the core before the core leaves
       reset
     - 1
   * - total (5 x 4.0 ns)
     - 5

The same chain takes four ``clk`` cycles (3.75 ns) in the core.

Test
====

The block has full scan with the ASAP7 scan flops, which have a QN output only.
``SCAN_CHAINS`` = 8. Chains 0 to 6 hold ``clk`` flops and chain 7 holds the
``cfg_clk`` flops, so no chain needs a lockup latch. The chains are stitched
after the first global placement, clock region by clock region (see Clock
plan), then clock group by clock group, then by place. Within a chain, the
flops behind one clock gate (or on the ungated clock) follow each other, and
only the joins between these groups see the skew between branches of the tree.
The seven ``clk`` chains cross between regions only where the region order
demands it, three times in all. Once the clock tree stands, and before its
timing repair, the tree stage orders each chain's runs of one clock group
again within each stretch of one region: every join's hold slack at FF is
predicted from the two clock pins' early and late arrivals, the clock path
that they share and the join's length, and the runs are laid in the order and
direction of least cost, each join costing its length and 5 um for every ps by
which its predicted slack falls short of 16 ps. Each chain keeps its flops, its two ends and its regions' order. No
chain ends on the first stage of a synchroniser. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread.
``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate through a buffer tree of its own. The chain lengths are given in
*Dunegrass-DGR integration notes*, section Scan.

In the ``shift`` mode every clock runs at 10 ns and ``scan_en`` is held at 1 by
case analysis. In ``func`` it is held at 0.

Sizes and margins
=================

Area and outline
----------------

The core is a rectangle of 1.3 : 1, wider than tall, sized so that the standard
cells after scan insertion and the nine macros fill 56 % of it. Its area is
(standard-cell area after scan + macro area) / 0.56, its width is rounded to
whole sites and its height to whole rows, and the die adds a margin on each
side. The outline was fixed at the first synthesis of the frozen RTL.

The RTL is frozen at commit ``ec2a14a``, and the outline with it: a core of
169.074 x 130.140 um (22,003 um2) at 55.97 % and a die of 171.234 x 132.300 um
(22,654 um2). The floorplan script keeps these figures whatever a later
synthesis gives. A later RTL change needs a reason from a report, a review or a
failing test. The second base changes the RTL for the reasons given under
Weight saturation flag and SRAM clocks, and keeps this outline.

The specification allows at most 100,000 cells and at most eight lanes.
``LANES`` stays at 8. The plan's 50,000 placed cells was an estimate, and the
block at eight lanes places about 35,000 before the clock tree, and 39,474
after clock-tree synthesis, hold repair and port buffering.

.. list-table:: Sizes at the first synthesis and placement of the frozen RTL
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - ``LANES``
     - 8
   * - cells after synthesis, the nine SRAMs included
     - 33,497
   * - flip-flops (scan cells)
     - 8,345
   * - clock gates
     - 151
   * - standard-cell area before scan (um2)
     - 5,387
   * - standard-cell area after scan (um2)
     - 5,995
   * - macro area, nine SRAMs of 16.72 x 42.0 um (um2)
     - 6,320
   * - core width x height (um)
     - 169.074 x 130.140
   * - core area (um2)
     - 22,003
   * - utilization of the core
     - 55.97 %
   * - aspect ratio of the core
     - 1.299
   * - die width x height (um)
     - 171.234 x 132.300
   * - margin between core and die (um)
     - 1.08
   * - placed standard cells
     - 35,182
   * - tap cells
     - 3,140

Outline of the compact derivative
---------------------------------

The compact derivative (``dgr_compact``, release 1.4) follows the same rule at
62 % instead of 56 %. From the frozen RTL's first synthesis, 5,995 um2 of
standard cells after scan and 6,320 um2 of macros give a core of 2,976 sites by
458 rows, 160.704 x 123.660 um (19,873 um2, 61.97 %, 1.300 : 1), and with the
same 1.08 um margin a die of 162.864 x 125.820 um (20,492 um2), 9.5 % below
the bases' die. Its limits hold the die to at most 20,492 um2. The macros do
not shrink, so the standard cells lose 14 % of the area that the macros leave
them: 12,835 um2 of free core (outside the macros and their halos) against
14,965 um2 in the bases.

Port budgets
------------

The port delays are those of the specification's limits. Inputs are driven by
a ``BUFx2_ASAP7_75t_L`` and outputs carry 5 fF. The time left inside the block
is the period less the port delay, and the setup uncertainty of 28 ps comes
off that.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 18 24

   * - Ports
     - Period (ps)
     - Port delay (ps)
     - Left in block (ps)
     - Left after uncertainty (ps)
   * - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - 937.5
     - 375
     - 562.5
     - 534.5
   * - ``res_valid``, ``res_data`` out
     - 937.5
     - 470
     - 467.5
     - 439.5
   * - ``res_ready`` in
     - 937.5
     - 470
     - 467.5
     - 439.5
   * - ``ld_valid``, ``ld_data`` in, ``ld_ready`` out
     - 937.5
     - 420
     - 517.5
     - 489.5
   * - ``reg_*``
     - 4000
     - 2000
     - 2000
     - 1972
   * - ``scan_in``, ``scan_out`` (shift)
     - 10000
     - 2000
     - 8000
     - 7972

Every output comes straight from a flop and every input but ``res_ready`` goes
straight into one, so each budget holds one wire and its buffers. The
``res_ready`` path is the tight one. After the flop's setup it leaves about
400 ps for the wire from the north edge, the output register's load enable and
the FIFO pop, so that logic is kept to a few gates. The ``ld_`` registers sit
about 20 um in from the west edge, in the first bank channel.

SRAM timing
-----------

The SRAM has a typical view only, so its figures are derated by 10 % and every
timing figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Typical (ps)
     - Derated (ps)
     - Left in the cycle (ps)
   * - clock to read data
     - 218
     - 240
     - 669.5
   * - setup of address, enable and data
     - 50
     - 55
     - 854.5
   * - hold
     - 50
     - 55
     -

After the read data (937.5 - 240 - 28 = 669.5 ps) there is room for the wire
into the bank unit and at most a 2:1 select before the read register. Ahead of
the macro (937.5 - 55 - 28 = 854.5 ps) there is room for the address and chip
enable logic from the origin and the tap counter.

Logic depth
-----------

Each register-to-register stage holds about 600 ps of logic at SS, which is 20
to 25 gate levels in LVT. The multipliers are pipelined, with partial products
and compression in one stage and the final addition in the next, and the
rounding goes with the accumulate input. The accumulate (32-bit add and
saturation) is one cycle and is the critical loop, so its inputs come straight
from registers. There are 2 x ``LANES`` such loops (16 at ``LANES`` = 8), and
the run records give the worst path of every lane with its slack and Vt mix.

The 1,200 MHz grade
-------------------

A chip that feeds its slices from 9,600 MT/s LPDDR5X runs ``clk`` at 833.3 ps
(1.2 GHz). The grade is the same RTL, floorplan, pins and supply pins. Its port
delays stay in picoseconds, so the time left inside the block shrinks by the
104.2 ps that the period loses, and each crossing and reset bound is one
period of 833.3 ps. The SRAMs are taken at 3.4 mW each for the drop analysis,
3 mW scaled with the clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports or path
     - Budget (ps)
     - Left in block (ps)
     - Left after uncertainty (ps)
   * - ``req_valid``, ``req_data`` in, ``req_ready`` out
     - 375
     - 458.3
     - 430.3
   * - ``res_valid``, ``res_data`` out, ``res_ready`` in
     - 470
     - 363.3
     - 335.3
   * - ``ld_valid``, ``ld_data`` in, ``ld_ready`` out
     - 420
     - 413.3
     - 385.3
   * - SRAM read data to its register
     - 240 (derated clock to data)
     - 593.3
     - 565.3
   * - logic to an SRAM input
     - 55 (derated setup)
     - 778.3
     - 750.3

Each register-to-register stage then holds about 500 ps of logic at SS. The
``res_ready`` path is the tightest, with about 300 ps after the flop's setup for
the wire from the north edge and the load enable. The accumulate loops close in
one cycle with the lane loop's cells in SLVT where the repair needs them, and
no RTL change is made for the grade.


Static IR drop
--------------

The specification allows a static drop of 3 % of 0.63 V, which is 18.9 mV, on
each rail (VDD and VSS). Each SRAM is taken at 3 mW, which is 4.8 mA at
0.63 V. The nine SRAMs draw 27 mW (42.9 mA), of which 38.1 mA is in the bank
array in the west half, fed through the M5 straps to the macros' M4 supply
pins. The standard cells are taken at the power of the sustained workload run.

Vt mix
------

LVT cells are used without limit. SLVT cells may make up at most 35 % of the
cells and are meant for the accumulate loops and the ``res_ready`` path. The
register clock gates are the LVT ``ICGx1_ASAP7_75t_L`` and the SRAM clock gates
the LVT ``ICGx4_ASAP7_75t_L``.

Power
-----

Power is measured by sign-off's power check on the final netlist with its
parasitics, over the testbench's workload run (``+test=workload``), and adds
the specification's allowance of 3.0 mW for each SRAM. The second base must
draw at most 50.2 mW in the 1.0 grade (937.5 ps) and 56.4 mW in the
1,200 MHz grade, 20 % below the 62.8 mW and 70.5 mW of release 1.2's bases.
The bounds are goals on ``power_mw`` in the sign-off configuration of each
grade. Every power figure rests on the SRAM's typical-only view and is an
estimate.

The saving has to come from the SRAM clocks. The SRAM's Liberty view charges
1.345 pJ on every edge of its clock, rising and falling, whatever ``ce_in``
holds. In release 1.2 each of the nine clock pins therefore drew
2 x 1.345 pJ x 1,066.7 MHz = 2.87 mW (3.23 mW at 1,200 MHz), about 26 mW of
the 62.8 mW. About 60 to 70 % of the banks' clock-pin energy and over 95 % of
the kernel memory's falls in cycles with no access, so gating each SRAM's
clock with its access (see SRAM clocks) is expected to save some 16 to 19 mW
in the 1.0 grade and 18 to 22 mW in the 1,200 MHz grade, against the 12.6 mW
and 14.1 mW that the bounds ask. The measured figures of the second base are
in run 020 (1.0 grade) and run 021 (1,200 MHz grade). Other power is recovered
only where the report by unit and kind shows it, and never at the cost of a
timing target.

``make power-report`` divides each grade's power at the workload into its
phases (kernel load, tile load, compute and waiting), from time windows of the
same simulation, with each phase's share of the cycles, its mean power and its
energy, so that the accelerator can budget 32 slices that are not always
computing. It also gives the power by unit and kind.

Floorplan
=========

::

              north: req_* (west half)              res_* (east half)
        +------------------------------------------------------------------+
        |  request queue, point generator, window         result unit     |
  west  |  +----+    +----+ +----+    +----+                       +----+  |
  ld_*  |  | B0 | ch | B1 | | B2 | ch | B3 |  crossbar   lanes      |    |  |
  on M6 |  +----+    +----+ +----+    +----+              weight    | K  |  |
        |  +----+    +----+ +----+    +----+              kernel    |    |  |
        |  | B4 | ch | B5 | | B6 | ch | B7 |  crossbar   lanes      +----+  |
        |  +----+    +----+ +----+    +----+                              |
        |  register unit, synchronisers, clock entry                      |
        +------------------------------------------------------------------+
              south: reg_*, clk, cfg_clk, rst_n, cfg_rst_n, scan_*

The eight cube banks stand as two rows of four in the west of the core. Each
pair faces a shared vertical channel (``ch``) of about 12 um, which holds the
bank units of both. The two rows are set four cell rows (1.08 um) apart, so
that the lowest read-data pin of an upper bank, which lies just above its lower
edge, can be reached. In the placed floorplan the gap is 1.056 um, because the
macro positions are rounded to a 48 nm grid. The array takes
4 x 16.72 + 2 x 12 = 91 um of the width and about 2 x 42.0 + 1.1 = 85 um of
the height, so the crossbar and the lanes stand in the strip east of it, with
the weight unit beside them to keep the weight broadcast short. The kernel
SRAM (``K``) stands at the east core edge with the kernel register and the
weight unit against its pin edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Macro
     - Orientation
     - Pin edge faces
   * - B0, B2, B4, B6
     - mirrored about the y axis
     - east, into the channel
   * - B1, B3, B5, B7
     - own orientation
     - west, into the channel
   * - K
     - own orientation
     - west, towards the weight unit

Every macro keeps a halo of placement blockage, and the mouths of the channels
get soft blockage where the placer would crowd them.

Floorplan of the compact derivative
-----------------------------------

The compact derivative keeps the bases' arrangement and orientations: the 2 x 4
bank array at the west edge, its pairs facing their 12 um channels, and the
kernel SRAM at the middle of the east edge. Three things differ, each planned
by field from the bases' placed cell area by unit (``make report-fields``):

* The array stands 56 rows (15.1 um) above the core edge instead of being
  centred, so that the request band north of it is 23.5 um high, about as in
  the bases (22.6 um), and the band under the array, which holds two lanes and
  part of the crossbar, takes the whole loss of height (15.1 um against
  22.4 um).
* The soft blockages at the channel mouths reach 3 um past each side of the
  channel, where the read buses turn out of it under the corner of the bank.
* The register unit, its synchronisers and the kernel unit are guided into the
  field below the kernel SRAM, over the register port, during global
  placement.

.. list-table:: Cell area and density by field after placement, 1.0 grade
   (release 1.3) against the compact derivative
   :header-rows: 1
   :widths: 34 22 22 22

   * - Field
     - Free area, base / compact (um2)
     - Cells, base (um2)
     - Cells, compact (um2)
   * - request band, north of the array
     - 1,987 / 2,061
     - 961 (48 %)
     - 1,072 (52 %)
   * - band under the array
     - 1,969 / 1,305
     - 660 (34 %)
     - 488 (37 %)
   * - bank channels
     - 1,701 / 1,701
     - 699 (41 %)
     - 718 (42 %)
   * - lane column, between the array and the kernel SRAM
     - 7,867 / 6,433
     - 4,021 (51 %)
     - 3,601 (56 %)
   * - above and below the kernel SRAM
     - 1,442 / 1,334
     - 74 (5 %)
     - 462 (35 %)
   * - whole core
     - 14,965 / 12,835
     - 6,415 (43 %)
     - 6,342 (49 %)

About 460 um2 of cells stand beside the kernel SRAM, not the 1,000 um2 first
planned. The result queue, half of it, a lane or the result unit's output stage
guided into the field above the SRAM each left a hot spot in the first global
route or cost setup, while the lane column at 56 % keeps its tightest window
(79 % of the tracks over all layers) below the request band's (86 %). The
pins keep release 1.0's layers, shapes and order: those on the north and south
edges move with the die's width, and the ``ld_`` pins keep their place beside
the array. The attempts are recorded in ``runs/022_compact_floorplan.rst``.

Routing layers
--------------

Signals route on M1 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Layer
     - Direction
     - Use over the bank array
   * - M1 to M4
     - mixed
     - blocked by the macros
   * - M5
     - north-south
     - power straps to the macros' M4 supply pins, signals
   * - M6
     - east-west
     - the only east-west layer, carries the load stream over the first column
       and the read data east to the crossbar
   * - M7
     - north-south
     - signals, and narrow straps that lift the grid from M6 to M8
   * - M8, M9
     - 
     - power only

Because M6 is the only way across the array, its straps stay at stock density
there, which takes about an eighth of its tracks. At most about 300 east-west
wires cross any column of the array (258 load wires over the first column, 256
read-data bits over the last), against about 1,300 M6 tracks over the 85 um of
the array, so the layer is used to about a quarter. The ``ld_`` pins beside the
banks are on M6, because M4 pins there would meet the macros' blockage.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps (M5 also over the macros, to
reach their M4 supply pins), narrow M7 straps between M6 and M8, and M8 and M9
for power only. The block's supply pins are its M9 straps.

Clock plan
==========

The ``clk`` tree enters at the south edge and is gated throughout. Each
enabled register group has its own clock gate behind ``dgr_clock_gate``, whose
test enable is ``scan_en``. Each SRAM has a gate of its own, hung on the
register tree ahead of the registers that drive and capture the SRAM, as
described under SRAM clocks. In ``dgr_compact`` the spare flops of each region
hang below a gate of their own, as described under Spare cells. The port
registers at the west, north and south edges are clocked within 47 ps (5 % of
the period) of their mean arrival, because the port budgets assume they share
one clock time. ``cfg_clk`` has a small tree of its own for the register unit
near the south edge.

The ``clk`` sinks fall into four clock regions, which follow the floorplan's
fields and the data flow.

.. list-table:: Clock regions
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Units
   * - ``banks``
     - the bank units with their SRAMs, the load control and the ``ld_`` port
       registers
   * - ``lanes``
     - the MAC lanes and the crossbar
   * - ``weights``
     - the weight unit, the kernel unit with its SRAM, the kernel request
       synchroniser and the tap counter and stage flags of the engine
   * - ``control``
     - the request queue, point generator, scheduler, pass gate with the lane
       registers of the issuing pass, result unit, the ``req_`` port registers
       and the core reset synchronisers

A clock gate's group takes the region of the gate, and an ungated register
its own. The pass gate loads the lane registers, which feed the result unit's
tags and the crossbar's selects with no logic between, so the first two stand
in one region. The crossbar's selects, its reads from the banks and the weight
broadcast cross between regions by design.

The top of the tree is a trunk. A root buffer beside the ``clk`` pin drives one
repeater for each region, and each repeater drives the region's driver, which
stands at the free place nearest the centroid of the region's registers. Every
branch from the root to a driver has two stages and the same wire length, and
its repeater stands outside the bank array. Below each driver the tree is built
to the region's registers and gates, and gates that exchange a direct bus of
four or more bits hang below a buffer of their own, so that their clock paths
part only below it. The drivers of the regions that arrive early are padded
with buffers until the regions' mean register arrivals lie within 10 ps of
each other at SS and FF. The trunk is fixed once it is wired, and no later
step moves or resizes it.

SRAM clocks
-----------

Each SRAM is clocked through its own gate, ``dgr_sram_clock_gate`` inside
``dgr_sram_256x64``, which is enabled in exactly the cycles in which the macro
is accessed. The enable is the macro's ``ce``. In a bank it is the registered
read enable or the write enable, which comes from the load control's registered
beat through the bank-select gate, and in the kernel unit it is
``memory_enable``. The macro keeps ``ce_in`` as well. The test enable is
``scan_en``, so that every macro clock runs in ``shift``. Read data is taken
only in the cycle after an access, and the macro's outputs hold between
accesses whether its clock stops or not, so the gates change the power and not
the function.

The gate is an ``ICGx4_ASAP7_75t_L``. The register gates' ``ICGx1_ASAP7_75t_L``
would take about 159 ps at SS and 72 ps at FF into the SRAM's 25 fF clock pin,
with about 325 ps of output slew, beyond the range in which the SRAM's view is
characterised. The x4 takes about 62 ps and 31 ps with 86 ps of slew, within
about 10 ps of the clock buffer that it replaces. These delays rest on the
typical-only SRAM view and are estimates.

The clock tree stage takes each gate's clock pin off before the tree is built.
It then hangs the pin in the tree of the SRAM's clock region and places the
gate beside the SRAM's clock pin. It tries every net from the branch of the
region's leaf buffer nearest the pin up to the region's driver, directly and
behind each of three trim buffers (``sram_clock_trim_N``), and keeps the lead
at FF over the SRAM's input registers that lies nearest to 54 ps within 45 to
80 ps: 50 ps of input hold and the 4 ps that the lead loses from the tree stage
to the routed block.
The lead comes out of input setup, which keeps over 190 ps at SS, and the
read path gains it. The stage reports the lead of every SRAM at SS and FF.

The gate checks its enable at its own clock pin, which is early, the more so
where a trim buffer feeds it from a stage higher. The enable comes from
registers with only a few gates between, and keeps about 190 ps of setup at
SS at 833.3 ps. No new register samples the ``ld_`` pins for it (see
*Dunegrass-DGR design review*, case F3).

Releases
========

Release 1.0 was the first base of the 1.0 grade (``dgr``) and release 1.1 added
the 1,200 MHz grade (``dgr_1200``) on the same footprint. Release 1.2 put spare
cells into the base of both grades and carried change 1, ``ERROR[1]`` with
``ID`` 32'h4447_5202, as a metal-only revision of each grade (``dgr_eco1`` and
``dgr_1200_eco1``), wired from spare cells on the routed base. Release 1.3 has
no metal-change stage, so those revisions are built from release 1.2's commit
(``cad9534``).

Release 1.3 is the second base of both grades, built from one RTL that holds
change 1 in its RTL and model and gates the clock of every SRAM. Its function
and register map are those of the metal-only revisions, so it reads the same
``ID``. It keeps release 1.0's die, pins, supply pins and LEF footprint, every
target of both grades and the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Release
     - ``ID``
     - ``ERROR[1]``
     - SRAM clocks
   * - 1.0 to 1.2, bases
     - 32'h4447_5201
     - reads 0
     - buffered
   * - 1.2, metal-only revisions
     - 32'h4447_5202
     - weight saturation
     - buffered
   * - 1.3, second base
     - 32'h4447_5202
     - weight saturation
     - gated

Release 1.4 adds the compact derivative of the 1.0 grade (``dgr_compact``):
release 1.3's RTL, clock, ports, modes and constraints in the smaller outline
given under Outline of the compact derivative, with its own abstract and
timing models. The two bases of release 1.3 are unchanged.

Spare cells
-----------

The spare cells stay in both grades, so that the second base can be mended in
metal as well. They take about 2 % of the standard-cell area, in small
clusters on a regular grid that is denser over the lanes, the weight unit, the
result unit and the register unit. Their inputs are tied and their outputs
open. Logic spares are kept from optimization by every later stage. Spare flops
sit in the scan chains away from both ends and take the clock region of the
nearest register along their chain. In the bases they hang on the ungated
branch of that region, so that using one changes neither a clock tree nor a
chain. In ``dgr_compact`` they hang below one clock gate per region,
``clk_spare_gate_REGION``, which ``scan_en`` and the core reset open, so they
shift in scan and draw no clock power in mission mode; a metal-only change
that uses one must first move its clock pin onto a branch of its region's tree.
``make spare-report`` counts the spares by type and place after each stage.
