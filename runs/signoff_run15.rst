Sign-off of run 15
==================

The whole sign-off runs on run 15's final layout (commit 9928d76), from a
checkout of commit 5bc8d34 with the pending list of commit faa602c, as
``signoff run signoff/ustka_rfe.toml -j 3 --record``. A first start stopped at
once when the disk filled and its bench build failed. The second start had not
ended when this record was written, 2 hours 50 minutes after it started, so there is no verdict yet and no figure in
``runs/signoff.csv``. Every check that had ended passed, clocks (the port
register skew that failed run 10) among them:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  bench        16 of 16 items passed, 183 s
   PASS  design       14 of 14 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  rtl          6 of 6 items passed, 896 s
   PASS  crossings    5 of 5 items passed, 956 s
   PASS  grid         7 of 7 items passed, 1092 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  power        4 of 4 items passed, 2472 s
   PASS  placement    4 of 4 items passed, 3473 s
   PASS  electrical   13 of 13 items passed, 3855 s
   PASS  parasitics   3 of 3 items passed, 3858 s
   PASS  slack        36 of 36 items passed, 3867 s
   PASS  corners      11 of 11 items passed, 3867 s
   PASS  ir           2 of 2 items passed, 4084 s
   PASS  exceptions   3 of 3 items passed, 8477 s
   PASS  constrained  19 of 19 items passed, 8479 s
   PASS  clocks       16 of 16 items passed, 8479 s
   PASS  sdc          21 of 21 items passed, 8480 s
   PASS  macros       19 of 19 items passed, 8510 s
   PASS  lvs          7 of 7 items passed, 8856 s

The slack check's timing reports give, in ps (worst slack of each):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +16.1
     - +18.1
   * - func, TT
     - +110.6
     - +9.9
   * - func, FF
     - +117.3
     - +3.3
   * - shift, SS
     - +6,535.5
     - +18.1
   * - shift, TT
     - +6,676.4
     - +9.9
   * - shift, FF
     - +6,742.2
     - +3.3

The IR drop check's reports give 1.66% (11.6 mV) on VDD and 1.74% (12.2 mV) on
VSS, against 3%.

The DRC check was also run on its own with another draw of windows
(``--only drc --seed 7``) and passed:

::

   PASS  drc          3 of 3 items passed, 2927 s
         note: the deck ran on 300 of the die's 1496 windows; --seed draws others
         note: 172577 markers lie in 15 rules that stock blocks break too, and are not judged

The checks not yet judged were drc (the run's own draw of windows), routing,
levels, goals (where ``latency_cycles`` stands open in ``signoff/pending``),
faults and record.
