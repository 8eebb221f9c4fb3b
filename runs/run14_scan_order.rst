Run 14: scan_en tree, chain order by clock arrival, hold left to extraction
===========================================================================

Run 13's hold report put 9,155 of its 20,238 hold buffers at scan inputs, and
11,385 of them came from the hold repair on the global routes. The chains were
stitched by location after placement, so that neighbours in a chain hung on
different clock leaves. With the clock of the capturing flop up to 69 ps later
than that of the launching one, a link needed several buffers. The scan_en net
had been buffered by the repairs into 35 levels and 3,200 buffers.

Run 14 (commit 75d6215) makes three changes:

* the place stage builds scan_en's tree by location before the repairs: leaves
  of ``BUFx12f`` with at most 48 loads within 40 um, then ``BUFx16f`` with 16
  loads within 80 um, then ``BUFx24`` with 4, each kept from the repairs;
* the clock tree stage orders each chain's flops by their clock arrival at SS,
  latest first, in bins of 2.5 ps laid as serpentines, and buffers the links
  longer than 20 um;
* the routing stage no longer repairs hold on the global routes, and the repair
  stage repairs it on extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - scan_en buffers, levels, largest fanout
     - 3,200, 35, 46
     - 1,192, 11, 41
   * - Chain links: wire, latest capture behind launch
     - 67,192 um, up to +69 ps
     - 98,734 um, at most +5.3 ps
   * - Hold buffers: clock tree stage, end
     - 7,195, 20,238
     - 3,989, 4,313
   * - Hold buffers at scan inputs, end
     - 9,155
     - 753
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +11.1 ps, +5.0 ps
     - +16.3 ps, +5.1 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells, design area
     - 168,305, 88,611 um2
     - 151,070, 87,577 um2
   * - ``clk`` register spread at SS, final
     - 79.1 ps
     - 90.8 ps
   * - Port registers furthest from the mean, SS and FF
     - 16.8 ps, 14.1 ps
     - 28.5 ps, 25.2 ps

::

   class                     buffers  endpoints
   input_port                   1262        298
   logic_input                  1170        614
   register_between_units        259        216
   register_through_logic        714        507
   scan_input                    753        656
   sram_data                     143         82
   total                        4313       2379

The scan flush passes on run 14's final database (16 of 16 chains, 381 s).
Each chain's last flop now lies where its earliest bin ends, often far from
its scan_out pin, so the clock tree stage's setup repair meets worse paths to
the scan outputs before it (−241.7 ps at SS) and closes them.

The register spread at SS grew to 90.8 ps, and the ingress port registers lie
28.5 ps from the clock's mean, within the 37.0 ps allowed but with less room
than in run 13. Probes at each step of the clock tree stage showed the cause:
the tree builder leaves the registers within 21 ps (397 to 414 ps on the
estimate, 1st to 99th percentile), and hanging the macros on its branches
takes them to 412 to 492 ps, because each macro's buffer adds its wire to a
branch high in the tree. Run 15 gives the macros a tree of their own.
