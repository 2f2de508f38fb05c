# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Follow a clock net back through clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the clocks of the flops in a D pin's fan-in cone, with "unclocked" for the inputs that no clock
# times, "port" for the other inputs and "tie" for constants.
proc fanin_clocks {inst} {
  set sources {}
  set pending [list [[$inst findITerm D] getNet] 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net depth]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend sources [expr {[$bterm getName] in $::env(DCF_UNCLOCKED_INPUTS) ? "unclocked" : "port"}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match *tie* $master]} {
        lappend sources tie
        continue
      }
      set clock_pin "NULL"
      foreach pin {CLK GATE_N A_CLK} {
        if {[$driver findITerm $pin] ne "NULL"} {
          set clock_pin [$driver findITerm $pin]
          break
        }
      }
      if {$clock_pin ne "NULL"} {
        lappend sources [clock_root [$clock_pin getNet]]
      } elseif {$depth < 8} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet] [expr {$depth + 1}]
          }
        }
      } else {
        lappend sources deep
      }
    }
  }
  return [lsort -unique $sources]
}

# Collect the scan flops with their clock and place.
set scan_masters {}
foreach pair $::env(DCF_SCAN_CELLS) {
  lappend scan_masters [lindex [split $pair :] 1]
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}

# Find the input pins that a net reaches, through the buffers that placement put in.
proc data_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      lappend loads port
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# A synchronizer's first stage takes only other clocks and unclocked inputs, and feeds only the next flop's D.
# It is kept just ahead of that flop in its chain, so that its output reaches nothing else.
set facts_file [file join $::env(OBJECTS_DIR) scan_facts.txt]
set facts [open $facts_file w]
set core [[$block getCoreArea] ll]
puts $facts "origin [expr {double([lindex $core 0]) / $dbu}] [expr {double([lindex $core 1]) / $dbu}]"
puts $facts "chains $::env(DCF_SCAN_CHAINS)"
set first_stages 0
set synchronizers {}
foreach inst $flops {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 902 "scan: no clock port found for [$inst getName]"
  }
  set partner "-"
  set loads [data_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] == 1 && [lindex $loads 0] ne "port"} {
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [[$next getMaster] getName] in $scan_masters
        && [clock_root [[$next findITerm CLK] getNet]] eq $clock} {
      set sources [fanin_clocks $inst]
      if {[llength $sources] && $clock ni $sources && "port" ni $sources && "deep" ni $sources} {
        set partner [$next getName]
        lappend synchronizers $inst $next
        incr first_stages
      }
    }
  }
  lassign [$inst getLocation] x y
  puts $facts "flop [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $partner"
}
close $facts
puts "scan: [llength $flops] scan flops, $first_stages synchronizer first stages"

# Place each synchronizer's second stage beside its first, so that no wire eats into the settling time.
# Its tie cells come along.
foreach {first second} $synchronizers {
  lassign [$first getLocation] x y
  set x [expr {$x + [[$first getMaster] getWidth]}]
  $second setLocation $x $y
  foreach iterm [$second getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[$other isOutputSignal] && [string match *tie* [[$tie getMaster] getName]]} {
        $tie setLocation $x $y
      }
    }
  }
}

# Order the chains.
set order_file [file join $::env(OBJECTS_DIR) scan_chains.txt]
puts [exec $::env(PYTHON_EXE) [file join $::env(DCF_FLOW_DIR) scan_chains.py] $facts_file $order_file]

# Give a flop's Q a net, creating one where Q was unused.
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Find the net that a scan-in port drives, past the port buffer if placement added one.
proc scan_in_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 903 "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm X]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${name}_scan_buffered"]
    }
    return [$output getNet]
  }
  return $net
}

# Drive a scan-out port from a chain's last flop. The RTL ties the port low, so the tie gives way,
# and a port buffer that placement added stays.
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set target $bterm
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set target [[$iterm getInst] findITerm A]
        set old [$target getNet]
      }
    }
  }
  $target disconnect
  $target connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
}

# Put a lockup latch behind the last flop of a clock, open while that clock is low.
proc lockup {from name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $::env(DCF_SCAN_LOCKUP)] $name]
  lassign $::env(DCF_SCAN_TIE) tie_cell tie_pin
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie"]
  lassign [$from getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set reset_net [odb::dbNet_create $block "${name}_reset_b"]
  [$tie findITerm $tie_pin] connect $reset_net
  [$latch findITerm RESET_B] connect $reset_net
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [q_net $from]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  return $out
}

# Stitch each chain from its scan-in port through its flops to its scan-out port.
set chains [open $order_file]
set index 0
set lockups 0
while {[gets $chains line] >= 0} {
  # Split by hand, since the escaped brackets in the names are no list syntax.
  set words [split [string trim $line] " "]
  if {[lindex $words 0] ne "chain"} continue
  set previous ""
  set previous_clock ""
  set net [scan_in_net "test_scan_in\[$index\]"]
  foreach name [lrange $words 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 905 "scan: $name is not in the design"
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne $previous_clock} {
      set net [lockup $previous "scan_lockup_$lockups"]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
    set previous $inst
    set previous_clock $clock
  }

  connect_scan_out "test_scan_out\[$index\]" $net
  incr index
}
close $chains
if {$index != $::env(DCF_SCAN_CHAINS)} {
  utl::error FLW 904 "scan: $index chains stitched, $::env(DCF_SCAN_CHAINS) planned"
}
puts "scan: $index chains stitched with $lockups lockup latches"
