RTL-to-netlist proof of each configuration
==========================================

The sign-off's ``rtl`` check compares the final netlist with the RTL: register by register by
proof, and over random cycles for any compare point that the proof leaves undecided. This run
asks what it proves for each released configuration, whether the outcome repeats on an unchanged
netlist, and why one point of the 1,200 MHz grade stays open.

The final netlists come from a clean checkout of commit ``28ecee7`` (release 1.4) with empty build
and home folders: ``make eco``, ``make GRADE=1200 eco`` and ``make GRADE=compact eco``. Their
routed DEF and GDS are release 1.3's for the bases and run 023's for the derivative, byte for
byte (sha256 of ``6_eco.def``: ``51856e12…``, ``50f7afb4…`` and ``55e50c79…``). The check ran
alone, each run into its own folder::

   signoff run signoff/dgr_1200.toml --only rtl --out build/rtl_checks/dgr_1200_run1

The 1,200 MHz grade's check ran three times: run 1 beside the first runs of the other two
configurations, run 2 alone, run 3 beside their second runs. The 1.0 grade and the derivative ran
twice each. Every run ended in ``PASS rtl`` and ``SIGNOFF PARTIAL`` (the other checks not run),
in 49 to 138 s and at most 1.7 GB of memory.

What each run proved
--------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - runs
     - registers' next states proved
     - outputs, macro inputs
     - clocks and edges, resets and sets
     - resting on random cycles
   * - 1.0 grade, release 1.3
     - 2
     - 8,404 of 8,404
     - 116 of 116, 675 of 675
     - 8,349 of 8,349 each
     - none
   * - 1,200 MHz grade, release 1.3
     - 3
     - 8,410 of 8,411
     - 116 of 116, 675 of 675
     - 8,349 of 8,349 each
     - ``u_scheduler.rank_q[11][1]``, 1 of 25,900 compare points; 0 differences in 64 runs of
       20,000 cycles
   * - compact derivative, release 1.4
     - 2
     - 8,407 of 8,407
     - 116 of 116, 675 of 675
     - 8,349 of 8,349 each
     - none

Every run of one configuration printed the same items and notes. The 1,200 MHz grade's, from
``report.json`` and the check's folder (runs 1, 2 and 3 alike)::

   ports: the same port bits as the RTL
   outputs: 116 of 116 outputs proved equal to the RTL
   registers: 8410 of 8411 registers' next states proved equal to the RTL
   clocks: 8349 of 8349 registers' clocks and edges proved equal to the RTL
   resets: 8349 of 8349 registers' resets and sets proved equal to the RTL
   macros: 675 of 675 macro inputs proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: compared only with scan_en = 0
   note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   note: not a full proof: 1 of 25900 compare points rest on 20000 random cycles (u_scheduler.rank_q[11][1])
   rtl/points.txt: undecided registers u_scheduler.rank_q[11][1]

The 1.0 grade's and the derivative's runs printed the first six items with their own register
counts, the first two notes, and an empty ``points.txt``. The number of registers whose next
states are compared differs between the configurations (8,404, 8,411 and 8,407), while the clocks
and resets are compared on the 8,349 flip-flops of each; the reports do not say what the
difference is made of.

Repeatability and effort
------------------------

The check hands the compare points that it has not yet closed to its solver as one
combinational miter, ``rtl/abc.aig``, and keeps what the solver leaves in ``rtl/abc.rest.aig``.
The solver's command line, from ``rtl/abc.log`` (the same in every run)::

   &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; &put; write_cex abc.cases

Both proving steps stop each satisfiability call at 3,000 conflicts, and the command line gives
no time limit. The miters' headers (objects, inputs, latches, outputs, AND nodes):

.. list-table::
   :header-rows: 1

   * - configuration
     - ``abc.aig``
     - ``abc.rest.aig``
   * - 1.0 grade
     - 14,871 / 9,325 / 0 / 8,234 / 5,546
     - 0 AND nodes left
   * - 1,200 MHz grade
     - 14,863 / 9,327 / 0 / 8,228 / 5,536
     - 226 AND nodes left (the one open point)
   * - compact derivative
     - 14,523 / 9,328 / 0 / 8,223 / 5,195
     - 0 AND nodes left

The two files differ between runs only in the solver's trailer line, which carries the time at
which it wrote them. Without that line each configuration's ``abc.aig`` and ``abc.rest.aig`` are
the same in every run (sha256 ``393f7d66…`` and ``18c5bd42…`` for the 1,200 MHz grade), and the
1,200 MHz grade's equal those of the whole sign-offs of runs 021 and 023 on the same netlist.
The outcome therefore repeats on an unchanged netlist, with or without other runs beside it. As
far as the reports show, the effort is a fixed number of conflicts for each call, and what
decides whether a point closes within it is the miter, which the check builds from the netlist
and the RTL; neither time nor the machine's load enters.

The rank sum in the RTL and in the netlists
-------------------------------------------

In the RTL (``dgr_scheduler``, selection stage) each slot's rank counts the older first members
of the group, one bit at a time, in a chain of sixteen 4-bit additions::

   rank[i] = '0;
   for (int j = 0; j < SLOTS; j++)
     rank[i] = rank[i] + {3'b0, first_q[j] & older[j][i]};

``older[i][i]`` is 0 and ``older`` is one ``earlier_q`` register for each pair of slots, taken
true or inverted, so fifteen terms of two registers each remain: 30 registers for each slot.

Synthesis builds each rank instead as a tree of full adders (``FAx1``, whose outputs ``CON`` and
``SN`` are the inverted carry and sum). ``runs/024_rank_cone.py`` lists the fan-in cone of a
register in a netlist: its cells, its source registers, and with ``--tree`` each adder and what
drives its inputs. Bit 1 of every slot's rank, in all three final netlists, has the same shape:
30 source registers (15 ``first_q`` and 15 ``earlier_q``), ten full adders with at most four in
series, 9 ``AND2``, 6 ``OR2`` on inverted terms and 10 to 19 inverters, six cells of logic deep.
The 1,200 MHz grade's open bit, from the sign-off's own export of the final netlist
(``layout/final.v`` in the check's folder)::

   register u_scheduler.rank_q[11][1] (SDFHx1_ASAP7_75t_L)
     cone cells 40, logic depth 6, adders 10, adders in series at most 4
     cells by type: AND2x2 9, FAx1 10, INVx1 14, INVx2 1, OR2x2 6
     source registers 30: u_scheduler.first_q[] 15, u_scheduler.g_slot[].g_age[].g_pair.earlier_q 15
     D = A1.SN
     A1 FAx1: A=A2.SN, B=~A7.SN, CI=A3.CON
     A2 FAx1: A=A4.CON, B=A5.CON, CI=A6.CON
     A3 FAx1: A=A6.SN, B=A5.SN, CI=A4.SN
     A4 FAx1: A=A8.SN, B=A9.SN, CI=A10.SN
     A5 FAx1: A=OR2(~first_q[1], ~earlier[1,11]), B=OR2(~first_q[2], ~earlier[2,11]), CI=OR2(~first_q[0], ~earlier[0,11])
     A6 FAx1: A=OR2(~first_q[4], ~earlier[4,11]), B=OR2(~first_q[5], ~earlier[5,11]), CI=OR2(~first_q[3], ~earlier[3,11])
     A7 FAx1: A=A9.CON, B=A8.CON, CI=A10.CON
     A8 FAx1: A=AND2(~earlier[11,14], first_q[14]), B=AND2(~earlier[11,15], first_q[15]), CI=AND2(~earlier[11,13], first_q[13])
     A9 FAx1: A=AND2(earlier[7,11], first_q[7]), B=AND2(earlier[6,11], first_q[6]), CI=AND2(earlier[8,11], first_q[8])
     A10 FAx1: A=AND2(earlier[9,11], first_q[9]), B=AND2(~earlier[11,12], first_q[12]), CI=AND2(earlier[10,11], first_q[10])

(``earlier[a,b]`` is ``g_slot[a].g_age[b].g_pair.earlier_q``; ``~`` is an inversion.) Five
adders take the terms three by three in slot order, two sum their sums, two their carries, and
``A1`` gives bit 1. The same bit of the 1.0 grade and of the derivative is the same tree of the
same terms: each adder takes the same three signals, and only the pins that they reach differ.
In the 1.0 grade (and identically in the derivative, which has the 1.0 grade's synthesis)::

     A1 FAx1: A=A2.CON, B=~A7.SN, CI=A3.SN
     A2 FAx1: A=A4.SN, B=A5.SN, CI=A6.SN
     A3 FAx1: A=A4.CON, B=A5.CON, CI=A6.CON
     A5 FAx1: A=OR2(~first_q[0], ~earlier[0,11]), B=OR2(~first_q[1], ~earlier[1,11]), CI=OR2(~first_q[2], ~earlier[2,11])
     A8 FAx1: A=AND2(earlier[7,11], first_q[7]), B=AND2(earlier[8,11], first_q[8]), CI=AND2(earlier[6,11], first_q[6])

A full adder's sum and carry are symmetric in its three inputs, so the two trees compute the same
function by the same grouping. The synthesized netlist of the 1,200 MHz grade has the same tree
for this bit as its final one. Release 1.0's open bit, ``rank_q[13][1]`` (below), is the same
tree again, with one ``AND2`` built as a ``NOR2`` of inverted inputs and one buffer.

The reports show that the open point is no different in structure from the fifteen other slots'
bit 1 in the same netlist, or from the same bit in the other configurations, all of which the
solver proved. They do not show why this one miter needs more than 3,000 conflicts. That the
order of the adders' pins, and so the miter that the check builds, decides it within the fixed
limit is an inference from the two trees above, not a measured fact.

Earlier releases
----------------

The same check, run alone on clean checkouts of the release commits:

.. list-table::
   :header-rows: 1

   * - release, commit, configuration
     - registers proved
     - resting on random cycles
   * - 1.0, ``6676c85``, ``make eco``
     - 8,344 of 8,345 (116 of 116 outputs, 675 of 675 macro inputs)
     - ``u_scheduler.rank_q[13][1]``, 1 of 25,826 compare points; 0 differences in 64 runs of
       20,000 cycles
   * - 1.1, ``2c031fb``, ``make GRADE=1200 eco``
     - 8,345 of 8,345 (116 of 116, 675 of 675)
     - none

Release 1.0's cone of ``rank_q[13][1]``::

     cone cells 41, logic depth 6, adders 10, adders in series at most 4
     cells by type: AND2x2 8, BUFx2 1, FAx1 10, INVx1 15, NOR2x1 1, OR2x2 6

Release 1.0's miter had 5,517 AND nodes and left 225. No record gives release 1.0's routed DEF a
checksum to compare with this build's (sha256 ``ec581ccf…``).

A candidate for a later release
-------------------------------

If the RTL wrote the rank sum as the adder tree that synthesis builds, the miter would hold an
equal internal point for every adder and need no search through the whole sum. This was tried in
a scratch copy of commit ``28ecee7``, outside the repository, and is not in the RTL: the rank's
chain was replaced by a function ``full_add(a, b, c)`` that returns ``{majority, a ^ b ^ c}``,
applied to the fifteen terms in slot order as five leaf adders, one adder over the sums of the
upper three, one over that sum and the lower two sums, one over the matching carries each way,
one for bit 1 and one for bits 2 and 3 (eleven adders; bit 0 is the second sum adder's sum).

.. list-table::
   :header-rows: 1

   * - scratch build
     - ``rtl`` check
     - miter (AND nodes), left
     - synthesis cells
     - the flow's setup after its last repair
   * - 1.0 grade, chain (release 1.3)
     - 8,404 of 8,404
     - 5,546, 0
     - 33,577
     - +55.1 ps
   * - 1.0 grade, adder tree
     - 8,402 of 8,402
     - 313, 0
     - 34,518
     - +67.1 ps
   * - 1,200 MHz grade, chain (release 1.3)
     - 8,410 of 8,411
     - 5,536, 226
     - 33,871
     - +29.5 ps
   * - 1,200 MHz grade, adder tree
     - 8,400 of 8,400
     - 341, 0
     - 33,951
     - +25.5 ps

In both grades synthesis built the same ten-adder tree for ``rank_q[11][1]`` from the candidate
as from the chain, with the same three terms at each leaf adder, and the check then proved every
register with a miter of 313 and 341 AND nodes instead of about 5,540. The twelve bench runs (``make sim``) passed on the candidate RTL. The 1.0 grade's synthesis
netlist grew by 941 cells. Not run on it: the other sign-off checks (bench, coverage, mutants,
timing, power) and the project's checks. A later release that takes it changes the RTL, which the lock holds frozen
today.

Other figures of the README's weak points
------------------------------------------

The README's weak points were read again against the release layouts. Besides the figures of
runs 020, 021 and 023, which they cite, these were taken from the same clean builds of
``28ecee7``:

- ``make GRADE=1200 report-classes``, routed block: ``crossbar_to_lanes worst 76.1 ps, 953
  endpoints, 0 failing, path wire mean 66.6 um, longest 135.2 um`` (run 013, release 1.1: 74.9 ps,
  mean 69 um).
- ``make report-correlation`` in each configuration, SRAM inputs, hold, extracted minus
  estimated slack, mean at SS and FF: 1.0 grade -9.0 and -7.1 ps, 1,200 MHz grade -10.3 and
  -7.4 ps, compact derivative -4.0 and -2.7 ps (602 endpoints each). The repair on the extracted
  routed block reported 27, 36 and 26 new, resized or moved cells.
- The 1,200 MHz grade's ``5_route_corridor.rpt``: the tightest window at (65.55, 28.50) um with
  M3, M5 and M7 at 96.8, 92.6 and 94.4 %, as in run 019.
- The sign-off's DRC note in run 023's whole runs: "the deck ran on 51 of the die's 252 windows"
  in both bases and "on 45 of the die's 221 windows" in the derivative.

The three first-route congestion pictures that ``make doc-images`` copies (``5_route_congestion.png``)
are byte for byte those of these builds, of release 1.3's clean build of ``6e198dc`` and of run
023's of ``d82a1b3``; runs 021 and 023 now show them with their captions.

Not checked
-----------

The solver was not run outside the check with another conflict limit, and the miter of the open
point was not taken apart. The script's cone stops at registers and ports and counts only
``FAx`` and ``HAx`` cells as adders; it failed on a register that the netlist lacks and on a
Liberty set that leaves the netlist's cells undescribed, as it must.
