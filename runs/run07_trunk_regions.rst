Run 07: read-select registers in the trunk zone
===============================================

Run 06 showed the page buffer's read-select group registers and the write trunk
copies placed among the bank channels, with 256-bit rows crossing the macros on
M6. ``flow/trunk_regions.tcl`` now gives each group of four banks a region in
the trunk zone above its own banks (x 38.69 to 435.81 um in four boxes at
y 171.45 to 181.17 um, band top 170.16 um plus the halo), holding both ports'
group registers and the write copy, 782 cells each, and a box above the east
group for the 514 port registers. The registers fill 30% of each box, since the
hold and repair buffers on their nets join the group. The flow ran at 4 threads
with the M6 straps at the M5 pitch, from run 05's netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Placed setup WNS, TNS at SS
     - −44.6 ps, −2.2 ns
     - −121.3 ps, −10.5 ns (312 endpoints)
   * - Trial route after placement: die above 100%, worst spot
     - 17.7%, 143%
     - 9.1%, 122%
   * - Clock tree: setup at SS, hold at FF
     - +10.6 ps, +5.1 ps
     - −73.8 ps, +0.7 ps
   * - First global route: edges short, die above 100%, worst spot
     - 166, 18.6%, 146%
     - 1, 9.4%, 121%
   * - Global route wire length
     - 3.26 M um
     - 2.81 M um
   * - Repaired and rerouted: setup at SS, hold at FF
     - −584.9 ps, −134.8 ps
     - −33.1 ps, −84.6 ps
   * - Detailed route violations, time
     - 10,290 in 23 min (8 threads)
     - 22 in 4.3 min
   * - Routed, timed on the global routes: setup at SS, hold at FF
     - −569.6 ps, −65.7 ps
     - −38.6 ps, −51.9 ps (532 endpoints)

With M6 straps at half density the same regions gave 28 violations and +1.2 ps
setup, +5.7 ps hold on the global routes; with a box fill of 0.5, 22 violations
and −52.9 ps. Placed and final slacks move by about 50 ps from one placement to
the next.

Diagnosis
---------

Every region member stays in its box from placement to routing, and the rows
now climb the channels and turn east in the trunk zone. The router's count fell
to 22, about 20 of them on M4 at y = 86.16 um, where the stacked bank macros
meet, on their channel-facing edges (pins hemmed in); run 06 had about 19 there
as well. Extraction still refuses the layout (RCX-0577, four nets), so the
routed timing comes from the global routes. The slack before the tree is worse
because the allocator, context manager, ingress and gather paths lose the cells
that now stand in the trunk zone; the worst routed setup paths are in the
gather's framer and the page buffer's port registers, and the hold misses at FF
are mostly in the gather's output skid.

Next fix
--------

A small vertical gap between the two bank rows should clear the seam
violations; hold repair after routing and a look at the framer's skid register
come next.
