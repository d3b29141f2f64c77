# Flat timing of the routed top, with every slice as its own netlist and parasitics
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# Setup at SS, hold at both corners. The clk_en budget is judged late at SS and early at FF.
set checks [dict get {ss {setup hold} ff hold} $corner]
set side [dict get {ss max ff min} $corner]
set summary [open $::env(FLAT_REPORT) w]
set paths $::env(FLAT_PATHS)
file delete -force $paths

proc note {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc section {name} {
  note "== $name"
}

proc captured {command} {
  with_output_to_variable text { uplevel 1 $command }
  return $text
}

proc last_number {text} {
  if {![regexp {(-?[0-9.]+)\s*$} $text -> value] || ![string is double -strict $value]} {
    error "no figure at the end of '[string trim $text]'"
  }
  return $value
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc ps {value} {
  format %.2f $value
}

section run
note mode $mode corner $corner checks {*}$checks
note start [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]

# Libraries of one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
note libraries [llength $::env(FLAT_LIBS)]

# Both netlists, linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snoop_responder
note netlist top $::env(FLAT_TOP_NETLIST)
note netlist slice $::env(FLAT_SLICE_NETLIST)

# Slice copies, by their instances in the top's netlist
set in [open $::env(FLAT_TOP_NETLIST)]
set found [regexp -all -inline -line {^\s*snoop_slice\s+\\?(\S+)\s*\(} [read $in]]
close $in
set copies [lsort [lmap {line name} $found { set name }]]
if {[llength $copies] != 8} {
  error "found [llength $copies] slice copies in $::env(FLAT_TOP_NETLIST), not 8"
}
foreach copy $copies {
  if {[llength [get_pins -quiet $copy/clk_en]] != 1} {
    error "slice copy $copy has no clk_en pin in the linked design"
  }
}
note copies [llength $copies]

# Parasitics of each level from its final layout
section parasitics
read_spef $::env(FLAT_TOP_SPEF)
note top $::env(FLAT_TOP_SPEF_SOURCE) $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_SLICE_SPEF)
  note $copy $::env(FLAT_SLICE_SPEF_SOURCE) $::env(FLAT_SLICE_SPEF)
}

# A driver without parasitics is harmless only where its net has no load, such as an adder's unused
# carry output
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation \
  -> unannotated partial]} {
  error "no parasitic annotation counts in '$annotation'"
}
set loaded 0
set listed [string range $annotation 0 [string first "partially unannotated" $annotation]]
foreach line [split $listed \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}
note unannotated $unannotated loaded $loaded partial $partial

# Constraints of one mode, with port budgets counted from the built tree
section constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
note file $::env(FLAT_SDC)

# The slices' own constraints give their SRAMs 10% derates, because those have a typical view
# only. The top's file names no SRAM, so the slices' lines are repeated here.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
note derate srams early 0.90 late 1.10

set_propagated_clock [all_clocks]

# Port loads from the constraints count only once the parasitics are read again
read_spef $::env(FLAT_TOP_SPEF)

set expected [dict get {func {clk axi_clk} mbist {clk axi_clk} shift scan_clk} $mode]
foreach name $expected {
  if {[llength [get_clocks -quiet $name]] != 1} {
    error "clock $name is missing in mode $mode"
  }
}
foreach clock [all_clocks] {
  note clock [get_name $clock] period [ps [get_property $clock period]]
}
set core_clock [lindex $expected 0]

# Register clock arrivals
# Flat, the constraints count port delays from a mean that takes in the slices' registers, while on
# the slices' views the top sees its own registers alone, so both means are noted. The slices' own
# input delays count from the late mean of their registers at the slow corner and from the early
# mean at the fast one, which the clk_en budget below follows.
proc add_arrival {name key value} {
  upvar 1 $name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0}
  }
  lassign [dict get $table $key] count sum
  dict set table $key [list [incr count] [expr {$sum + $value}]]
}

proc mean_arrival {table key} {
  lassign [dict get $table $key] count sum
  expr {$sum / $count}
}

set arrivals {}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set name [get_full_name $pin]
  set copy [string range $name 0 [string first / $name]-1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  add_arrival arrivals all [expr {($early + $late) / 2}]
  if {$copy in $copies} {
    add_arrival arrivals $copy [expr {$side eq "max" ? $late : $early}]
  } else {
    add_arrival arrivals top [expr {($early + $late) / 2}]
  }
}
note mean $core_clock all [ps [mean_arrival $arrivals all]] top [ps [mean_arrival $arrivals top]]

# Whole design
section slack
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  note wns $check [ps [last_number [captured [list report_worst_slack -$delay -digits 4]]]]
  note tns $check [ps [last_number [captured [list report_tns -$delay -digits 4]]]]

  report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -format end \
    -digits 2 >> $paths
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin net} -digits 2 >> $paths
}

section endpoints
set setup_report [captured {check_setup -verbose}]
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $setup_report -> unconstrained
note unconstrained $unconstrained warnings [regexp -all -line {^Warning:} $setup_report]
set out [open $paths a]
puts $out "check_setup -verbose\n$setup_report"
close $out

# Root clock gates
# Each slice's clk_en reaches exactly one integrated clock gate, whose clock pin is on the slice's
# clock pin. Its checks on the enable are the slice's gating checks. The top side of clk_en is its
# arrival at the slice pin, counted from the mean clock arrival at that slice's registers.
section clk_en
note budget 250.00
foreach copy $copies {
  set ends [get_fanout -from [get_pins $copy/clk_en] -endpoints_only]
  if {[llength $ends] != 1 || ![string match */ENA [get_full_name [lindex $ends 0]]]} {
    error "$copy/clk_en reaches [llength $ends] ends, not one gate enable"
  }
  set enable [lindex $ends 0]
  set gate [get_cells -of_objects $enable]
  if {![get_property [get_property $gate liberty_cell] is_clock_gate]} {
    error "[get_full_name $enable] is on [get_property $gate ref_name], no clock gate"
  }
  set clock_pin [get_full_name $gate]/CLK
  set reached [lmap pin [get_fanout -from [get_pins $copy/clk] -pin_levels 1] { get_full_name $pin }]
  if {$clock_pin ni $reached} {
    error "[get_full_name $gate] is not on the clock pin of $copy"
  }
  if {![dict exists $arrivals $copy]} {
    error "no registers of $copy on $core_clock"
  }
  set used [expr {[get_property [get_pins $copy/clk_en] arrival_$side] - [mean_arrival $arrivals $copy]}]

  note $copy gate [get_full_name $gate] cell [get_property $gate ref_name] \
    slack [ps [get_property $enable slack_$side]] used [ps $used] \
    registers [lindex [dict get $arrivals $copy] 0]
  report_checks -to $enable -path_delay $side -fields {slew cap input_pin net} -digits 2 >> $paths
}

# Transitions of mbist_mode
# The memory test's constraints leave mbist_mode free, so its edges are timed from the port with the
# test ports' budget. The other modes hold it constant, and no path starts there. The worst slack is
# the port's own, the endpoints those that it reaches.
section mbist_mode
set port [get_ports mbist_mode]
set reached [llength [get_fanout -from $port -endpoints_only]]
set found 0
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -from $port -path_delay $delay -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    continue
  }
  incr found
  note from mbist_mode $check endpoints $reached slack [ps [get_property $port slack_$delay]] \
    to [plain [get_property [lindex $ends 0] endpoint]]
  report_checks -from $port -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pin net} -digits 2 >> $paths
}
if {$found == 0} {
  note held
}

section finish
note finish [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
close $summary
