Run 08: a gap between the bank rows
===================================

About 20 of run 07's 22 router violations sat on M4 at y = 86.16 um, where the
two stacked bank macros of each column meet, on their channel-facing edges: the
router could not reach the pins at those corners. The floorplan now leaves
2.16 um (``bank_row_gap``) between the two bank rows. Everything else is run 07's
flow and netlist, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Placed setup WNS, TNS at SS
     - −121.3 ps, −10.5 ns
     - −116.0 ps, −10.3 ns (348 endpoints)
   * - Clock tree: setup at SS, hold at FF
     - −73.8 ps, +0.7 ps
     - +8.3 ps, +5.0 ps
   * - Detailed route violations, time of the routing stage
     - 22, 10.5 min
     - 1 (M4 metal spacing at the egress buffer's pin), 7.4 min
   * - Extraction
     - refused (RCX-0577)
     - accepted
   * - Routed setup WNS at SS, hold WNS at FF
     - −38.6 ps, −51.9 ps (global routes)
     - +14.9 ps, +0.5 ps (extracted)

The final stage then wrote the final database, DEF, netlist and SPEF in half a
minute.

Diagnosis
---------

The seam violations were the corners of the stacked macros, not the wiring
over them. With the gap the only violation left is one M4 spacing marker on a
gather net at the egress buffer macro's pin edge, at (416.07, 290.16) um.
Setup and hold meet on extracted parasitics at both corners in the flow's own
timing; the sign-off command times the final layout itself, with its own
extraction and derates.
