Run 03: placement with timing repair
====================================

The RTL after the first rework of the ingress, context manager and gather
(115,204 synthesized cells, synthesis estimate 94 ps short) was placed with the
scan chains stitched by location after global placement and with setup repair
after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS, TNS at SS
     - −320.7 ps, −1,298.5 ns
     - −212.8 ps, −198.0 ns
   * - Failing endpoints at SS
     - 12,040
     - 4,068
   * - Hold WNS at FF (before the clock tree)
     - −10.0 ps
     - −10.0 ps
   * - Utilization
     -
     - 60%

The ``scan_en`` net reached 37,850 pins through 3,933 buffers in 23 levels.

Diagnosis
---------

Failing endpoints after repair, grouped by the units at both ends::

    -212.8   106  u_context            -> u_gather.u_header
    -206.6     9  u_regs.u_core        -> u_context.u_tags
    -194.8   195  u_context.u_update   -> u_context.u_update
    -193.5     9  u_ingress.u_header   -> u_context.u_tags
    -151.0   208  u_context.u_tags     -> u_context.u_tags
    -141.4    45  u_ingress.u_header   -> u_ingress.u_header
    -134.7  1936  u_gather             -> u_gather.u_egress
    -102.2    31  u_pagebuf            -> u_gather.u_egress
    -100.8    18  u_alloc              -> u_pagebuf

Half of the worst groups cross between units and do logic in the same cycle as
the wire: the 512-bit header crosses the die from the context manager and is
summed on arrival, the configuration registers feed the age logic, the key
reaches the tag compare, and the page data reaches the egress buffer control.
The write data reaches all sixteen bank channels from one register.

Fix that followed
-----------------

Every unit registers what arrives from another unit before any logic, the
timeout scan registers its expired bits before the priority encoder, and the
page buffer gets a trunk register stage for the write data.
