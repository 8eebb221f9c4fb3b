Ustka-RFE runs
==============

Each row is one run of the flow that decided something. WNS, TNS and hold are
at the slow corner (hold at the fast corner) in the functional mode, from the
stage named. Overflow is the trial global route's count of gcell edges short of
tracks. Cells are the synthesized cells up to run 11, and the standard cells of
the final layout from run 13 on.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 12 8 10 8 10 30

   * - Run
     - Commit
     - Cells
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Record
   * - 01
     - 13a3cab
     - 122,155
     - placed
     - −437.0
     - −1,106.7
     - not run
     - 128
     - not run
     - `run01_first_placement.rst`
   * - 02
     - a38cbdf
     - about 114,500
     - unit synthesis, bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - `run02_bank_count.rst`
   * - 03
     - 16c0ece
     - 115,204
     - placed, repaired
     - −212.8
     - −198.0
     - 11.6 (SS), −10.0 (FF)
     - see record
     - not run
     - `run03_placement_repair.rst`
   * - 04
     - 101ca10
     - 123,159
     - clock tree, repaired
     - +5.3 (placed −44.6)
     - 0.0 (placed −0.66)
     - +5.3 (FF)
     - not run
     - not run
     - `run04_registered_boundaries.rst`
   * - 05
     - 67621c6
     - 123,658
     - clock tree, repaired
     - −44.3 (placed −35.8)
     - −4.9 (placed −1.4)
     - +5.1 (FF)
     - not run
     - not run
     - `run05_placed_within_bound.rst`
   * - 06
     - 43675ce
     - 123,658
     - detailed route
     - −569.6 (global routes)
     - −44.8 (global routes)
     - −65.7 (FF, global routes)
     - 166
     - 10,290
     - `run06_first_route.rst`
   * - 07
     - 4cf5e15
     - 123,658
     - detailed route
     - −38.6 (global routes; placed −121.3)
     - see record
     - −51.9 (FF, global routes)
     - 1
     - 22
     - `run07_trunk_regions.rst`
   * - 08
     - 199495e
     - 123,658
     - final
     - +14.9 (extracted; placed −116.0)
     - 0 (placed −10.3)
     - +0.5 (FF, extracted)
     - 1
     - 1
     - `run08_bank_row_gap.rst`
   * - 09
     - 698a460, repair setup margin 0
     - 123,615
     - final, repaired after routing
     - +1.9 (extracted; sign-off −0.2)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 53 before repair, 0 after
     - `run09_route_repair.rst`
   * - 10
     - 698a460
     - 123,615
     - final, whole sign-off
     - +10.7 (extracted)
     - 0
     - +5.0 (FF, extracted)
     - 0
     - 53 before repair, 0 after
     - `run10_repair_margin.rst`
   * - 11
     - 5a0c59a
     - 123,615
     - final
     - +11.8 (extracted)
     - 0
     - +5.6 (FF, extracted)
     - 0
     - 0
     - `run11_grid_straps.rst`
   * - 12
     - 9e78739
     - not run
     - bench only, change not built
     - not run
     - not run
     - not run
     - not run
     - not run
     - `run12_latency_overlap.rst`
   * - 13
     - 9e78739
     - 168,305
     - final
     - +11.1 (extracted)
     - 0.0
     - +5.0 (FF, extracted)
     - 0
     - 0
     - `run13_clock_skew_bound.rst`
   * - 14
     - 75d6215
     - 151,070
     - final
     - +16.3 (extracted)
     - 0.0
     - +5.1 (FF, extracted)
     - 0
     - 0
     - `run14_scan_order.rst`
   * - 15
     - 9928d76
     - 153,765
     - final
     - +10.9 (extracted)
     - 0.0
     - +5.0 (FF, extracted)
     - 0
     - 0
     - `run15_macro_tree.rst`
   * - 16
     - be79940
     - 153,779
     - ECO 1 on run 15
     - +10.9
     - 0.0
     - +5.0
     - none
     - 0
     - `run16_eco1_overlap.rst`
   * - 17
     - 88b9db3
     - 153,943
     - ECO 2 on run 16
     - +10.9
     - 0.0
     - +5.0
     - none
     - 0
     - `run17_eco2_second_mtu.rst`
   * - 18
     - 683b1bd
     - 154,893
     - final
     - +10.7 (extracted)
     - 0.0
     - +5.7 (FF, extracted)
     - 0
     - 0
     - `run18_gather_length.rst`
   * - 19
     - 2ac457e
     - 154,893 with 52 and 162 added
     - ECO 1 and ECO 2 on run 18
     - +7.9, +10.6
     - 0.0
     - +5.7
     - none
     - 0
     - `run19_eco_on_run18.rst`
   * - 20
     - f01ad6a, 9a3da6a
     - 181,355
     - final
     - +12.0 (extracted)
     - 0.0
     - +5.1 (FF, extracted)
     - 0
     - 0
     - `run20_port_repairs.rst`
   * - 21
     - ab556d1
     - 181,355 with 23 and 185 added
     - ECO 1 and ECO 2 on run 20
     - +12.0, +10.4
     - 0.0
     - +5.1
     - none
     - 0
     - `run21_eco_on_run20.rst`
   * - 22
     - 0ebeacd
     - 214,283
     - final
     - +10.5 (extracted)
     - 0.0
     - +5.4 (FF, extracted)
     - 1
     - 0
     - `run22_header_store_and_egress.rst`
   * - 23
     - 0ebeacd
     - 214,283 with 43 and 196 added
     - ECO 1 and ECO 2 on run 22
     - −33.0, −230.3
     - −8.3, −10.2
     - +5.4
     - none
     - 0
     - `run23_eco_on_run22.rst`
   * - 24
     - 9c7a6bf
     - 214,283 with 24 and 200 added
     - ECO 1 and ECO 2 on run 22
     - +10.5, −74.6
     - 0.0, −1.7
     - +5.4
     - none
     - 0
     - `run24_eco_overlap_register.rst`
   * - 25
     - 2d793b0
     - 214,283 with 24 and 212 added
     - ECO 2 on run 24's ECO 1
     - +10.5, +10.6
     - 0.0
     - +5.4
     - none
     - 0
     - `run25_eco2_select_from_flops.rst`
   * - 26
     - 4b294cc
     - not kept
     - final
     - −17.4
     - −0.3
     - +5.1
     - none
     - 0
     - `run26_record_tables.rst`
   * - 27
     - 64e07d3
     - not kept
     - final
     - −23.4
     - −1.3
     - +5.1
     - none
     - 0
     - `run27_offer_queue.rst`
   * - 28
     - f011f69
     - 209,335
     - final
     - +2.5
     - 0.0
     - +4.8
     - none
     - 0
     - `run28_base.rst`
   * - 29
     - a5b8315
     - 209,335 with 30 and 220 added
     - ECO 1 and ECO 2 on run 28
     - +2.5, +3.3
     - 0.0
     - +4.8
     - none
     - 0
     - `run29_eco_on_run28.rst`
   * - 30
     - e45a599
     - 209,167
     - final, after the hold pad stage
     - +0.5
     - 0.0
     - +8.0
     - none
     - 0
     - `run30_hinted_read.rst`
   * - 31
     - d3bd13e
     - 209,167 with 17 and 210 added
     - ECO 1 and ECO 2 on run 30
     - +0.5, +0.3
     - 0.0
     - +6.6, +8.0
     - none
     - 0
     - `run31_eco_on_run30.rst`
