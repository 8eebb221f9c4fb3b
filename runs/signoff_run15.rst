Sign-off of run 15
==================

The whole sign-off ran to its end on run 15's final layout (commit 9928d76),
from a checkout of commit f072fca, as ``signoff run signoff/ustka_rfe.toml -j 3
--record`` in 3 hours 20 minutes. The layout it read is the one that ``make``
builds from a clean checkout: a fresh clone of commit e8291a5 rebuilt
``6_final.odb`` byte for byte the same (equal MD5 sums). The verdict is
``SIGNOFF OPEN``, because the only item that failed is the latency goal, which
stands in ``signoff/pending``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  design       14 of 14 items passed, 150 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  crossings    5 of 5 items passed, 407 s
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  rtl          6 of 6 items passed, 1225 s
   PASS  lvs          7 of 7 items passed, 1310 s
   PASS  placement    4 of 4 items passed, 1944 s
   PASS  gatesim      24 of 24 items passed, 2067 s
   PASS  grid         7 of 7 items passed, 2157 s
   PASS  electrical   13 of 13 items passed, 4962 s
   PASS  parasitics   3 of 3 items passed, 4970 s
   PASS  slack        36 of 36 items passed, 4978 s
   PASS  corners      11 of 11 items passed, 4978 s
   PASS  macros       19 of 19 items passed, 5181 s
   PASS  mutants      2 of 2 items passed, 6356 s
   PASS  drc          3 of 3 items passed, 6822 s
   PASS  exceptions   3 of 3 items passed, 10412 s
   PASS  constrained  19 of 19 items passed, 10415 s
   PASS  clocks       16 of 16 items passed, 10415 s
   PASS  sdc          21 of 21 items passed, 10415 s
   PASS  power        4 of 4 items passed, 10726 s
   PASS  ir           2 of 2 items passed, 11433 s
   PASS  routing      5 of 5 items passed, 11968 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        3 of 4 items passed, 0 s
         fail bench_latency_cycles: 20 (at most 17) [open: ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN ustka_rfe-base (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. Among them are setup slack
16.1 ps, hold slack 3.3 ps, 368.4 mW and 2.36 m of wire. The clocks check puts
the ``clk`` port register furthest from the mean at SS 29.0 ps away
(``u_pagebuf.trunk_data_n_q[411]``, against 37.0 ps allowed), and the
``ctrl_clk`` one 0.5 ps away. Coverage is 98.9% of lines and 97.5% of branches.
The mutants give 29 of 30 over all modules and 19 of 20 in control logic, and
the two survivors are the ones that *Ustka-RFE verification plan*, section
*Mutant results*, explains. The run's own DRC draw of 300 windows found no
judged marker (177,025 markers in the 15 rules that stock blocks break too).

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

An earlier start of the whole run, from a checkout of commit 5bc8d34, had
passed the first 25 checks when it was stopped, 2 hours 50 minutes
in. Its figures were the same.

The DRC check was also run on its own with another draw of windows
(``--only drc --seed 7``) and passed:

::

   PASS  drc          3 of 3 items passed, 2927 s
         note: the deck ran on 300 of the die's 1496 windows; --seed draws others
         note: 172577 markers lie in 15 rules that stock blocks break too, and are not judged

Only ``SIGNOFF PASS`` is signed off. The base is therefore not signed off, and
the release bars (``--release``) were not run, because they fail on any open
item.
