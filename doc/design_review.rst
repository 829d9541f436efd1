===========================
Dunegrass-DGR design review
===========================

The plan of the block was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it. Cases
R1 to R9 come from the first round. A second round on the revised plan gave
cases S1 to S4, and the review of the spare-cell and metal-only change plan of
release 1.2 gave cases E1 to E6. The review of the second base of release 1.3,
which takes change 1 into the RTL and gates the SRAM clocks, gave cases F1 to
F3. It also recomputed the power estimate, the hold of the gate enables, the
capture of read data, the resets and the change from shift to functional mode,
and found no fault in them. Every fix below is part of *Dunegrass-DGR
specification*, and a change to the architecture is reviewed the same way.

The review of the compact derivative of the 1.0 grade (release 1.4) gave cases
G1 to G5. It moved the derivative's target from the 65 % first planned to
62 %, and recomputed the outline, the area beside the macros, the power goal,
the pins per edge and the M6 tracks over the array.

Release 1.5 changes the RTL after the freeze for one finding of a sign-off
report, case H1: the rank of each scheduler slot is written as the tree of full
adders that synthesis builds. Its review compared the new rank with the old
one register by register and judged three forms of it (run 025).

The review of release 1.6's clock structure gave cases J1 to J5. It traced the
direct buses between clock gates, the tree builder's handling of named nets and
gated branches, the SRAM leads that a tree's stages can reach, the robustness
trial's power to fail, and the places of the region drivers.

Release 1.7 changes the RTL after the freeze for one finding of the testbench's
gap run, case K1: a kernel write no longer clears the shadow kernel register
(run 028).

Release 1.8 changes the RTL after the freeze for one finding against the
latency table, case K2: a fetch no longer waits for the refresh after a kernel
write (run 029).

Cases
=====

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Case
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - On the sustained workload a pass had to wait until the lanes of the
       previous pass had been unloaded into the FIFO one a cycle, so 12 to 15
       cycles passed between groups, over the limit of 10.
     - Each lane copies its sums into its own holding register, and a pass
       starts once the result unit is sure to have room for its results, so
       passes run back to back. S1 tightened the room condition.
     - the gap check of the testbench, ``gap_rule``, ``+test=gap``, the
       sustained figure of ``+test=workload``
   * - R2
     - high
     - With ``res_ready`` registered at the pin, a drop of ``res_ready`` in the
       cycle after a transfer made the output register lose the next result
       or send one twice.
     - ``res_ready`` drives the output register's load enable directly, which
       leaves about 400 ps after its 470 ps input delay.
     - ``+test=random`` (seeds 1 and 2), the timing report of the
       ``res_ready`` path in the run records
   * - R3
     - high
     - A load started on a rise of ``ld_valid``. A source that kept it high
       after the last beat hung the block, and one that dropped it mid-tile,
       or a core reset mid-load, restarted the count at the wrong beat.
     - A load starts with the first beat offered while no load is in progress
       and ends after 512 accepted beats. After a core reset the next beat is
       beat 0 and the tile is sent again.
     - ``+test=loads``
   * - R4
     - medium
     - After an idle time the first group of a 16-channel request started
       with the few channels expanded so far, the request took three passes
       instead of two, and the sustained figure fell to about 73 %.
     - A group of fewer than ``LANES`` channels waits while its oldest
       channel's request is still being expanded, and its kernel fetch goes
       ahead. S3 bounded the wait.
     - ``FIGURE sustained_pct`` of ``+test=workload`` and its check of two
       passes per 16-channel request of one phase pair
   * - R5
     - high
     - A reset of one domain during a kernel access left the other half of
       the handshake set, or cleared it late, so a kernel word was written
       twice or corrupted.
     - Both resets are synchronised into both domains. The core drops a
       pending access on its copy of ``cfg_rst_n``, the register unit
       withdraws its request on its copy of ``rst_n`` and issues it again
       afterwards, and the minimum reset length comes from the ``cfg_clk``
       chain.
     - ``+test=resets``, ``+test=kernel``, the assertion
       ``kernel_withdrawal`` in the register unit, and the RTL and netlist
       runs from random start states
   * - R6
     - high
     - A core reset with results in the FIFO and ``res_ready`` low left the
       FIFO pointers behind closed clock gates, so the reset never reached
       them and stale results came out afterwards. At power-up the gated
       clocks were unknown.
     - Every clock gate's enable is ORed with its domain's reset, and the
       minimum reset length counts that cycle.
     - ``+test=resets`` (core reset with results waiting and with the FIFO
       full), ``scripts/reset_xcheck.sv``
   * - R7
     - medium
     - The cell limit of 100,000 would pass a netlist far above the planned
       size, and nothing bounded the delay of a crossing.
     - No change to the cell limit, a ceiling at twice the estimate because
       synthesis settings alone move the count by half. The estimate proved
       high, and ``LANES`` stays at 8, the most the specification allows.
       Each crossing gets ``set_max_delay -ignore_clock_latency`` of one
       ``clk`` period and ``set_false_path -hold``.
     - *Dunegrass-DGR specification*, section Area and outline, the run
       records, the sign-off checks of constraints and crossings
   * - R8
     - medium
     - The macros block M1 to M4, and M5 and M7 run north-south, so the
       planned crossing of the bank array on M5 to M7 did not exist. ``ld_``
       pins on M4 beside the banks met the macro blockage.
     - M6 is the only east-west layer over the array and keeps stock strap
       density there. The ``ld_`` pins are on M6 and the load port registers
       sit in the first bank channel.
     - the congestion maps of the first global route in the run records
       ``runs/021_second_base_1200.rst`` and ``runs/023_compact_release.rst``,
       ``scripts/check_floorplan.tcl`` (pin sides and layers)
   * - R9
     - medium
     - A mirrored kernel SRAM at the east edge faced its pins to the core
       boundary, and the lanes could not stand in the centre because the bank
       array takes about 91 um of the width.
     - The kernel SRAM keeps its own orientation with its pins facing west,
       the kernel register and weight unit stand at its pin edge, and the
       lanes stand east of the bank array.
     - the floorplan picture in the run records,
       ``scripts/check_floorplan.tcl`` (macro orientation and placement)
   * - S1
     - high
     - With ``LANES`` = 8, ``res_ready`` low and every channel on its own
       phase pair, each pass has one channel, in lane 0. Room counted over
       the holding registers and the FIFO together let passes go on after the
       FIFO was full, and a result overwrote the undelivered one in lane 0's
       holding register.
     - Condition (d) of the pass start rule counts the results in the FIFO,
       in the holding registers and in started passes against the 16 FIFO
       entries, so every holding register is empty when the next pass ends.
     - ``+test=holding``
   * - S2
     - high
     - With u0 = 8.0, du = 1024.0 and count 16, a 24-bit point wraps at
       channel 4 (8.0 + 4 x 1024.0 = 4104.0) back to 8.0, so channel 4 reads
       the cells of channel 0 instead of zero far outside the tile.
     - Points are 28 bits (Q16.12), which holds u0 + 15 du exactly, and the
       origin is clamped to [-8, 16].
     - ``+test=malformed``
   * - S3
     - medium
     - A 16-channel request of 16 different phase pairs starts to expand 2
       cycles before a pass's last tap. The next group, its oldest channel
       alone, waits for the whole expansion and starts well over 10 cycles
       after that last tap.
     - A deadline armed at the last tap ends the wait for expansion in time
       for the group's first tap to meet the gap.
     - ``+test=gap``, ``gap_rule``, the gap check of the testbench
   * - S4
     - medium
     - A core reset came while the acknowledge of a kernel read was crossing
       to the register unit. The reset changed the core's read data, and the
       register unit returned the changed value in ``reg_rdata``.
     - ``kernel_read_data`` has no reset, and its gate enable is left out of
       the reset OR, so it keeps the word through a core reset.
     - ``+test=resets``, ``+test=kernel``
   * - E1
     - high
     - The planned status bit flagged saturation of the lanes' accumulators,
       which never saturate, so no stimulus could set it and a mutant tying
       it to 0 would survive.
     - ``ERROR[1]`` flags a tap weight above 32767, which two taps of -1.0
       give; ``ID`` moves to 32'h4447_5202.
     - the saturation test (``+test=malformed +then=saturation``) and the
       end-of-run check of the testbench, with coverage and mutants. Change 1
       is now in the RTL of the second base, so these run on the base's
       bench.
   * - E2
     - high
     - A patch copied as whole fan-in cones of the new registers ran to
       hundreds of gates, and sweeping dead base gates removed cells.
     - The patch is cut at base registers and at two nets that equal the
       patched RTL's, 23 gates, and dead gates stay.
     - In release 1.2, ``frozen`` in the sign-off of both metal-only
       revisions with no cell added, removed, moved or resized, and
       ``equiv`` and ``rtl`` on the patched design. The second base holds the
       change in its RTL and needs no patch. Release 1.2's commit still
       builds it.
   * - E3
     - high
     - A new path that taps a critical net and crosses the die to one flag
       flop cannot be closed in metal.
     - The flag is registered beside the weight unit's rounding and gathered
       into the sticky flop one cycle later; every new endpoint is budgeted
       before routing.
     - In release 1.2, the change's new-path report at SS and FF and the
       slack and lane loops in its sign-off. In the second base the flag is
       part of the RTL and is timed with the rest of the block in both
       grades.
   * - E4
     - medium
     - Spare flops set dont_touch stop the clock tree build.
     - Only logic spares are dont_touch; spare flops hang on their clock
       region's tree as *Dunegrass-DGR specification*, section Spare cells,
       gives, and spares are held FIRM.
     - ``make spare-report`` after every stage (``runs/015_spare_cells.rst``)
   * - E5
     - high
     - An ECO that reused the repair recipe added and moved cells and fill.
     - The change's stage runs no repair, filler removal or refill; delay
       would come only from spare delay cells.
     - In release 1.2, hold at FF in both modes and ``frozen`` in the
       change's sign-off. The second base has no metal-change stage.
   * - E6
     - low
     - A spare flop at a chain's end, later used as a synchroniser's first
       stage, would end a chain on a first stage.
     - Spare flops are stitched away from both chain ends.
     - the spare report's chain check and ``make check-scan`` on the base of
       both grades
   * - F1
     - high
     - With the register gates' ``ICGx1_ASAP7_75t_L`` as SRAM clock gates,
       the gate would take 159 ps at SS and 72 ps at FF into the 25 fF SRAM
       clock pin, with about 325 ps of output slew. The SRAM's clock lead at FF
       would fall from about 50 ps to 1 to 13 ps, and the SRAM input hold
       would need the roughly 600 hold cells of run 008 again. The tree stage,
       which took the SRAM clock pins off before the build, would also leave
       the gate as an ordinary sink.
     - The SRAM gates are ``ICGx4_ASAP7_75t_L`` behind
       ``dgr_sram_clock_gate`` (about 62 ps at SS and 31 ps at FF, 86 ps
       slew). The tree stage takes each gate's clock pin off before the build,
       hangs it where the SRAM's buffer hung, and reports the lead of every
       SRAM at SS and FF.
     - the tree stage's lead report for all nine SRAMs at SS and FF, held
       near 50 ps at FF; hold at FF on the SRAM input pins
       (``make report-srams``) and hold cells by class
       (``make report-hold-classes``) in both grades against release 1.2, in
       run 020 (1.0 grade) and run 021 (1,200 MHz grade)
   * - F2
     - medium
     - Change 1's flag flops on the weight unit's gated clocks miss a
       saturation on the last tap of a pass. A kernel holds 0x8000 only at
       tap 7 of phase 99 and one request uses phase pair (99, 99), so only tap
       63 saturates. After the pass ``round_valid`` falls and the gate gives
       no more edges, so behind the product gate ``clip_q`` never samples tap
       63, and behind the copy gate ``clipped_q`` waits for the next pass. The
       testbench's last-tap lag trial on channel 15 fails, with ``ERROR[1]``
       never read as 1.
     - ``clip_q`` and ``clipped_q`` run on the ungated ``clk``.
     - the saturation test with its last-tap lag trial, on the RTL and on the
       netlists of both grades (sign-off's ``bench`` and ``gatesim``)
   * - F3
     - low
     - Registering each bank's write enable a cycle earlier, to feed its gate
       straight from a flop, needs flops that sample the ``ld_valid`` pin
       through an AND, up to eight of them over the bank array. They sit on
       the 420 ps input budget, need hold padding, and fall outside the check
       of the port registers' clock spread.
     - The write term of each gate's enable comes through the bank-select
       gate from the load control's existing registers. Its clock-gating
       check keeps 192.5 ps of setup at SS and 467.5 ps at FF at 833.3 ps
       (run 021), less than the 400 ps first estimated, because the gate
       checks at its early clock pin.
     - setup and hold of every SRAM gate's enable in the sign-off timing of
       both grades, listed in run 020 (1.0 grade) and run 021 (1,200 MHz
       grade)
   * - G1
     - high
     - The outline of the statement of work is fixed at 56 % and the slice is
       accepted from it. A derivative at another outline would break that
       target, and the floorplan check, which holds utilization to 56 %, would
       fail on it.
     - The bases keep the statement's outline, unchanged, and stay the
       product. The derivative is a configuration of its own
       (``GRADE=compact``) with its outline goal in its limits and its own
       targets in the floorplan, utilization and footprint checks.
     - both bases' sign-off and floorplan check at the head; the derivative's
       floorplan check against its own core, die goal and array row, in
       ``make ci`` and in run 023
   * - G2
     - high
     - At 65 % the column between the array and the kernel SRAM would hold
       about 4,100 um2 of cells in 5,960 um2 (68 %), and a centred array would
       leave the request band 17.8 um high. Scaling run 019's tightest window
       (85.7 %) with that density gives about 109 %, so no clean first route,
       while about 1,470 um2 beside the kernel SRAM stay empty.
     - Target 62 % (die 20,492 um2). The array stands 56 rows above the core
       edge, so the request band keeps its height, the channel mouths are
       kept clear 3 um past each side, and the register unit, its
       synchronisers and the kernel unit are guided below the kernel SRAM.
       About 460 um2, not 1,000, stand beside the kernel SRAM, because every
       larger unit tried there left a hot spot (run 022).
     - ``make report-fields`` at placement and routed, and the corridor
       report's tightest windows in the lane column (79.3 %) and the request
       band (85.8 %) at the first global route, in runs 022 and 023
   * - G3
     - medium
     - An array turned so that its channels run east-west needs R90 or R270
       macros, which the rows forbid, and would turn the macros' M4 supply
       pins parallel to the M5 straps that reach them.
     - Only R0, MX, MY and R180 are used. The alternatives tried were the
       kernel SRAM at the north or south edge (run 022); both lost setup and
       left overflow, so the bases' arrangement stays.
     - the floorplan check's macro orientation item, and sign-off's grid
       check of the M5 straps over every macro
   * - G4
     - low
     - The plan's core of 2,907 sites did not follow the grade's rounding, and
       the array is 85.06 um high, not 86.
     - Recomputed by the rule at 62 %: 2,976 sites by 458 rows, 160.704 x
       123.660 um, die 162.864 x 125.820 um.
     - the floorplan check's outline item and the die-area goal of the
       derivative's limits
   * - G5
     - medium
     - The bases copy their pins from ``views/dgr.lef`` and check
       ``views/*.lef`` against their build, so a derivative abstract written
       there, or a shared script change, would move the bases' pins or fail
       their view check.
     - The derivative's settings stand in ``flow/compact.tcl``, its products
       in ``build/dgr_compact`` and its views in ``views/dgr_compact``. Every
       shared setting keeps the bases' value as its default.
     - both bases rebuilt from the head with their final DEF and GDS equal to
       release 1.3's byte for byte, and both bases' sign-off with their view
       and footprint checks (run 023)
   * - H1
     - medium
     - The sign-off's ``rtl`` check proved 8,410 of the 1,200 MHz grade's
       8,411 registers and rested ``u_scheduler.rank_q[11][1]`` on random
       cycles. The RTL summed each rank as a chain of one-bit additions and
       synthesis built a tree of full adders, so the check's miter had no
       equal point inside the sum and its solver stopped at 3,000 conflicts
       (run 024). A netlist that is not proven equal to its RTL at every
       register is not ready to hand off.
     - Each slot's rank is written as the tree of eleven full adders that
       synthesis builds. Function, ports, outline, pins, constraints and
       limits are unchanged. Of three forms judged, only this one closed the
       proof of every configuration and routed the 1,200 MHz grade without
       overflow.
     - ``make equiv-scheduler`` (every register of the scheduler paired with
       release 1.4's and proved equal) and its self-test on a wrong rank; the
       ``rtl`` check of the whole sign-off of each configuration, with no
       point resting on random cycles (run 025)

   * - J1
     - high
     - The pass gate loads the lane registers of the issuing pass (136 bits),
       which feed the result unit's tag registers (128) and the crossbar's
       selects (32) with no logic between. With the request band, the result
       unit and the lanes in three regions, 160 to 264 bus bits cross regions,
       where only the root buffer is shared.
     - One control region holds the request queue, point generator,
       scheduler, pass gate and result unit. The tree stage lists every
       direct bus between clock groups (hold slack at FF under 30 ps with ideal
       clocks) by region, and names each crossing with its hold slack at FF.
     - the tree stage's bus list and crossings, and the hold cells between
       clock gates by pair on the routed block of every configuration
       (``make report-hold-classes``, runs 026 and 027)
   * - J2
     - high
     - The tree builder takes no latency aim, a net left out of a build keeps
       no tree if it lies behind a gate, and balancing gated branches across
       separate nets was not shown. In the compact derivative the lane region
       needs one more stage than the weight region.
     - Every gated net is built first and every region net and ``cfg_clk``
       after, in a second call, which balances each region with the time
       behind its gates: one call for both left the regions' registers 115 to
       150 ps apart at SS. The regions' arrivals are measured after the build
       and the early drivers padded, the padding counting in the insertion.
     - the tree stage's report of each region's arrival, padding, insertion and
       skew at SS and FF, and its check, in all three configurations (runs 026
       and 027)
   * - J3
     - medium
     - The leads that a tree's stages reach lie up to 20 ps apart, wider than
       a 45 to 60 ps window, and routing costs about 4 ps more.
     - The window is 45 to 80 ps on the routed block with no hold cell on an
       SRAM input. The stage tries every depth up to the region driver,
       directly and behind three trim buffers, and aims at 54 ps at FF.
     - ``make report-srams`` on the routed block of every configuration, and
       the hold cells on SRAM inputs (runs 026 and 027)
   * - J4
     - medium
     - A trial of the structure with release 1.4's scheduler in the 1.0 grade
       could not fail, since that netlist already had 38 cells between clock
       gates, and a count at the tree stage misses the cells that later stages
       add.
     - The 1,200 MHz grade and the compact derivative are built with release
       1.4's scheduler, each with the flow's placement seed and one other, to
       the repaired routed block, and counted there.
     - the tables of the four trial builds in runs 026 and 027
   * - J5
     - medium
     - The bank region's centroid falls on a pair of SRAMs, so a driver placed
       there would be moved after its wire was matched, or overlap the macro.
     - Each trunk cell goes to the free site nearest its aim, clear of macros,
       halos, channel-mouth blockages and fixed cells, and stays fixed from
       then on.
     - the tree stage's check that no trunk cell moved or was resized, its
       ``check_placement``, and ``make check-clock-structure-bad``, which moves
       a driver by one site and must fail (runs 026 and 027)
   * - K1
     - high
     - A kernel write cleared the shadow kernel register whatever its
       address. A partial group whose kernel was ready while it waited for
       the gap deadline then fetched it again (6 cycles) and missed its start
       at T + 9, so its first tap came 11 to 16 cycles after the last tap
       against the requirements' 10. The results were right.
     - A write leaves the shadow valid. A write to one of the four words that
       the shadow holds is followed by a refresh, a read of the same address
       into each shadow word that holds it, and is acknowledged once the
       shadow holds the new word. A fetch that falls due in the refresh
       cycle takes that cycle instead and the refresh is dropped (case K2),
       so a waiting group's kernel is ready by T + 8.
     - ``+test=gap`` with its 48 kernel writes against a waiting group and
       ``gap_rule``; the kernel write bench
       (``tests/dgr_kernel_write_tb.sv``) and its fault
       ``tests/faults/kernel_refresh_lost.patch``; the whole sign-off of each
       configuration (runs 028 and 029)
   * - K2
     - high
     - A write to a word of the cached pair held a waiting fetch of another
       pair in its own cycle and in the refresh cycle after it, so a request
       behind that fetch gave its result two cycles late, against the
       latency table's one cycle for a pending kernel access. The results
       were right.
     - A fetch no longer waits for a refresh. A fetch wanted in the refresh
       cycle takes the memory cycle, the refresh read is dropped and the
       write is acknowledged as a plain write; the fetch replaces the whole
       shadow with words read after the write. An access delays a fetch by
       one cycle at most.
     - the kernel write bench's sweep of a write to a cached word, a read and
       a write to another word across the fetch of a request, and its fault
       ``tests/faults/kernel_fetch_held_by_refresh.patch``; ``+test=gap``; the
       whole sign-off of each configuration (run 029)

Checks
======

The cases above are covered by these checks. Runs named ``+test=...`` are runs
of the top-level testbench (``tb/dgr_tb.sv``), whose run list is kept in
``design.json``. Every run is also made on the RTL (``make sim-random``) and on
the synthesized and routed netlists, from three random start states and from
all ones.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - What it exercises
   * - ``+test=workload``
     - 64 requests of 16 channels on a fresh pair each, the sustained figure
       and two passes per request
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random requests under random ``res_ready``, every result expected
       exactly once
   * - ``+test=loads``
     - tiles back to back with ``ld_valid`` held high, random gaps, requests
       around a load, a core reset in mid-load and a full reload
   * - ``+test=malformed +then=saturation``
     - count 0, first + count > 16, the wrap case, far points and supports
       partly outside the tile; then the saturation test: ``ID`` and
       ``ERROR`` after both resets, kernels with -1.0 in u only, in v only and
       in both, ``ERROR[1]`` kept across passes, tile loads, kernel writes and
       a register reset and cleared only by a core reset, and the read lag of
       ``ERROR[1]`` against ``ERROR[0]`` on channel 15, with the saturating
       tap first or last in its pass
   * - ``+test=extremes``
     - full-scale and -1.0 kernel taps and cells, saturated weights and
       rounding ties
   * - ``+test=kernel``
     - kernel write and read-back of all words, ``STATUS``, and kernel writes
       during compute
   * - ``+test=resets``
     - each reset alone and both together in traffic, a reset in every cycle
       of a kernel write and read with and without passes running, and a
       kernel read-back
   * - ``+test=holding``
     - ``res_ready`` low while one-channel passes queue up
   * - ``+test=gap``
     - a request of sixteen phase pairs arriving around the end of a pass,
       then 48 trials of a ``KDATA_HI`` write at a swept delay while a
       partial group waits for its deadline
   * - gap check of the testbench
     - the gap between passes, in every run
   * - assertion ``gap_rule`` in the scheduler
     - the gap between passes, in the RTL
   * - kernel write bench ``tests/dgr_kernel_write_tb.sv`` (``+seed=1``,
       ``+seed=2``), run by the sign-off's coverage and mutant checks
     - a write to each word of the cached phase pair, and to both words of a
       pair of one phase, with the block idle, among running passes, among
       passes held by the result port and at the pair's fetch, with every
       request accepted after ``reg_ack`` judged against the new word, and
       writes one address bit beside the pair; then a write to a word of the
       cached pair, a read and a write to a word of no held pair, each raised
       in 61 trials half a ``clk`` cycle apart across the fetch of a
       one-channel request on the idle block, with the request's result
       allowed one cycle more than with no access. It fails when the refresh
       no longer loads shadow word 1
       (``tests/faults/kernel_refresh_lost.patch``) and when a fetch waits for
       the refresh (``tests/faults/kernel_fetch_held_by_refresh.patch``).
   * - assertion ``kernel_withdrawal`` in the register unit
     - no kernel request in the ``cfg_clk`` cycle after a core reset is seen,
       which the ports cannot show. ``+test=resets`` fails on it when the
       withdrawal is removed (``tests/faults/kernel_withdrawal.patch``).
   * - ``scripts/reset_xcheck.sv`` (``make check-xcheck``)
     - both resets from an unknown state, then every output checked for
       unknown values through a kernel write, a tile load and a request
   * - ``scripts/check_floorplan.tcl`` (``make floorplan-check``)
     - macro placement and orientation, halos, pin sides and layers, routing
       layers and scan chains
   * - lead report of the clock tree stage (``make cts``)
     - the clock lead of every SRAM over the registers that launch its
       inputs, at SS and FF
   * - ``make report-srams``
     - setup and hold at every SRAM's input pins, at the registers that
       capture its read data and at every SRAM clock gate's enable, on the
       routed block at SS and FF
   * - ``make report-hold-classes`` and ``make check-hold-classes``
     - hold cells sorted by the class of endpoint that they serve, by pair of
       clock groups and of clock regions, and checked against the bars of 60
       between clock gates, 60 on scan jumps between groups and 650 in all
   * - clock structure check of the clock tree stage (``make cts``,
       ``make check-clock-structure`` and ``make check-clock-structure-bad``)
     - every register and SRAM gate below its own region's driver, the trunk
       unmoved and unresized since it was wired, and the regions' mean
       arrivals within 10 ps at SS and FF; the same check on a driver moved by
       one site and on a register hung below another region, which must fail
   * - scan join report of the clock tree stage (``make cts``)
     - the joins between clock groups and the paths inside groups that lie
       under the hold margin at FF in shift, as stitched and as ordered
       again by the built tree, and each chain's predicted joins and wire
   * - ``make equiv-scheduler`` and ``make equiv-scheduler-selftest``
     - the scheduler against release 1.4's, register by register, and the
       same proof against a rank that counts one slot twice and another not
       at all, which must end in a difference
   * - run records in ``runs/``
     - reports of synthesis, placement, routing and timing

The assertions in the core judge nothing while the core reset is asserted,
and nothing before the clock edge after the first core reset has been sampled,
so a random start state cannot trip them. From then on they check as before.
Synthesis leaves every assertion out.
