Run 31: both ECOs on run 30
===========================

Both ECO patches were brought onto the RTL of run 30 with the same function
(commit dbad2bf): only their context and line numbers changed, each was applied
by three-way merge onto the revision before it, and the case files that
``model/gen_cases.py`` writes from each patched copy equal the patched ones byte
for byte. eco-lint and eco-bench pass with both patches, and eco-bench with the
first alone. ``make eco1 eco2`` at commit d3bd13e then built both revisions from
run 30's routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added, removed, resized, moved
     - 17, 2, 2, 0
     - 210, 3, 16, 0
   * - Added or resized of 300, moved of 1,000
     - 19, 0
     - 226, 0
   * - Clock tree cells changed
     - 0 of 3,632
     - 0 of 3,632
   * - Setup at SS after the first route, after repair, flow's extraction
     - -10.5 ps, +0.5 ps
     - -279.8 ps, +0.3 ps
   * - Hold at SS and FF
     - +10.0 ps, +6.6 ps
     - +10.2 ps, +8.0 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0

::

   eco: 19 cells added or resized of 300, 0 moved of 1000
   eco after: ss, setup WNS 0.5 ps TNS 0.0 ps (0 endpoints), hold WNS 10.0 ps TNS 0.0 ps (0 endpoints)
   eco after: ff, setup WNS 142.0 ps TNS 0.0 ps (0 endpoints), hold WNS 6.6 ps TNS 0.0 ps (0 endpoints)
   eco: 226 cells added or resized of 300, 0 moved of 1000
   eco after: ss, setup WNS 0.3 ps TNS 0.0 ps (0 endpoints), hold WNS 10.2 ps TNS 0.0 ps (0 endpoints)
   eco after: ff, setup WNS 142.0 ps TNS 0.0 ps (0 endpoints), hold WNS 8.0 ps TNS 0.0 ps (0 endpoints)

ECO 2 closed at its first try, with 74 of its 300 cells left, where run 29 took
three tries and left 5. After its first route it missed setup by 279.8 ps on
28 ends; the repair freed the 296 cells of the paths of the 46 ends under its
10 ps setup aim and met setup. Both routed netlists are equivalent to their
patched RTL (``make eco1-equivalence eco2-equivalence``), the scan flush passes
after each ECO, and the ECO revision's hand-off views are built.

The ECO stage aims hold at 4 ps at FF, below the 8 ps that the base's hold pad
stage gives, and ECO 1 leaves an end at 6.6 ps there.

Sign-off
--------

``signoff run signoff/ustka_rfe.toml -D variant=eco --only
frozen,parasitics,slack,electrical,corners -j 4`` on run 31 passed every item,
in 70 minutes, beside the base's whole sign-off:

::

   PASS  frozen       6 of 6 items passed, 446 s
   PASS  electrical   13 of 13 items passed, 4148 s
   PASS  parasitics   3 of 3 items passed, 4160 s
   PASS  slack        36 of 36 items passed, 4176 s
   PASS  corners      11 of 11 items passed, 4178 s
   figures: period_ns=0.7407 setup_slack_ns=0.005879 hold_slack_ns=0.001867

Setup reads 5.6 ps better than the flow's extraction, and hold 1.9 ps above the
bound. The crossing report on that extraction (``make crossing-report
CROSSING_BUILD=build/ustka_rfe_eco2
CROSSING_SPEF=build/signoff/eco_timing/parasitics/SS.spef``) gives the phase
error allowed between ``clk`` and ``ctrl_clk`` in *Ustka-RFE integration
notes*, section *Clocks*:

::

   from      to        corner    setup ps    hold ps   paths
   clk       ctrl_clk  ss           200.1       50.0     129
   clk       ctrl_clk  ff           356.3       27.0     129
   ctrl_clk  clk       ss            40.8       76.5      85
   ctrl_clk  clk       ff           371.6        4.2      85

``signoff run signoff/ustka_rfe.toml -D variant=eco --only
lock,design,bench,coverage,mutants -j 2`` passed every item on the ECO
revision's RTL (both patches on that of commit 55bc637):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 1866 s
   figures: bench_ingress_cycles_1500=47 bench_egress_cycles_1500=47 bench_latency_cycles=20

Its mutant draw, of the patched RTL, left mutants 0, 1, 4 and 13 of all modules
and 98 and 109 of control logic: 0 inverts bit 12 of the IPv6 address term of
the gather's header sum (``rfe_gather_header``), 4 holds the reset value of the
verify pass's ``last_2`` (``rfe_gather_verify``) and 109 inverts the compare of
the planner's scan cuts (``rfe_gather_planner``); 1, 13 and 98 are those of the
base's draw. None of 0, 4 and 109 has been analysed yet.

A ``signoff run --only`` run of size, structure, equiv, placement, crossings,
gatesim, rtl, grid, lvs, drc, power and ir at two jobs passed size, structure,
equiv and crossings, and was stopped when the machine's free memory fell below
4 GB beside the base's routing check:

::

   PASS  size         2 of 2 items passed, 92 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 450 s
   PASS  crossings    5 of 5 items passed, 1162 s

A second run, ``--only placement,gatesim,rtl,grid,lvs,drc,power,ir -j 3``,
passed every group:

::

   PASS  placement    4 of 4 items passed, 403 s
   PASS  rtl          7 of 7 items passed, 2344 s
   PASS  grid         7 of 7 items passed, 2357 s
   PASS  power        4 of 4 items passed, 2975 s
   PASS  lvs          7 of 7 items passed, 3103 s
   PASS  ir           2 of 2 items passed, 4390 s
   PASS  gatesim      24 of 24 items passed, 4542 s
   PASS  drc          3 of 3 items passed, 8260 s

A third, ``--only macros,routing -j 4``, passed macros (19 of 19 items, in
1,845 s) and routing (5 of 5 items, in 2,997 s). Clocks, sdc,
constrained and exceptions, which follow the timing group's audit of the
ports, have not run on the ECO revision. No whole sign-off of the ECO revision
ran.
