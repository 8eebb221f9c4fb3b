Run 20: repairs found at the block's ports
==========================================

Reason for the RTL change
-------------------------

Runs of the block at its ports against the specification, the interface, the
requirements and the standards found eight faults in the frozen RTL of run 18.
Each got a case in the testbench that fails on that RTL, and each was mended
where it arose. The table names the run that holds each case and its failing
line on run 18's RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Fault
     - Run
     - Failing line on run 18's RTL
   * - A first fragment with a frame length error closed its context, and the
       fragments already in flight to it became duplicates
     - ``drops``
     - ``expected output frames 381 to 386 never came``, ``register 12c read
       00000010, expected 00000000``
   * - ``rx_axis_tready`` fell under back-to-back two-beat fragments of one
       datagram, because a state read waited for a queued write of its context
     - ``exhaust``
     - ``rx_axis_tready low on beat 1 of frame 1220`` (55, 180 and 185 cycles
       low over the three groups)
   * - Datagrams of several short fragments took 33 to 49 cycles
     - ``workload``
     - ``latency of output frame 162 is 34 cycles, above 20``
   * - The egress spent about ten cycles on each short datagram, prepared
       output fragments one every three cycles, and lost packets to
       ``DROP_NO_CONTEXT`` at the port group's rate
     - ``backpressure``
     - ``egress rate: frame of 220 bytes took 10 cycles with the next datagram
       ready``; 600 beats in 924 cycles at MTU 64
   * - An AXI4-Lite access was taken one control cycle into a core reset
     - ``core_reset``
     - ``write of 00c offered at control edge 1 of a core reset (first phase)
       taken at edge 5 of the reset``
   * - ``RX_FRAGMENTS`` counted frames of other versions and bytes outside
       ``tkeep``
     - ``drops``
     - ``register 104 is 849, the model gives 837``
   * - The first-arriving fragment's header, with all its options, was the
       template of every output fragment
     - ``order``
     - ``output frame 1397: 1496 bytes, expected 1500``
   * - A fragment's first page could share a bank with its datagram's tail page
     - ``overlap``, chain bank check
     - ``chain links page 0 (bank 0, slot 0) to page 1 (bank 0, slot 1) between
       fragments``

The mends, in the specification's terms: the context of a first fragment with
a length error stays for the fragments that joined it (*Resources*); the state
read takes the newest queued write of its context, and queued writes drain
ahead of job reads, of which two are read ahead (*Context loop*); the gather
holds four datagram slots, reads the offered job ahead of its slot, reads a
one-row or one-page segment without its link, and takes a job of short
in-order records from a list of the latest record writes (*Re-fragmentation*);
the framer prepares fragments in a two-stage pipeline; the front end sees the
core reset coming a control cycle ahead (*Clocks, resets and modes*); the
ingress counts as fragments only IPv4 and IPv6 frames long enough for their
header; the header store takes the offset-0 fragment's header and the gather
builds a copied-options header for later IPv4 fragments (*Tag match*,
*Re-fragmentation*); the allocator keeps each context's tail bank (*Pages*).

With the new RTL all twelve bench runs pass, with the chain bank check bound
in, and the workload prints ``FIGURE ingress_cycles_1500 47``, ``FIGURE
egress_cycles_1500 47`` and ``FIGURE latency_cycles 26``. The bounded
datagrams take 19 and 20 cycles, the 1,500-byte datagrams 19. The 26 comes
from the workload's three-fragment datagrams whose last fragment arrives alone,
whose records are read after the job; it stands in ``signoff/pending``.

Layout
------

``make`` built the block from the RTL at four threads in 9 minutes 28
seconds, to GDS and the hand-off views, at commit f01ad6a. At commit 9a3da6a,
whose change to the flow's settings touches only the ECO stage, ``make`` from
an empty ``build/`` took 10 minutes 16 seconds and wrote ``6_final.odb`` byte
for byte the same (MD5 ``b858f386e9ff92291e7b1edd863ac3bc``). Placement stopped once on the new
netlist: timing-driven global placement had put a ``CKINVDCx16`` pair on
``scan_en``, which the scan enable tree took for a load that reads the enable
inverted. The tree now takes clock inverters as buffers of its old tree
(commit 5afbfa6). The figures are the flow's own, from its logs and the
project's reports on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - Synthesized cells, SLVT share
     - 124,018, 9.0%
     - 147,926, 11.7%
   * - Die, utilization with taps at the floorplan
     - 438.426 x 339.120 um (148,679 um2), 58%
     - 448.686 x 345.600 um (155,066 um2), 58.5%
   * - Placed, before repair: setup WNS at SS
     - −81.6 ps (400 endpoints); −5.2 ps after repair
     - −153.9 ps (3,529 endpoints); +13.4 ps after repair
   * - Trial global route after placement: overflow
     - 0
     - 0 (tightest gcell 121% of what detailed routing can fill)
   * - Clock tree stage before repair: setup WNS at SS
     - −252.7 ps; +12.6 ps after repair
     - −432.2 ps; +15.4 ps after repair
   * - Global route: setup at SS, hold at FF
     - +3.7 ps, −3.7 ps (2 endpoints)
     - −13.7 ps (1 endpoint), −5.8 ps (2 endpoints)
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +10.7 ps, +5.7 ps
     - +12.0 ps, +5.1 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells of the final netlist, SLVT share; design area, utilization
     - 154,893, 15.8%; 87,989 um2, 61%
     - 181,355, 11.7%; 91,841 um2, 61%
   * - ``clk`` macro clock pins: spread at SS, final
     - 26.4 ps
     - 46.0 ps
   * - Macros' lead over the registers that feed them, clock tree stage
     - 87.2 to 104.2 ps, mean 97.3 ps (no delay buffer)
     - 90.5 to 104.5 ps, mean 97.6 ps (no delay buffer)
   * - ``clk`` register spread at SS, FF
     - 53.5 ps, 44.9 ps
     - 51.2 ps, 46.9 ps
   * - Port registers furthest from the mean, SS and FF (1,239 with the scan
       chains' end flops)
     - 34.7 ps, 28.3 ps
     - 28.8 ps, 29.0 ps
   * - Means of ``clk`` less ``ctrl_clk``, SS and FF
     - +2.8 ps, +12.7 ps
     - −1.7 ps, +5.7 ps
   * - Hold buffers at the end
     - 8,289
     - 5,531

::

   class                     buffers  endpoints
   input_port                    334        216
   logic_input                   124        128
   output_port                     3          1
   register_through_logic         96         75
   scan_input                    570        521
   sram_address                   11          6
   sram_control                    6          3
   sram_data                    4387       1652
   total                        5531       2602

The project's checks on the final database passed: SLVT share, reset check,
floorplan targets, scan flush of all 16 chains (46,265 flops, 477 s), and the
equivalence of the synthesized and the routed netlist with the RTL
(``EQUIVALENT``, exit 0).

The picture in the README is this run's final layout (``make picture``).

Sign-off
--------

``signoff run signoff/ustka_rfe.toml --record -j 10 --out build/signoff/base``
ran on run 20's database from 02:12 (commit 9a3da6a). Every group that had
reported passed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 411 s
   PASS  crossings    5 of 5 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  grid         7 of 7 items passed, 950 s
   PASS  gatesim      24 of 24 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 2233 s
   PASS  lvs          7 of 7 items passed, 2944 s
   PASS  placement    4 of 4 items passed, 3075 s
   PASS  power        4 of 4 items passed, 5584 s
   PASS  electrical   13 of 13 items passed, 6294 s
   PASS  parasitics   3 of 3 items passed, 6304 s
   PASS  slack        36 of 36 items passed, 6312 s
   PASS  corners      11 of 11 items passed, 6312 s

The timing group's reports give, in the ``func`` mode, setup slack of +18.9,
+116.5 and +160.8 ps at SS, TT and FF, and hold slack of +16.2, +8.4 and
+2.9 ps. The DRC deck ran on 315 of the die's 1,575 windows. The ``rtl`` group
notes that 3 of its 145,112 compare points rest on 20,000 random cycles and not
on a proof. The mutant draw left mutants 4 and 24 of all modules and 94 and 109
of control logic (28 of 30 and 18 of 20).

The run ended after 6 hours 26 minutes with ``SIGNOFF OPEN``: 27 groups
passed and only the latency goal is open. The timing group's audit of the ports
at SS took about 2 hours 20 minutes in the ``func`` mode and 2 hours in the
``shift`` mode, each on one thread, and most of the run's time. The groups that
ended after it:

::

   PASS  exceptions   3 of 3 items passed, 21937 s
   PASS  clocks       16 of 16 items passed, 21938 s
   PASS  constrained  19 of 19 items passed, 21938 s
   PASS  sdc          21 of 21 items passed, 21939 s
   PASS  macros       19 of 19 items passed, 21943 s
   PASS  ir           2 of 2 items passed, 22267 s
   PASS  routing      5 of 5 items passed, 23156 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_latency_cycles: 26 (at most 17) [open: ...]
   SIGNOFF OPEN ustka_rfe-base (not signed off): 27 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``.

The crossing report on the run's extraction (``make crossing-report
CROSSING_SPEF=build/signoff/base/parasitics/SS.spef``):

::

   from      to        corner    setup ps    hold ps   paths
   clk       ctrl_clk  ss           219.7       40.9     129
   clk       ctrl_clk  ff           377.0       15.5     129
   ctrl_clk  clk       ss            38.1      109.3      74
   ctrl_clk  clk       ff           340.3       36.5      74
