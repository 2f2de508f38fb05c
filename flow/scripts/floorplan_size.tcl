# Floorplan size

source [file join $::env(DCF_FLOW_DIR) scripts scan_replace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Collect the site, the macros, the ports and the standard-cell area for the generator.
# ABC's buffers are left out of the area when the floorplan step removes them.
set facts_file [file join $::env(OBJECTS_DIR) floorplan_facts.txt]
set facts [open $facts_file w]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    puts $facts "site [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]"
    break
  }
}
set stdcell_area 0.0
set tie_loads 0
set tie_cells 0
set buffer_cache [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    puts $facts "macro [$inst getName] [$master getName] $width $height"
    continue
  }
  set name [$master getName]
  if {$name in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    set tie_area [expr {$width * $height}]
    incr tie_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  if {![dict exists $buffer_cache $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set buffer_cache $name [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
  }
  if {$::env(REMOVE_ABC_BUFFERS) && [dict get $buffer_cache $name]} {
    continue
  }
  set stdcell_area [expr {$stdcell_area + $width * $height}]
}
# The floorplan step gives every tied pin a tie cell of its own.
if {$tie_loads > $tie_cells} {
  set stdcell_area [expr {$stdcell_area + ($tie_loads - $tie_cells) * $tie_area}]
}
puts $facts "stdcell_area $stdcell_area"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $facts "port [$bterm getName] [string tolower [$bterm getIoType]]"
}
close $facts

# Let the generator size the die and lay out the macros and pins.
set size_tcl [file join $::env(OBJECTS_DIR) floorplan_size_generated.tcl]
set place_tcl [file join $::env(OBJECTS_DIR) floorplan_place_generated.tcl]
puts [exec $::env(PYTHON_EXE) $::env(DCF_FLOORPLAN) $facts_file $size_tcl $place_tcl]
source $size_tcl
puts "floorplan: DIE_AREA $::env(DIE_AREA)"
puts "floorplan: CORE_AREA $::env(CORE_AREA)"
