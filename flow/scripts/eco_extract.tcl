# Extraction of the routed database for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Take the technology LEF's cut resistances, as sign-off's extraction does. The platform's RC setting
# leaves 2 ohm a cut in the database, a tenth of the LEF's 20 ohm.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
source $::env(DCF_FLOW_DIR)/scripts/eco_spef.tcl
::eco_spef_write eco_before
