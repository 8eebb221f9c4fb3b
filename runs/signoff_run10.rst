Sign-off of run 10
==================

``signoff run signoff/ustka_rfe.toml -j 3 --record`` ran on run 10's final
layout at commit 81286b1 and took 4 h 18 min, most of it in the DRC windows and
the exception audits. It wrote ``runs/signoff.csv``. Its verdict was:

::

   SIGNOFF FAIL ustka_rfe-base (not signed off): 22 passed; failed: routing, drc, slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the report, shortened:

::

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed     lines 98.818 %, branches 97.445 % (at least 90)
   PASS  equiv        6 of 6 items passed     compared only with scan_en = 0
   PASS  crossings    5 of 5 items passed
   PASS  rtl          7 of 7 items passed     2 of 128825 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed     asap7 has no LVS deck: metal and vias traced to the cells' pins
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed     366.97 mW
   PASS  ir           2 of 2 items passed     VDD 1.5033 % (at most 3), 10.5 mV; VSS 1.4904 %, 10.4 mV
   PASS  mutants      2 of 2 items passed     survivors 13, 92, 93, 105 (tests of that commit)
   FAIL  electrical   13 of 14 items passed   nothing fails under the pending row ustka_rfe:electrical
   FAIL  slack        36 of 37 items passed   nothing fails under the pending row ustka_rfe:slack
   PASS  corners      11 of 11 items passed
   PASS  macros       19 of 19 items passed
   FAIL  drc          3 of 5 items passed
         rule/M6.W.2: 560 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
         rule/V7.M7.EN.1: 153 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ... stock blocks have none
         the deck ran on 300 of the die's 1496 windows; 169744 markers lie in 14 rules that stock blocks break too
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       15 of 16 items passed
         port_skew/func/SS/clk: 0.038136 ns (at most 0.037035), u_gather.u_egress.ram_write[1]$_SDFF_PP0_/CLK at 0.42, mean 0.3819; 1 of 1238 port registers over
   PASS  sdc          21 of 21 items passed
   FAIL  routing      5 of 6 items passed     nothing fails under the pending row ustka_rfe:routing
   OPEN  goals        2 of 3 items passed     bench_latency_cycles: 20 (at most 17)

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +6.6 (``tx_axis_tready`` to the framer's ``skid_data[243]``)
     - +16.6
   * - func, TT
     - +102.9
     - +10.6
   * - func, FF
     - +152.4
     - +2.8 (``u_alloc.page_write_data[203]`` to ``u_pagebuf.trunk_data_n_q[203]``)
   * - shift, SS
     - +6,500.3
     - +16.6
   * - shift, TT
     - +6,655.8
     - +10.6
   * - shift, FF
     - +6,742.9
     - +2.8

The worst slew was 0.2715 ns against 0.320 ns, and the worst clock slew 34.0 ps
against 60 ps.

What followed
-------------

The routing, slack and electrical rows of ``signoff/pending`` named misses of
run 08 that run 10 no longer had, so they are removed. The DRC markers come from
the power grid's via stacks from M5 to M8, which run 11 replaces by M7 straps
(``runs/run11_grid_straps.rst``). The port register skew and the latency goal
stay open in ``signoff/pending``.
