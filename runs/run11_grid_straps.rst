Run 11: M7 straps in the power grid
===================================

Run 10's whole sign-off failed its DRC check on the power grid alone:

::

   FAIL  drc  3 of 5 items passed
     fail rule/M6.W.2: 560 of 'Max. vertical width of M6 : 640nm' at (294.06, 198.56) ... stock blocks have none
     fail rule/V7.M7.EN.1: 153 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ... stock blocks have none
     note: the deck ran on 300 of the die's 1496 windows

The grid reached its M8 mesh by a via stack from each M5 strap. Each stack
left an M6 pad 0.046 um wide and 1.536 um tall across the M8 strap, which breaks
the 0.64 um width limit of M6, and its M7 pad had no enclosure of the V7 cuts.
Run 11 places 0.544 um M7 straps under each M9 strap and connects M6 to M7 and
M7 to M8, with the cuts at 0.078 um pitch, so that no stack passes a layer
without a strap. Everything else is run 10's flow and netlist, at 4 threads,
from commit 5a0c59a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Setup WNS at SS: placed before and after repair
     - −124.7 ps, +12.3 ps
     - −176.1 ps, +13.7 ps
   * - Clock tree before repair: hold WNS, TNS at FF
     - −77.2 ps, −50.9 ns
     - −92.5 ps, −104.6 ns
   * - Hold buffers of the clock tree stage
     - 8,549
     - 16,994
   * - Global route overflow
     - 0
     - 0
   * - Router violations: routing stage, repair stage
     - 53, 0
     - 0, 0
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +10.7 ps, +5.0 ps
     - +11.8 ps, +5.6 ps
   * - Standard cells, tap cells, design area
     - 164,116, 21,204, 88,254 um2
     - 174,208, 21,204, 89,203 um2

The straps take M7 tracks, so the placement came out different. Its clock tree
met more hold misses at FF before repair, and the repair added about 8,500 more
hold buffers than in run 10. The router left no violation after the routing
stage, and the repair after routing needed one round.

Sign-off checks on run 11
-------------------------

``signoff run --only drc -j 6`` passed on run 11's layout:

::

   PASS  drc          3 of 3 items passed, 2341 s
         note: the deck ran on 300 of the die's 1496 windows; --seed draws others
         note: 176343 markers lie in 15 rules that stock blocks break too, and are not judged

``signoff run --only slack,electrical,clocks,routing,grid,ir,lvs,corners,parasitics,placement,macros,power -j 3``
passed placement, grid, LVS, macros, power, IR drop, electrical, parasitics,
slack (36 of 36 items) and corners before this record was written.
Its timing reports give, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +18.5
     - +18.6
   * - func, TT
     - +111.7
     - +11.8
   * - func, FF
     - +137.8
     - +4.0
   * - shift, SS
     - +6,498.6
     - +18.6
   * - shift, TT
     - +6,655.6
     - +11.8

The verdicts of its clocks and routing checks were not in when this record was
written, so the port register skew of run 10 is not known to be mended. No
whole sign-off has run on run 11.
