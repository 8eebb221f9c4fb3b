Sign-off of run 18 and its ECO revision
=======================================

Base revision
-------------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on a fresh clone of commit
3eb5e45 with an empty ``build/``. It rebuilt the base from the RTL to GDS and
the views in 7 minutes, and ``6_final.odb`` came out byte for byte the same as
in three other checkouts built from the gather's change on (MD5 bef2700c…). The
whole sign-off run that it started took 6,456 s (1 hour 48 minutes) at eight
jobs and ended with ``SIGNOFF OPEN``. Every check passed but the latency goal,
which stands in ``signoff/pending``:

::

   PASS  lock 2/2, size 2/2, design 14/14, bench 16/16, structure 7/7, equiv 6/6
   PASS  coverage 3/3, rtl 7/7, gatesim 24/24, mutants 2/2, placement 4/4, crossings 5/5
   PASS  grid 7/7, drc 3/3, lvs 7/7, power 4/4, ir 2/2, parasitics 3/3, electrical 13/13
   PASS  slack 36/36, corners 11/11, exceptions 3/3, constrained 19/19, clocks 16/16
   PASS  sdc 21/21, macros 19/19, routing 5/5
   OPEN  goals        3 of 4 items passed
         fail bench_latency_cycles: 20 (at most 17)
   SIGNOFF OPEN ustka_rfe-base (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

A stray stop ended the ``make`` process about 50 minutes in, while the sign-off
run went on to its end in the same checkout; the project's checks that ``make
signoff`` runs after it therefore did not start. They were then run in that
checkout, one ``make`` target each, as ``make signoff`` runs them, and all
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make cells``
     - SLVT 9.0% of 124,018 synthesized cells (at most 35%)
   * - ``make reset-check``
     - pass, no control output unknown in 200 cycles after reset
   * - ``make floorplan-check``
     - no failure, utilization 59.4% of a 434.1 x 334.8 um core
   * - ``make scan-flush``
     - pass, 16 chains of 40,837 flops (longest 2,717)
   * - ``make hold-report``
     - 8,289 hold buffers (table in ``runs/run18_gather_length.rst``)
   * - Clock report
     - ``clk`` register spread 53.5 ps at SS and 44.9 ps at FF, ``clk``
       2.8 ps and 12.7 ps later than ``ctrl_clk``, port registers within
       12.4 ps of their clock's mean at SS

The DRC check was run once more on its own with another draw of windows
(``signoff run --only drc --seed 11 -j 8``, 943 s): it passed, with no marker
judged in 300 other windows of the 1,496.

The run's figures went to ``runs/signoff.csv``: 124,018 synthesized cells,
154,893 placed cells, a die of 438.426 x 339.120 um (148,679 um2, at most
157,300), 60.5% utilization, 369.9 mW, 2.380 m of wire, IR drop 1.70% on VDD
and 1.75% on VSS, port register skew 36.5 ps at SS against 37.0 ps
(``u_pagebuf.g_port[1].g_group[0].group_data_n_q[121]``), clock slew 42.7 ps.
The mutants give 29 of 30 over all modules and 19 of 20 in control logic; the
survivors are 13 and 105, as on run 15. The worst slack of each mode and
corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +7.7 (``tx_axis_tready`` to the framer)
     - +20.4
   * - func, TT
     - +96.8
     - +12.3
   * - func, FF
     - +145.3
     - +4.4
   * - shift, SS
     - +6,558.6
     - +20.4
   * - shift, TT
     - +6,692.0
     - +12.3
   * - shift, FF
     - +6,745.8
     - +4.4

Sign-off reads setup at SS 3.0 ps worse than the flow's extraction (+10.7 ps)
on the same ``tx_axis_tready`` path, and its worst hold at FF is 1.3 ps below
the flow's (+4.4 against +5.7 ps).

ECO revision
------------

Run 19 was built from an empty ``build/`` in a fresh clone of commit e8296c3,
updated to commit 0f21d84 (documents only) before the run: ``make views``,
``make eco-src build/ustka_rfe_eco2/6_final.gds``, ``make views
VIEW_BUILD=build/ustka_rfe_eco2``. The three databases equal those of the other
checkouts byte for byte (ECO 1 b2a90a96…, ECO 2 5bc05ef3…). Then ``signoff run
signoff/ustka_rfe.toml -D variant=eco -j 8 --record`` took 6,712 s (1 hour 52
minutes) and ended with ``SIGNOFF OPEN``; every check passed but the latency
goal, as on the base:

::

   PASS  lock, size, structure, bench, design, placement, crossings, equiv, frozen 6/6
   PASS  coverage, rtl, gatesim, mutants, grid, lvs, drc, parasitics, electrical
   PASS  slack 36/36, corners, exceptions, constrained, clocks 16/16, sdc, macros, ir, routing
   OPEN  goals        5 of 6 items passed
         fail bench_latency_cycles: 20 (at most 17)
   SIGNOFF OPEN ustka_rfe-eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen group counts 291 cells added or resized over both ECOs (at most
600) and 126 moved (at most 2,000), with no change to ports, pins, outline or
clock tree beyond the listed flops. The ECO equivalence checks and scan flushes
(run 19) passed. Figures: 124,268 synthesized and 155,083 placed cells, 370.0
mW, 2.385 m of wire, IR drop 1.70% on VDD and 1.75% on VSS, port register skew
36.5 ps at SS (at most 37.0 ps), clock slew 42.7 ps. The mutants give 27 of 30
and 18 of 20, with survivors 0, 3 and 13 and 101 and 105, as documented in the
verification plan. Worst slack in ps, setup and hold: func SS +7.0 and +20.4,
TT +98.4 and +12.3, FF +145.6 and +4.4; shift SS +6,558.6 and +20.4, TT
+6,692.8 and +12.3, FF +6,746.0 and +4.4.

Neither revision is signed off, because only ``SIGNOFF PASS`` is. The release
bars (``--release``) fail on any open item and were not run.
