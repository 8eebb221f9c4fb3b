Run 17: ECO 2, second egress MTU
================================

ECO 2 adds ``MTU_ALT`` at 0x01C, reset to 1,500, selected for each datagram by
``rx_axis_tuser[9]`` of its first stored fragment, kept in the spare context bit
and carried by the job (*Ustka-RFE specification*, section *ECO revision*).
``make eco2`` applied ``eco/02_second_mtu.patch`` to ECO 1's database (run 16).

The first form of the patch selected between the gather's copies of the two MTU
registers with the job's spare bit, which put the select on the job to take
path. On a copy of run 13 with ECO 1 it added 334 cells and resized 71, and its
repair left setup at SS at −108.6 ps (``u_gather.release_page[29]``, +69.5 ps
before). The layout tool's netlist update with its own repair closed setup, but
changed 1,162 cells, resized 1,789 and moved 1,241, far over the limits. The
patch now loads the gather's one MTU register with the selected value one stage
ahead of the job, from the spare bit that the job register is about to take,
and reads 0x01C through the ``MTU`` read path. On the same copy that gave 189
added and 12 resized with setup at SS at +10.2 ps.

On run 16:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (start)
     - After the first route
     - ECO 2
   * - Setup WNS at SS
     - +10.9 ps
     - −496.0 ps (12 endpoints)
     - +10.9 ps
   * - Hold WNS at FF
     - +5.0 ps
     - −25.1 ps (1 endpoint)
     - +5.0 ps
   * - Router violations
     -
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Removed
     - Resized
     - Moved
   * - ECO 2
     - 163 (29 scan flops, 43 inverters, 8 buffers with the port buffer, 83 gates)
     - 2
     - 5
     - 2

That is 168 added or resized of the 300 allowed, and 2 moved of 1,000. None of
the 2,592 clock tree cells changed. The routed netlist was proved equal to the
patched RTL with ``scan_en`` at 0 (``make eco2-equivalence``, exit 0), and the
scan flush passed on all 16 chains (378 s).

The first form of the stage left ``rx_axis_tuser[9]`` driving the new logic
straight from its pin, because the base never reads that port and so gave it no
buffer. Sign-off's electrical check failed it (port_buffers). The stage now
buffers every input port that meets logic after the netlist update, as the place
stage does for the base, and legalizes the buffer with the other new cells. The
figures above are from that stage (commit e8291a5), which added 163 cells
against 166 before, with ``eco_input_rx_axis_tuser_9_`` among them. The routed
netlist was again proved equal to the patched RTL (exit 0), and the scan flush
passed on all 16 chains.

The sign-off groups run on this revision are recorded in
``runs/signoff_eco.rst``.
