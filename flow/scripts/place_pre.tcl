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

# Macro read registers

# Read data leaves a macro 6.4 to 6.6 ns after the clock at the slow corner and must go straight into a flop.
# Left to the placer, the registers followed their loads into the channel, up to 334 um from their pins, and
# 72 output pins drove more than their 64 fF limit (run s5). Each register is held beside its pin, in the
# two rows next to the macro's keep-out, during global placement.
set keepout [expr {round($::env(DCF_MACRO_KEEPOUT_UM) * $dbu)}]
set held 0
set skipped 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set register [$load getInst]
      }
    }
    if {$register eq ""} {
      incr skipped
      continue
    }

    # Place it at the pin's x, alternating between the two rows
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - [[$register getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set row [expr {$index % 2}]
    if {$pins_up} {
      set y [expr {[$box yMax] + $keepout + $row_height - 1}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height + $row) * $row_height}]
    } else {
      set y [expr {[$box yMin] - $keepout - $row_height}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - $row) * $row_height}]
    }
    $register setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr index
    incr held
  }
}
if {$held == 0 || $skipped > 0} {
  utl::error FLW 2 "place_pre: $held macro read registers held, $skipped read data pins without a register"
}
puts "place_pre: $held macro read registers held beside their pins"
