# Macro and pin placement

source [file join $::env(OBJECTS_DIR) floorplan_place_generated.tcl]

# Fix the macros, so that neither the macro placer nor the cell placer moves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
