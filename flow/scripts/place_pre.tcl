# Inverter entry registers

# The inverter's request registers take each lane's entry state one cycle before the inverter's first
# stage. Left to the placer they sat beside the lanes' state macros, up to 1.4 mm west of that stage, so
# the stage's normalisation logic drove a long wire through a gap between macros (2.4 ns of slew in run
# r3). They are held in an array east of the macro field at the middle band during global placement, so
# that the long wire falls on the request transfer, which has the whole cycle.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set macro_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  }
}

set entry {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $::env(DCF_INVERTER_ENTRY) $name]} {
    lappend entry [list $name $inst]
  }
}
if {[llength $entry] == 0} {
  utl::error FLW 1 "place_pre: no instance matches $::env(DCF_INVERTER_ENTRY)"
}

# Lay them out in columns of lane and field order, centred on the core's middle height
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_pitch [expr {round($::env(DCF_INVERTER_ENTRY_PITCH_UM) * $dbu)}]
set per_column $::env(DCF_INVERTER_ENTRY_ROWS)
set x0 [expr {$macro_east + round($::env(DCF_INVERTER_ENTRY_OFFSET_UM) * $dbu)}]
set y_mid [expr {([$core yMin] + [$core yMax]) / 2}]
set y0 [expr {[$core yMin] + (($y_mid - [$core yMin]) / $row_height - $per_column) * $row_height}]

set index 0
foreach item [lsort -dictionary -index 0 $entry] {
  set inst [lindex $item 1]
  set column [expr {$index / $per_column}]
  set row [expr {$index % $per_column}]
  set x [expr {$x0 + $column * $column_pitch}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {$y0 + 2 * $row * $row_height}]
  $inst setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
set columns [expr {($index + $per_column - 1) / $per_column}]
puts [format "place_pre: %d inverter entry cells held in %d columns from x %.1f um, y %.1f to %.1f um" \
  $index $columns [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($y0 + 2 * ($per_column - 1) * $row_height) / $dbu}]]
