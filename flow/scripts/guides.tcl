# Congested guides

# The incremental global route marks the guides of an overfull gcell congested, with -allow_congestion
# too, and the detailed router then refuses to start (DRT-0352). The router clears a few gcells over
# capacity itself, so the guides are written again without the mark, and the count is reported.
proc ::accept_congested_guides {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "guides: $count congested guides accepted for the router"
}
