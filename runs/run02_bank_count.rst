Run 02: bank count
==================

The plan sets ``NUM_BANKS`` within 10 to 16 to come nearest 82,000 placed
cells, counted from the first synthesis. Run 01 gave 122,155 synthesized cells
at 16 banks, so the nearest setting is 10. This run built the design at 10
banks (20 page macros, 320 pages) and ran the unit syntheses and the full
testbench against 16 banks on the same RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 banks
     - 10 banks
   * - Page buffer cells (unit synthesis)
     - 17,597
     - 11,686
   * - Allocator cells (unit synthesis)
     - 7,044
     - 5,271
   * - Whole design, estimated from run 01
     - 122,155
     - about 114,500
   * - Early page ends in the workload run
     - 37
     - 119
   * - ``egress_cycles_1500`` (limit 47)
     - 47
     - 50
   * - ``latency_cycles`` (limit 17)
     - 19
     - 20
   * - Testbench runs passing
     - 11 of 12
     - 11 of 12

Diagnosis
---------

Each bank costs about 1,280 cells, so 10 banks save 7,700 cells, 6% of the
design. The excess over the plan lies in the context manager and the gather,
not in the banks. With fewer banks the gather more often reads the bank that the
ingress is writing, so the allocator ends pages early (119 against 37), some of
them after one to three rows. After such a page the gather waited three cycles
for a link read in the ingress's open bank, which left a gap in an output frame
and took ``egress_cycles_1500`` over its limit.

Decision
--------

``NUM_BANKS`` stays at 16. Ten banks would break a locked throughput figure
and still leave the design 40% over the plan, so the size is taken down in the
context manager and the gather instead. The reference model and the case
generator now follow ``NUM_BANKS``, so the choice can be revisited.
