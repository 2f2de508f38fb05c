# APB clock delay

# In scan test one clock drives both clock ports, so the APB flops must see the core tree's insertion
# delay. The APB tree is small and arrives about 3 ns before the core tree, which left 832 shift-mode hold
# misses on the APB to core paths and 4.1 ns of port skew in the first routed build. Delay cells between
# the apb_clk port and its tree take the APB flops' mean arrival up to the core flops' mean, at the slow
# corner. In functional mode the two clocks are asynchronous and the APB port budgets count from the
# mean arrival, so the delay costs nothing there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $::env(DCF_APB_DELAY_CELL)]
proc ::apb_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 940 "apb_balance: no register clocked by $clock"
  }
  return [expr {$total / $count}]
}

# Measure both trees.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
set core_mean [::apb_mean_arrival core_clk]
set apb_mean [::apb_mean_arrival apb_clk]
puts [format "apb_balance: mean arrival core_clk %.3f ns, apb_clk %.3f ns" $core_mean $apb_mean]

# Add delay cells at the root one at a time, moving the tree to the end of the chain, until the APB
# mean reaches the core mean.
set port_net [$block findNet apb_clk]
set loads [$port_net getITerms]
set anchor [[lindex $loads 0] getInst]
lassign [$anchor getLocation] anchor_x anchor_y
set input_net $port_net
set added 0
while {$apb_mean < $core_mean - $::env(DCF_APB_DELAY_TOLERANCE_NS)} {
  if {$added >= 40} {
    utl::error FLW 941 "apb_balance: 40 delay cells did not reach the core mean"
  }
  set cell [odb::dbInst_create $block $delay_master "apb_clk_delay_$added"]
  $cell setLocation $anchor_x $anchor_y
  $cell setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block "apb_clk_delay_net_$added"]
  $output_net setSigType CLOCK
  [$cell findITerm A] connect $input_net
  [$cell findITerm X] connect $output_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  set input_net $output_net
  incr added
  estimate_parasitics -placement
  set apb_mean [::apb_mean_arrival apb_clk]
}
puts [format "apb_balance: %d delay cells (%s), mean arrival apb_clk %.3f ns" $added \
  $::env(DCF_APB_DELAY_CELL) $apb_mean]
