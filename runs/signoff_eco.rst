Sign-off of the ECO revision
============================

No whole sign-off has run on the ECO revision. Its configuration
(``signoff run signoff/ustka_rfe.toml -D variant=eco``) was run in groups on run
15 with both ECOs (runs 16 and 17), each group with its own output folder, while
the base's whole run used the machine. The patched copy was rebuilt by
``make eco-src`` before each group.

::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       6 of 6 items passed, 391 s
         note: clock_tree: frozen.except allows 31 changes
   PASS  structure    7 of 7 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  crossings    5 of 5 items passed, 260 s
   PASS  rtl          6 of 6 items passed, 352 s
   PASS  placement    4 of 4 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  slack        36 of 36 items passed, 3028 s
   FAIL  electrical   12 of 13 items passed, 3024 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rx_axis_tuser[9]

The frozen check counts 202 cells added or resized by both ECOs together
(``eco_cells_added_resized``), within the 600 that the revision's goal allows,
and its clock tree item passes with the ECOs' 31 new flops excepted.

The one failure is real. The base leaves ``rx_axis_tuser[9]`` unread, so its
port has no buffer, and ECO 2's netlist update connects it straight to the
ingress's input register logic. The ECO stage must buffer any input port that
starts to drive logic, as the place stage does for the base. This is not done
yet.

A first gate-level simulation group failed 8 of its 24 items because the
patched copy had been built from a base whose documents no longer took the
first patch, so that it held the base's cases. The patches were brought onto
the base again (commit 550473c), and the group above passed.

The groups not run on this revision are coverage, mutants, grid, power, IR
drop, DRC, LVS, routing, corners, parasitics, clocks, SDC, constraints,
exceptions and the release bars.
