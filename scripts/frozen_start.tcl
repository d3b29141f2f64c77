# Start of the top ECO's frozen table: release 1.1's routed top, read from the DEF that the
# router wrote from its final database and saved as a database that sign-off's OpenROAD reads
# (the router's own .odb carries a newer schema than sign-off's OpenROAD takes)
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(START_LEFS) {
  read_lef $lef
}
read_def $::env(START_DEF)

# A DEF that reads as an empty or unrouted block is no start: stop instead of writing one
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set wired 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr wired
  }
}
puts "start: $cells cells, [llength [$block getNets]] nets, $wired with wires"
if { $cells == 0 || $wired == 0 } {
  puts "ERROR: $::env(START_DEF) holds no placed and routed block"
  exit 1
}
write_db $::env(START_DB)
