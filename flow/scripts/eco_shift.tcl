# Shift-mode hold repair on the routed database

# The flow's constraints hold test_mode at 0, so no repair sees the scan test paths that only shift mode
# times: the reset pins through the synchronizer bypass and the crossings that one test clock turns into
# ordinary paths (run r3: removal -0.16 ns on apb_rst_n). Mend their hold here, on the extracted wires,
# and leave the routing of the changed nets to the ECO that follows.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DCF_SDC_DIR)/dace_dcf_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DCF_FLOW_DIR)/scripts/eco_spef.tcl
::eco_spef_read eco_before
puts "eco_shift: shift mode on the extracted wires"
report_worst_slack -min
report_tns -min

# Free the sites of fillers and decaps, and put them back after legalizing
source $::env(DCF_FLOW_DIR)/scripts/decap_keep.tcl
set spacers [::spacers_record $block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Repair hold, then legalize only the new buffers
repair_timing -hold -hold_margin $::env(DCF_ECO_HOLD_MARGIN_NS) -verbose
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [::spacers_restore $block $spacers eco_shift_spacer] restored dropped
puts "eco_shift: $restored decap and filler cells put back, $dropped left out where new cells stand"
check_placement -verbose

# Hand the new cells and their nets to the ECO
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
set stream [open $::env(RESULTS_DIR)/5_4_eco_shift_changes.txt w]
foreach inst $added {
  puts $stream "cell [$inst getName]"
}
foreach name [dict keys $nets] {
  puts $stream "net $name"
}
close $stream
puts "eco_shift: [llength $added] hold buffers on [dict size $nets] nets"
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
