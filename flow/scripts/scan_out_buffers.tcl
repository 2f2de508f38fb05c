# Scan-out port buffers

# The chains end on the scan-out ports after the port buffers were placed, so each last flop drove its
# port directly. Put a buffer between each such port and its driver, at the port.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match "test_scan_out*" [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered} continue
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$added"]
  set port_net [odb::dbNet_create $block "scan_out_port_$added"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "scan_out_buffers: $added buffers added"
detailed_placement
global_connect
