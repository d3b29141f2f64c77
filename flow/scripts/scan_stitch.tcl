# Scan chains, stitched by location

# Each chain takes a vertical strip of the slice with an equal share of the
# flops, strips going west to east with the chain number. A chain runs down the
# west half of its strip and back up the east half, so that both of its ends
# lie by the north edge, where the scan ports are. Every flop drives its
# successor from QN, so the chains invert at each stage.

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set chain_max $::env(SCAN_CHAIN_MAX)

# One chain for each scan input of the design
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
if { $chains == 0 } {
  error "the design has no scan_in ports"
}

set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if { $count > $chains * $chain_max } {
  error "$count scan flops do not fit in $chains chains of $chain_max"
}

set flops [lsort -integer -index 1 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $strip $middle end]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set net [net_behind_buffers $net]

  foreach entry [concat $down $up] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $net
    }
  }

  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    remove_dead_net $old_net
  }

  # The tie-off that synthesis left on the port may still feed other pins. Its net keeps
  # the port's name, which would read as a second driver of the port once written out.
  set left [$block findNet "scan_out\[$chain\]"]
  if { $left != "NULL" && $left != $net } {
    $left rename "scan_tie_$chain"
  }
  $scan_out connect $net
  puts $report "chain $chain: [llength $strip] flops"
}
close $report
puts "Stitched $count scan flops into $chains chains"
