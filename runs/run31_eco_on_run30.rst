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
