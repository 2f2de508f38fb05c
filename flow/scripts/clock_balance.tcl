# Clock leaf balance

# Registers without a clock gate sit two to four buffer levels above the gated ones, so they are clocked
# early (pass5's placement with the trunk: 928 of 11,963 core registers from 2.5 ns, the median at 3.28 ns,
# the latest at 3.55 ns). Delay the leaf nets whose registers' mean arrival lies more than the tolerance
# under the median with a chain of buffers between the leaf driver and its sinks. The last buffer of a
# chain drives up to eight registers, which a 1x buffer clocked at 173 ps of slew at the typical corner
# (49 pins over 150 ps on run r3's tree), so it is a larger one.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(DCF_CLOCK_BALANCE_CELL)]
set last_master [[ord::get_db] findMaster $::env(DCF_CLOCK_BALANCE_LAST_CELL)]
set tolerance $::env(DCF_CLOCK_BALANCE_TOLERANCE_NS)

proc ::balance_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend arrivals [$net getName] $arrival
  }
  return $arrivals
}

proc ::balance_median {arrivals} {
  set all [lsort -real [concat {*}[dict values $arrivals]]]
  return [lindex $all [expr {[llength $all] / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set arrivals [::balance_arrivals core_clk]
set median [::balance_median $arrivals]
puts [format "clock_balance: %d leaf nets, median register arrival %.3f ns" [dict size $arrivals] $median]

# Give each early leaf the stages that its lag needs. The macros keep their early clock, which the read
# path from their 6.6 ns clock-to-output uses.
set stage_ns $::env(DCF_CLOCK_BALANCE_STAGE_NS)
set added 0
set delayed 0
dict for {name values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lag [expr {$median - $mean}]
  if {$lag <= $tolerance} continue
  set stages [expr {int(round($lag / $stage_ns))}]
  if {$stages < 1} continue
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  lassign [[$driver getInst] getLocation] x y
  set input_net $net
  set chain_net ""
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master [expr {$stage == $stages - 1 ? $last_master : $delay_master}]
    set cell [odb::dbInst_create $block $master "clock_balance_${added}"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "clock_balance_net_${added}"]
    $output_net setSigType CLOCK
    if {$stage == 0} {
      # The first cell takes the leaf's sinks' place on the driver's net.
      foreach iterm $loads {
        $iterm disconnect
      }
    }
    [$cell findITerm A] connect $input_net
    [$cell findITerm X] connect $output_net
    set input_net $output_net
    incr added
  }
  foreach iterm $loads {
    $iterm connect $input_net
  }
  incr delayed
}
puts "clock_balance: $delayed leaf nets delayed with $added cells ($::env(DCF_CLOCK_BALANCE_CELL), the last $::env(DCF_CLOCK_BALANCE_LAST_CELL))"

detailed_placement
estimate_parasitics -placement
set arrivals [::balance_arrivals core_clk]
set all [lsort -real [concat {*}[dict values $arrivals]]]
puts [format "clock_balance: core_clk register arrivals %.3f to %.3f ns, median %.3f ns" \
  [lindex $all 0] [lindex $all end] [lindex $all [expr {[llength $all] / 2}]]]
