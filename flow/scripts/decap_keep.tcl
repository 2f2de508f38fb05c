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
  filler_placement $::env(FILL_CELLS)
  global_connect
  return [list $restored $dropped]
}
