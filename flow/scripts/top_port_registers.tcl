# Registers of the link's ports at the west end of the spine and of the cache controller's at the
# east end. Left to the placer, they sit near their loads in the middle of the die, and the port
# paths then cross most of it within what the outside's budget leaves.
# The allocations' payload registers go east with their valids: from there to the farthest column
# they have a whole cycle, against the 450 ps that the port leaves.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

set spine_low 0
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(TOP_SLICE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] == "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}

proc top_place_registers {side patterns} {
  upvar moved moved spine_low spine_low spine_high spine_high
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no port registers match $patterns"
  }

  # Columns 3 um apart from the core's edge, rows 2.5 um apart across the spine
  set step_x [expr {round(3 * $dbu)}]
  set step_y [expr {round(2.5 * $dbu)}]
  set rows [expr {max(1, ($spine_high - $spine_low - 2 * $step_y) / $step_y)}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    set offset [expr {(2 + $index / $rows) * $step_x}]
    set x [expr {$side == "west" ? [$core xMin] + $offset : [$core xMax] - $offset}]
    set y [expr {$spine_low + (1 + $index % $rows) * $step_y}]
    $inst setLocation $x $y
    lappend moved $inst
    incr index
  }
  puts [format "Placed %d port registers at the spine's %s end" [llength $registers] $side]
}

top_place_registers west {u_ingress.snoop_valid* u_ingress.snoop_charged* u_ingress.snoop_credits*
  u_ingress.snoop_returned* u_ingress.go_valid* u_ingress.h2d_req_ready* u_ingress.h2d_rsp_ready*}
top_place_registers east {u_ingress.req_* u_ingress.cqid_error* u_ingress.cc_req_ready*
  u_ingress.cc_wb_ready* u_release_merge.cc_rel_*}
