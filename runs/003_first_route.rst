First route: violations between the bank rows
=============================================

The first pass through the clock tree, routing and finishing ran on the placement of run 002.
The clock tree, repair and routing converged, but detailed routing left seven violations on
M4, all at the line where the two bank rows met.

::

   clk tree latency 264 to 284 ps, skew 19.6 ps
   cfg_clk tree latency 162 to 174 ps, skew 11 ps
   first global route: 5,228 tracks of overflow, cleared to 0
   detailed route: 7 violations
   worst setup slack +61.5 ps (func, SS), hold +6.6 ps

The two bank rows abutted at y = 66.048 um. The lowest read-data pin of an upper bank
(``rd_out[0]``) lies 48 nm above its bottom edge, so its M4 wire had to pass over the top edge of
the bank below, which is obstructed. The violations stood at x = 17.8, 29.8, 63.2 and 75.2 um,
one pair for each column.

The rows now stand four cell rows (1.08 um) apart, and the pins can be reached from the gap.
Sign-off also found ``rst_n``, ``cfg_rst_n`` and ``res_ready`` without a port buffer, so every
port is buffered after placement. Run 004 has the result.
