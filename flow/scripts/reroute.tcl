# Nets routed again beside changed cells

# Destroy a net's wire and reconnect one of its pins, so that an open incremental global route takes it too.
proc ::reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
    return
  }
}

# Route again the signal nets on pins within the reach of any of the boxes. The router stopped on such pins
# of untouched cells, whose access points a new neighbour had taken (DRT-1231).
proc ::reroute_beside {block boxes reach} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    dict lappend by_row [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $reach}]
    set y0 [expr {$y0 - $reach}]
    set x1 [expr {$x1 + $reach}]
    set y1 [expr {$y1 + $reach}]
    for {set row [expr {$y0 / $row_height - 1}]} {$row <= $y1 / $row_height} {incr row} {
      if {![dict exists $by_row $row]} continue
      foreach inst [dict get $by_row $row] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] < $x0 || [$inst_box xMin] > $x1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} continue
          ::reroute_net $net
          incr count
        }
      }
    }
  }
  return $count
}
