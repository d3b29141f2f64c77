# Global route figures, judged before the detailed route
source [file join [file dirname [info script]] top_stage_report.tcl]

# Port buffers
# The repairs' rebuilt logic cones can take an input port's buffer into a gate, as happened to
# h2d_rsp_valid, and every input port must meet a buffer before any logic. Such a port gets its
# buffer back here, before the detailed route, with its net routed again.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![[$inst getMaster] isSequential]} {
      lappend unbuffered $net
      break
    }
  }
}
if {[llength $unbuffered] > 0} {
  global_route -start_incremental
  foreach net $unbuffered {
    puts "Port buffer put back on [$net getName]"
    insert_buffer -buffer_cell $::env(TOP_PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
  }
  detailed_placement
  check_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
set ::clock_tree_built 1
top_stage_report 5_1_grt
