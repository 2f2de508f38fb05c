# Macro and supply check on the placed design

read_db $::env(DCF_CHECK_ODB)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set failures 0

# Each macro lies inside the core, on the manufacturing grid, fixed, in an orientation that faces
# its pins to a channel, and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "FAIL macro $name is [$inst getOrient], which faces its pins away from a channel"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is not fixed"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr failures
    }
  }
}
puts "ok   [llength $macros] macros checked"

# Check that the cells are legally placed.
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
} else {
  puts "ok   check_placement is clean"
}

# Every supply pin sits on a supply net, and each supply net reaches its taps.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      if {$loose < 10} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower [$iterm getSigType]] net"
      }
      incr loose
    }
  }
}
if {$loose} {
  puts "FAIL $loose supply pins are unconnected"
  incr failures
} else {
  puts "ok   every supply pin is on its net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL check_power_grid $net: $message"
    incr failures
  } else {
    puts "ok   check_power_grid $net"
  }
}

if {$failures} {
  puts "check_layout: $failures failures"
  exit 1
}
puts "check_layout: pass"
