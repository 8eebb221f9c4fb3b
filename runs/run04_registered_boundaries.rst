Run 04: registered unit boundaries
==================================

Every unit now registers what arrives from another unit before any logic, the
page buffer has a trunk register for each group of four banks, the timeout scan
registers its expired bits, and synthesis builds for 70 ps more setup
uncertainty than sign-off uses. The layout times ``scan_en`` for hold alone.
The run went through placement with setup repair, scan stitching and the clock
trees with setup and hold repair at both corners. Timing is from placement
parasitics (no routing yet).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Synthesized cells
     - 115,204
     - 123,159
   * - Synthesis estimate against 740.7 ps less the 70 ps margin
     - missed by 94 ps (no margin)
     - missed by 117 ps
   * - Placed setup WNS, TNS at SS
     - −212.8 ps, −198.0 ns
     - −44.6 ps, −0.66 ns (64 endpoints)
   * - After the clock tree: setup WNS at SS
     - not run
     - +5.3 ps, no failing endpoint
   * - After the clock tree: hold WNS at FF
     - not run
     - +5.3 ps, 7,912 hold buffers
   * - Utilization after the clock tree
     - 60%
     - 61%

Placed worst endpoints by unit (before the clock tree)::

    u_alloc     14 failing   -44.6  u_alloc.u_pick.candidate_slot[5]
    u_gather    37 failing   -32.7  u_gather.u_header.address_1[17]
    u_context    7 failing   -23.7  u_context.u_tags.match_index[0]
    u_ingress    6 failing    -6.9  u_ingress.u_header.key_q[38]

Diagnosis
---------

The cross-unit groups of run 03 are gone. The worst placed path ran from the
release engine's page register through a 32-slot priority chain that synthesis
had built as a ripple of AO331 cells, into the allocator's candidate slot. The
placed WNS is 7.6 ps short of the 5% bound of 37 ps; after the clock tree and
repair no setup or hold endpoint fails at placement parasitics.

Fix that followed
-----------------

The lowest-free-slot encoder finds the lowest slot in four groups of eight side
by side, then picks the group (commit 67621c6).
