Run 30: the base with the dropped hinted read
=============================================

Run 30 took the RTL of commit 55bc637 through the whole flow, with the hold pad
stage of commit e45a599. That RTL drops a hinted read whose record table a
record write of another context takes in the same cycle: the read was matched
to the table as it stood, so it landed in the new context's table, and a
datagram started from its table's lead could leave with another datagram's
first 24 bytes (*Ustka-RFE specification*, section *Re-fragmentation*). It is
the base that the ECOs of run 31 start from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - Synthesized cells, SLVT share
     - 163,983, 5.9%
     - 165,194, 6.3%
   * - Synthesis's estimate of the miss
     - 245 ps
     - 216 ps
   * - Setup at SS after the tree, after routing, after repair
     - -54.9 ps, -20.5 ps, +2.5 ps
     - -10.9 ps, -23.9 ps, +0.5 ps
   * - Hold at SS and FF after repair, flow's extraction
     - +15.3 ps, +4.8 ps
     - +5.3 ps, -0.9 ps
   * - Hold at SS and FF after the hold pads, flow's extraction
     - no such stage
     - +9.9 ps, +8.0 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells, SLVT share
     - 209,335, 11.7%
     - 209,167, 12.9%
   * - Hold buffers of the repairs, at scan inputs
     - 13,184, 5,102
     - 9,791, 3,873, and 422 pads of the hold pad stage
   * - Die, utilization at the floorplan and final
     - 456.894 x 352.080 um, 58.5%, 61%
     - 457.164 x 352.080 um, 58.5%, 61%
   * - ``clk`` register spread at SS and FF
     - 82.3 ps, 65.5 ps
     - 90.5 ps, 80.7 ps
   * - Scan chain ends of ``clk`` from the mean at SS and FF
     - 29.9 ps, 18.9 ps
     - 31.9 ps, 21.3 ps

::

   repair: ss, setup WNS 0.5 ps TNS 0.0 ps (0 endpoints), hold WNS 5.3 ps TNS 0.0 ps (0 endpoints)
   repair: ff, setup WNS 142.0 ps TNS 0.0 ps (0 endpoints), hold WNS -0.9 ps TNS -0.9 ps (1 endpoints)
   fix: 422 ends under the hold margins (ss 10.0 ff 8.0) to pad, 0 left for setup
   fix: 0 router violations left
   fix: 422 cells added, 6 cells changed or moved
   final: ss, setup WNS 0.5 ps TNS 0.0 ps (0 endpoints), hold WNS 9.9 ps TNS 0.0 ps (0 endpoints)
   final: ff, setup WNS 142.0 ps TNS 0.0 ps (0 endpoints), hold WNS 8.0 ps TNS 0.0 ps (0 endpoints)
   scan      clk       ss           30     450.7     465.8     495.8      45.1      31.9

The repair stage left one end under its hold aim: the scan input of
``u_pagebuf.g_port[0].g_group[2].group_data_n_q[199]``, fed straight from the
QN of ``u_pagebuf.g_bank[11].address_n_q[4]``, which the tree clocks 74 ps
earlier at FF. The repair's rounds put pads on it, and undid them because they
did not route. The sign-off's extraction of that layout, read into the flow's
own timing, read hold ends up to 7 ps worse than the flow's at SS (the page
buffer banks' read data flops: +5.7 ps in the flow, -1.4 ps there) and up to
5 ps worse at FF (that scan input: -0.9 ps and -2.4 ps). The hold pad stage
(``flow/fix.tcl``) was written for this: it puts one buffer in front of each
end under 10 ps of hold at SS or 8 ps at FF on the routed database, where setup
at SS keeps 40 ps for it, holds every other cell in place, and routes only the
changed nets. On run 30 it padded 422 ends, left none for setup, moved 6 cells
and left no router or antenna violation, in 2 minutes.

The routed netlist is equivalent to the RTL (``make equivalence-routed``), the
scan flush passes through all 16 chains (52,241 flops) and the floorplan checks
pass.

The setup margin is thinner than run 28's. The ``clk`` register spread grew
from 82.3 ps to 90.5 ps at SS.

Sign-off
--------

The whole sign-off of run 30 (``signoff run signoff/ustka_rfe.toml -j 8
--record``, started at commit d3bd13e) did not end. After 1 hour 45 minutes,
with a CI run just started beside it and a ``signoff run --only`` run of the
ECO revision going, the machine ran out of memory, and the kernel killed the sign-off's own
process (exit status 137). It had passed these groups; parasitics, slack,
electrical, corners, macros, routing, clocks, sdc, constrained, exceptions and
goals had not ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  structure    7 of 7 items passed, 133 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  placement    4 of 4 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  gatesim      24 of 24 items passed, 1391 s
   PASS  rtl          7 of 7 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  grid         7 of 7 items passed, 3430 s
   PASS  power        4 of 4 items passed, 4510 s
   PASS  crossings    5 of 5 items passed, 4606 s
   PASS  lvs          7 of 7 items passed, 4794 s
   PASS  ir           2 of 2 items passed, 6105 s

The mutant draw left mutants 1, 13 and 24 of all modules and 98 of control
logic, as on the RTL of commit f011f69.

``signoff run signoff/ustka_rfe.toml --only
parasitics,slack,electrical,corners,macros,routing -j 6`` then ran on run 30,
beside ``signoff run --only`` runs of the ECO revision, with a watch that
stopped those runs whenever the machine's free memory fell below 4 GB. It
passed these groups:

::

   PASS  electrical   13 of 13 items passed, 5681 s
   PASS  parasitics   3 of 3 items passed, 5691 s
   PASS  slack        36 of 36 items passed, 5704 s
   PASS  corners      11 of 11 items passed, 5704 s
   PASS  macros       19 of 19 items passed, 6573 s
   PASS  routing      5 of 5 items passed, 7704 s
   figures: wire_length_um=2.8201e+06 period_ns=0.7407 setup_slack_ns=0.005561 hold_slack_ns=0.002615

Of the groups that apply to the base, only clocks, sdc, constrained and
exceptions, which follow the timing group's audit of the ports, and goals,
which only a whole run judges, have not run on run 30. Its timing reports give setup +5.6 ps at SS in the ``func`` mode and hold
+2.6 ps at SS in both modes (+4.3 ps at FF): setup reads 5.1 ps better than the
flow's extraction, and hold at FF 3.7 ps worse than the hold pad stage's
8.0 ps.

The crossing report on the run's extraction (``make crossing-report
CROSSING_SPEF=build/signoff/base/parasitics/SS.spef``) gives the phase error
allowed between ``clk`` and ``ctrl_clk`` in *Ustka-RFE integration notes*,
section *Clocks*:

::

   from      to        corner    setup ps    hold ps   paths
   clk       ctrl_clk  ss           201.0       49.6     129
   clk       ctrl_clk  ff           356.3       26.8     129
   ctrl_clk  clk       ss            86.9       76.4      74
   ctrl_clk  clk       ff           389.8        4.1      74

``ctrl_clk`` may so reach the pins up to 4.1 ps earlier than ``clk``, where run
28 allowed 33.8 ps: the ``clk`` registers' mean latency now lies 12.3 ps after
that of ``ctrl_clk`` at SS and 18.0 ps at FF, where run 28's lay 17.6 ps and
1.0 ps before it.
