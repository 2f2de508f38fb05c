# Power grid

# supply nets of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Round a length to 0.01 um, a multiple of the manufacturing grid.
proc grid_um {value} {
  return [expr {round($value * 100.0) / 100.0}]
}

# The taps sit at 1/6, 1/2 and 5/6 of the width, each VDD tap a quarter pitch west of that point and its VSS tap
# a quarter pitch east. The TopMetal1 pitch divides the third of the width between taps, so that straps lie under
# every tap.
set tap_spacing [expr {$die_width / 3.0}]
set tm1_pitch [expr {2.0 * [grid_um [expr {$tap_spacing / round($tap_spacing / $::env(DCF_TM1_PITCH_UM)) / 2.0}]]}]
set tm1_width $::env(DCF_TM1_WIDTH_UM)
set first_vdd [expr {$die_width / 6.0 - $tm1_pitch / 4.0}]
set tm1_offset [grid_um [expr {fmod($first_vdd - $core_x - $tm1_width / 2.0 + $tm1_pitch, $tm1_pitch)}]]
set tm1_spacing [grid_um [expr {$tm1_pitch / 2.0 - $tm1_width}]]

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -spacing $tm1_spacing \
  -offset $tm1_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(DCF_TM2_WIDTH_UM) -pitch $::env(DCF_TM2_PITCH_UM) \
  -spacing [grid_um [expr {$::env(DCF_TM2_PITCH_UM) / 2.0 - $::env(DCF_TM2_WIDTH_UM)}]] -offset $::env(DCF_TM2_OFFSET_UM)
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run north-south on Metal4. Metal5 straps cross them over each macro and rise to TopMetal1.
# Over the cells Metal5 is left to the signals.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(DCF_M5_WIDTH_UM) -pitch $::env(DCF_M5_PITCH_UM) \
  -spacing [grid_um [expr {$::env(DCF_M5_PITCH_UM) / 2.0 - $::env(DCF_M5_WIDTH_UM)}]] -offset $::env(DCF_M5_OFFSET_UM)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

