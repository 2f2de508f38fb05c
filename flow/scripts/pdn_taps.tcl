# TopMetal2 taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]

# Find the TopMetal1 strap of a net whose centre lies nearest to x, in database units.
proc strap_center {net_name x} {
  set best ""
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$best eq "" || abs($center - $x) < abs($best - $x)} {
        set best $center
      }
    }
  }
  return $best
}

# Measure the TopMetal1 straps of VDD.
set centers {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      set tm1_width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    }
  }
}
set centers [lsort -integer -unique $centers]
set tm1_pitch [expr {double([lindex $centers 1] - [lindex $centers 0]) / $dbu}]

# Build the via array between a TopMetal1 strap and a tap above it.
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set margin [expr {[$core yMin] - [$die yMin]}]
set half_width [expr {round($tm1_width * $dbu / 2.0)}]
set cut_size [expr {round(0.90 * $dbu)}]
set cut_pitch [expr {round(1.96 * $dbu)}]
set enclosure [expr {round(0.55 * $dbu)}]
set params [odb::new_dbViaParams]
$params setBottomLayer $tm1
$params setCutLayer [$tech findLayer TopVia2]
$params setTopLayer $tm2
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing [expr {$cut_pitch - $cut_size}]
$params setYCutSpacing [expr {$cut_pitch - $cut_size}]
foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
  $params set$side $enclosure
}
$params setNumCutCols [expr {(2 * $half_width - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
$params setNumCutRows [expr {($margin - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
set tap_via [odb::dbVia_create $block tap_via]
$tap_via setViaGenerateRule [$tech findViaGenerateRule viagen67]
$tap_via setViaParams $params

# Put three taps per rail on the north edge and three on the south, at 1/6, 1/2 and 5/6 of the width.
# Each tap spans the die margin over a TopMetal1 strap of its own net, VDD a quarter pitch west of the point.
set taps 0
foreach net_name {VDD VSS} shift {-0.25 0.25} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  set swire [lindex [$net getSWires] 0]
  foreach fraction {1 3 5} {
    set x [strap_center $net_name [expr {round(($fraction * $die_width / 6.0 + $shift * $tm1_pitch) * $dbu)}]]
    foreach {y0 y1} [list [$die yMin] [$core yMin] [$core yMax] [$die yMax]] {
      set x0 [expr {$x - $half_width}]
      set x1 [expr {$x + $half_width}]
      odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 STRIPE
      odb::dbSBox_create $swire $tap_via $x [expr {($y0 + $y1) / 2}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      incr taps
    }
  }
}
puts "pdn: $taps TopMetal2 taps, TopMetal1 pitch $tm1_pitch um"

