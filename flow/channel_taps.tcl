# Taps for short rows

# Place a tap at each end of any row that the tap command left without one.
# Rows in narrow macro channels can be skipped by it, and a row end is never
# further than the channel width from the nearest tap then.
set block [ord::get_db_block]
set tap_cell [[ord::get_db] findMaster $tap_master]
set tapped_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tapped_rows [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_has_tap 0
  set tap_xs {}
  if {[dict exists $tapped_rows [$box yMin]]} {
    set tap_xs [dict get $tapped_rows [$box yMin]]
  }
  foreach x $tap_xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set row_has_tap 1
      break
    }
  }
  if {$row_has_tap} {
    continue
  }
  set ends [list [$box xMin] [expr {[$box xMax] - [$tap_cell getWidth]}]]
  foreach x [lsort -unique -integer $ends] {
    set tap [odb::dbInst_create $block $tap_cell "CHANNEL_TAP_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "channel taps: $added taps added in rows that had none"
