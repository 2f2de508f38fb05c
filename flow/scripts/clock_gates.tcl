# Clock gate placement

# A clock gate drives the root buffer of its branch through its own small output. Where the tree builder
# put that root far from the gate, the routed wire between them carries the whole branch: lane 0's
# state-load gate sat 433 um from its root, the wire took 597 fF once routed round a macro row, and the
# gate's 128 registers were clocked up to 11.4 ns late. Move each such gate to the middle of its loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {50 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load_box [[$iterm getInst] getBBox]
    lappend xs [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
    lappend ys [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= $reach} continue
  puts [format "clock_gates: %s moved %.1f um to its loads" [$inst getName] [expr {$distance / double($dbu)}]]
  $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  incr moved
}
puts "clock_gates: $moved clock gates moved"
