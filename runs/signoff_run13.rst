Sign-off of run 13
==================

The whole sign-off was started on run 13's final layout (commit 9e78739, the
configuration of commit 7c5447d) with ``signoff run signoff/ustka_rfe.toml -j 3
--record``. It did not end. After 84 minutes the machine ran out of memory while
another whole sign-off run, started by mistake from the working tree, and two
layout runs shared it, and the kernel stopped the sign-off's main process. No
verdict and no figures were recorded. These checks had passed before it stopped:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 246 s
   PASS  placement    4 of 4 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 375 s
   PASS  crossings    5 of 5 items passed, 819 s
   PASS  rtl          7 of 7 items passed, 1736 s
   PASS  grid         7 of 7 items passed, 1744 s
   PASS  lvs          7 of 7 items passed, 1903 s
   PASS  gatesim      24 of 24 items passed, 2545 s
   PASS  macros       19 of 19 items passed, 4043 s

The timing reports that it had written before it stopped give, in ps (worst
slack, not judged):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - not written
     - not written
   * - func, TT
     - +89.7
     - +11.6
   * - func, FF
     - +127.9
     - +1.2
   * - shift, SS
     - +6,471.0
     - +20.5
   * - shift, TT
     - +6,640.2
     - +11.6
   * - shift, FF
     - +6,731.9
     - +1.2

The DRC windows, routing, power, IR drop, timing, clocks, electrical limits,
mutants and the rest were not judged. The whole sign-off then started again on
run 15, the flow's latest layout, and memory is kept for it alone.
