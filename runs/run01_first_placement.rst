Run 01: first full-size placement
=================================

The first netlist with all six units and all 43 macros was synthesized at the
slow corner and placed with timing-driven global placement, port buffering and
design repair, but without timing repair. It decided the size and timing work
that followed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 122,155 (79,142 um2 with macros), plan 73,000
   * - SLVT share
     - 8.7% (limit 35%)
   * - Die
     - 435.888 x 336.960 um
   * - Placed utilization
     - 60.6%
   * - WNS, TNS at SS
     - −437.0 ps, −1,106.7 ns
   * - Trial global route
     - 128 gcell edges short, 20% of the die above 100% demand, worst at
       (200.6, 34.2) um in the page band

Cells by unit against the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Estimate
   * - Context manager
     - 53,685
     - 14,761
     - 20,000
   * - Gather and re-fragmenter
     - 30,151
     - 5,961
     - 12,000
   * - Page buffer
     - 17,457
     - 11,002
     - 21,000
   * - Ingress parser
     - 9,724
     - 2,712
     - 9,000
   * - Allocator
     - 7,425
     - 1,792
     - 6,000
   * - Register block
     - 3,650
     - 849
     - 5,000

Diagnosis
---------

The worst endpoints, grouped by the units at both ends::

    -437.0  1802  u_gather.u_issuer  -> u_gather.u_egress
    -379.5     9  u_ingress.u_header -> u_context.u_tags
    -350.6    63  u_context.header   -> u_gather.u_header
    -334.7   198  u_gather.u_issuer  -> u_gather.u_packer
    -310.4   101  u_context.u_update -> u_context.u_update
    -291.0    27  u_alloc.page_write_data -> u_pagebuf.g_bank

The context manager and the gather hold two thirds of the cells, and most of
the long paths are inside them: the egress buffer control, the header path
from the context manager to the gather, and the update stage. The key from the
ingress reaches the 256-tag compare without a register near the tags. The page
writer's data fans out to all 16 bank channels from one register, across the
band. The ``scan_en`` paths are timed in the flow because its case analysis is
left off there so that shift paths get hold repair; sign-off holds it at 0 in
the functional mode.

Fix that followed
-----------------

The context manager, the gather and the ingress were reworked for size,
timing and latency, and the placement stage gained timing repair.
