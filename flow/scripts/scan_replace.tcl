# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map each flop to its scan twin.
set twins [dict create]
foreach pair $::env(DCF_SCAN_CELLS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

# Find the scan enable, which also drives the clock gates' test enable.
set scan_enable_port [$block findBTerm test_scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block test_scan_en]
  $scan_enable_port connect $scan_enable
}

# Drop the held APB request bound, whose registers are replaced below.
unset_path_exceptions -setup -to [get_clocks core_clk] -from [get_pins {u_apb.req_addr*/CLK u_apb.req_wdata*/CLK u_apb.req_write*/CLK}]

# Replace each flop by a scan flop of the same name, and hang its scan enable on test_scan_en.
# dbInst swapMaster refuses masters with more pins, so the new cell takes over the old one's nets.
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} {
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|dlh|dll)} $plain]} {
      lappend unmapped "[$inst getName] ($plain)"
    }
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $twins $plain] "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"

# Bound the held APB request again on the new registers.
source [file join $::env(DCF_SDC_DIR) dace_dcf_held_request.sdc]
if {[llength $unmapped]} {
  utl::error FLW 901 "scan: no scan twin for [llength $unmapped] sequential cells: [lrange $unmapped 0 9]"
}
