# Decaps and fillers kept in place through a change of the routed database

# Record the place of every decap and filler.
proc ::spacers_record {block} {
  set spacers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $spacers
}

# Put every recorded decap and filler back where it was, unless a cell now covers its sites, and fill the
# gaps left by removed or moved cells with plain fillers. The router then sees the rows as full as in the
# first routing, whose decap step filled every gap before it.
proc ::spacers_restore {block spacers prefix} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set dropped 0
  foreach spacer $spacers {
    lassign $spacer master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$restored"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  ::gaps_fill $block $prefix
  global_connect
  return [list $restored $dropped]
}

# Fill every gap in the rows with the plain fillers, two sites where they fit. The placer's own filler
# step does not see the decaps and fillers put back above, and placed its fillers over them (DPL-0033).
proc ::gaps_fill {block prefix} {
  set fill_2 [[ord::get_db] findMaster sg13g2_fill_2]
  set fill_1 [[ord::get_db] findMaster sg13g2_fill_1]
  set boxes {}
  foreach inst [$block getInsts] {
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set base [[$block getCoreArea] yMin]
  set by_row [dict create]
  foreach box $boxes {
    set first [expr {([$box yMin] - $base) / $height}]
    set last [expr {([$box yMax] - 1 - $base) / $height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend by_row $index [list [$box xMin] [$box xMax]]
    }
  }
  set count 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y0 [$row_box yMin]
    set site [[$row getSite] getWidth]
    set index [expr {($y0 - $base) / $height}]
    set spans {}
    if {[dict exists $by_row $index]} {
      foreach span [dict get $by_row $index] {
        if {[lindex $span 1] <= [$row_box xMin] || [lindex $span 0] >= [$row_box xMax]} continue
        lappend spans $span
      }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      while {$start - $x >= $site} {
        set master [expr {$start - $x >= 2 * $site ? $fill_2 : $fill_1}]
        set inst [odb::dbInst_create $block $master "${prefix}_gap_$count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y0
        $inst setPlacementStatus PLACED
        incr count
        incr x [$master getWidth]
      }
      if {$end > $x} {
        set x [expr {[$row_box xMin] + (($end - [$row_box xMin] + $site - 1) / $site) * $site}]
      }
    }
  }
  return $count
}
