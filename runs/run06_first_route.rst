Run 06: first detailed route
============================

Run 05's RTL went through placement, the clock tree and routing, with the M6
straps at half the density of the M5 straps (10.8 um pitch). This run used 8
threads, where the CI flow uses 4, so its placement differs from run 05's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at SS
     - Hold WNS at FF
   * - Placement, repaired
     - −44.6 ps, −2.2 ns
     - (before the tree)
   * - Clock tree, repaired
     - +10.6 ps, 0
     - +5.1 ps
   * - Global route, before repair
     - −983.9 ps, −267.2 ns
     - −69.9 ps
   * - Global route, repaired and rerouted
     - −584.9 ps, −55.9 ns
     - −134.8 ps
   * - Detailed route (timing on the global routes)
     - −569.6 ps, −44.8 ns
     - −65.7 ps

The global router left 166 gcell edges short of tracks, 19% of the die above
what detailed routing can fill, and 146% at (301.0, 34.2) um, in the page band.
The detailed router stopped with 10,290 violations after 23 minutes::

    4803  Short
    2647  Lef58EolKeepOut
    1029  Cut Spacing
     978  Lef58SpacingEndOfLine
     712  Metal and corner spacing
     121  Dead end, cut short, minimum area, open

Extraction refused the shorted layout (RCX-0577), so the timing of the routed
stage comes from the global routes. The worst endpoints there are the page
buffer's read-select group registers (−569.6 ps, 499 failing endpoints) and the
ingress payload register (−156.0 ps).

Diagnosis
---------

The shorts sit over the page band, where the macros block M1 to M4 and M6 is the
only horizontal signal layer. Halving the M6 strap density moved the count only
from 10,888 (an earlier trial) to 10,290, so the straps are not the cause. The
page buffer's read-select group registers gather 256-bit rows from four banks
each, and the placer puts them inside and between the bank channels, so the rows
cross the macros horizontally on M6 and detour. The long detours also explain
the group registers' setup slack.

The M6 straps went back to the M5 pitch after this run, since halving them
bought little against the router's count and thins the grid under the IR-drop
budget.

Next fix
--------

Keep the group and port registers of the read selects and the write trunk
copies in the trunk zone above the band (a fence or region for them), so that
each bank's rows climb their own channel on the vertical layers and turn east in
the trunk zone, where M2, M4 and M6 are free. This is not done yet.
