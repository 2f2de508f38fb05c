# Corner parasitics for the ECO

# Sign-off scales the extracted capacitance by corner (C_UNIT 1.12 PF in its slow SPEF, 0.88 PF in its
# fast one). Write a copy of the extraction for each corner with the same unit, so that the ECO repairs
# against the delays that sign-off reads.
set ::eco_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc ::eco_spef_write {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scale [dict get $::eco_cap_scale $corner]
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc ::eco_spef_read {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}
