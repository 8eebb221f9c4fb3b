Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a fresh clone of commit
88bd94b with an empty ``build/``. It rebuilt the base from the RTL to GDS and
its views, and ``6_final.odb`` came out byte for byte the same as run 15's (MD5
38d97d02…). The GDS differs only in the date in its header. The ECO databases
that the same clone built from it are byte for byte those of runs 16 and 17
(MD5 0fc55370… and 64be9dce…). The ECO steps printed the cells that each
changed:

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized
     - Moved
   * - ECO 1, from the base
     - 16
     - 2
     - 15
     - 4
   * - ECO 2, from ECO 1
     - 163
     - 2
     - 5
     - 2

Base revision
-------------

The base's whole run took 10,065 s (2 hours 48 minutes) at eight jobs and
ended with ``SIGNOFF OPEN``. Every check passed but the latency goal, which
stands in ``signoff/pending``:

::

   PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, bench 16/16, equiv 6/6
   PASS  crossings 5/5, coverage 3/3, rtl 6/6, lvs 7/7, placement 4/4, gatesim 24/24
   PASS  grid 7/7, electrical 13/13, parasitics 3/3, slack 36/36, corners 11/11
   PASS  macros 19/19, mutants 2/2, drc 3/3, exceptions 3/3, constrained 19/19
   PASS  clocks 16/16, sdc 21/21, power 4/4, ir 2/2, routing 5/5
   OPEN  goals        fail bench_latency_cycles: 20 (at most 17)
   SIGNOFF OPEN ustka_rfe-base (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 15's whole run (``runs/signoff_run15.rst``):
setup slack 16.054 ps and hold slack 3.307 ps, 368.36 mW, 2.3634 m of wire,
123,615 synthesized cells and a die of 148,624 um2. ``--record`` left
``runs/signoff.csv`` unchanged. The mutant survivors are the base's two
(13 and 105), and the DRC draw judged no marker on 300 of the 1,496 windows.

The project's own checks of the base then passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make cells``
     - SLVT 7.5% of the synthesized cells (at most 35%)
   * - ``make reset-check``
     - pass, no control output unknown after reset
   * - ``make floorplan-check``
     - no failure, utilization 59.4%
   * - ``make scan-flush``
     - pass, 16 chains, 409 s
   * - Clock report
     - ``clk`` register spread 47.2 ps at SS and 36.1 ps at FF, ``clk`` against
       ``ctrl_clk`` −16.1 to +4.3 ps, ingress and egress port registers 6.9 and
       12.1 ps apart at SS

The hold report counts 7,504 hold buffers, by the class of their endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
   * - Scan inputs
     - 3,512
   * - Logic inputs
     - 1,444
   * - SRAM outputs
     - 1,140
   * - Register through logic
     - 609
   * - Input ports
     - 566
   * - Registers between units
     - 181
   * - SRAM data inputs
     - 43
   * - SRAM address inputs
     - 7
   * - Between clocks
     - 1
   * - Output ports
     - 1

ECO revision
------------

The ECO revision's whole run had passed lock, size, structure, bench, equiv,
design, coverage and frozen (649 s in) when the machine running it was shut
down. That run left no verdict, and the ECO equivalence checks and scan
flushes that ``make signoff`` runs after it did not run.

The ECO half was therefore run again in its steps on a new machine, from a
checkout of the same commit with an empty ``build/``: ``make views``, ``make
eco-src build/ustka_rfe_eco2/6_final.gds``, ``make views
VIEW_BUILD=build/ustka_rfe_eco2``, then ``signoff run signoff/ustka_rfe.toml -D
variant=eco -j 8 --record`` and the ECO targets of ``make signoff``. The
databases came out byte for byte the same again (base, ECO 1 and ECO 2).

The ECO targets of ``make signoff`` passed on these databases:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1-equivalence``
     - pass, ECO 1's routed netlist equals its patched RTL with ``scan_en`` at 0
   * - ``make eco2-equivalence``
     - pass, ECO 2's routed netlist equals its patched RTL with ``scan_en`` at 0
   * - ``make eco1-scan-flush``
     - pass, 16 chains of 40,838 flops (longest 2,718), 447 s
   * - ``make eco2-scan-flush``
     - pass, 16 chains of 40,867 flops (longest 2,728), 436 s

The ECO revision's whole run then took 10,814 s (3 hours) at eight jobs and
ended with ``SIGNOFF OPEN``. Every check passed but the latency goal, as on the
base:

::

   PASS  lock 2/2, size 2/2, structure 7/7, bench 16/16, design 14/14, equiv 6/6
   PASS  coverage 3/3, frozen 6/6, rtl 6/6, gatesim 24/24, mutants 2/2, placement 4/4
   PASS  grid 7/7, crossings 5/5, power 4/4, ir 2/2, electrical 13/13, parasitics 3/3
   PASS  slack 36/36, corners 11/11, exceptions 3/3, constrained 19/19, clocks 16/16
   PASS  sdc 21/21, macros 19/19, lvs 7/7, routing 5/5, drc 3/3
   OPEN  goals        5 of 6 items passed
         fail bench_latency_cycles: 20 (at most 17)
   SIGNOFF OPEN ustka_rfe-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``: 199 cells added or
resized, setup slack 16.2 ps, hold slack 3.3 ps, 368.4 mW, 2.368 m of wire and
123,465 synthesized cells. IR drop is 1.66% on VDD and 1.74% on VSS. The
mutants give 26 of 30 over all modules and 18 of 20 in control logic, with
the survivors 0, 3, 13 and 24 of the full draw and 101 and 105 of the control
draw (``runs/signoff_eco.rst``). The DRC draw of 300 windows judged no marker
(177,190 markers in the 15 rules that stock blocks break too). The worst slack
of each mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +16.2
     - +18.1
   * - func, TT
     - +111.2
     - +9.9
   * - func, FF
     - +117.0
     - +3.3
   * - shift, SS
     - +6,535.5
     - +18.1
   * - shift, TT
     - +6,676.4
     - +9.9
   * - shift, FF
     - +6,743.9
     - +3.3

Neither revision is signed off, because only ``SIGNOFF PASS`` is. The release
bars (``--release``) were not run on either, because they fail on any open
item.
