Run 28: the base of the record table repairs
============================================

Run 28 took the RTL of commit f011f69 through the whole flow. That RTL holds the
record table repairs of run 26, the write check of run 27 and the offer queue's
head flops and the option walk's copy of run 27's record. It is the base that
the ECOs of run 29 start from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 28
   * - Synthesized cells, SLVT share
     - 165,033, 8.5%
     - 163,983, 5.9%
   * - Synthesis's estimate of the miss
     - 210 ps
     - 245 ps
   * - Setup at SS after the tree, after routing, after repair
     - not kept
     - -54.9 ps, -20.5 ps, +2.5 ps
   * - Hold at SS and FF, flow's extraction
     - +17.5 ps, +5.4 ps
     - +15.3 ps, +4.8 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells, SLVT share
     - 214,283, 12.0%
     - 209,335, 11.7%
   * - Hold buffers, before scan inputs
     - 15,245, 8,415
     - 13,184, 5,102
   * - Die, utilization at the floorplan and final
     - 456.948 x 352.080 um, 58.5%, 62%
     - 456.894 x 352.080 um, 58.5%, 61%
   * - ``clk`` register spread at SS and FF
     - 57.4 ps, 48.0 ps
     - 82.3 ps, 65.5 ps
   * - Scan chain ends of ``clk`` from the mean at SS and FF
     - 37.8 ps, 30.9 ps
     - 29.9 ps, 18.9 ps

::

   final: ss, setup WNS 2.5 ps TNS 0.0 ps (0 endpoints), hold WNS 15.3 ps TNS 0.0 ps (0 endpoints)
   final: ff, setup WNS 159.7 ps TNS 0.0 ps (0 endpoints), hold WNS 4.8 ps TNS 0.0 ps (0 endpoints)
   scan      clk       ss           30     421.9     434.3     463.0      41.1      29.9

The routed netlist is equivalent to the RTL (``make equivalence-routed``), the
scan flush passes through all 16 chains (52,241 flops), the floorplan checks pass
and the hand-off views are built.

The setup margin is thin. The register spread grew again, from 57.4 ps to
82.3 ps, and the worst paths before repair kept running between gather flops
that the tree clocks 60 to 70 ps apart, which the tree builder's skew bound of
30 ps at the tree stage does not hold after routing.

Sign-off
--------

``signoff run signoff/ustka_rfe.toml --only parasitics,slack,electrical,corners
-j 6`` on run 28 passed every item, in 73 minutes:

::

   PASS  electrical   13 of 13 items passed, 4335 s
   PASS  parasitics   3 of 3 items passed, 4345 s
   PASS  slack        36 of 36 items passed, 4354 s
   PASS  corners      11 of 11 items passed, 4354 s
   figures: period_ns=0.7407 setup_slack_ns=0.007608 hold_slack_ns=0.000342

Setup reads 5.1 ps better than the flow's extraction, and hold at FF 4.5 ps
worse, 0.3 ps above the bound. The crossing report on that extraction gives
the phase error allowed between ``clk`` and ``ctrl_clk`` in *Ustka-RFE
integration notes*, section *Clocks*.

A second run, ``--only
size,structure,equiv,crossings,placement,macros,routing,grid,drc,lvs,clocks,sdc,constrained,exceptions
-j 8``, passed these before the session's end, and had not finished macros,
routing, clocks, sdc, constrained and exceptions:

::

   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  crossings    5 of 5 items passed, 403 s
   PASS  grid         7 of 7 items passed, 776 s
   PASS  lvs          7 of 7 items passed, 939 s
   PASS  placement    4 of 4 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 2586 s

No whole sign-off of run 28 ran.
