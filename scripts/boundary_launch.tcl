# Launch of the slice inputs from the top, measured on the routed top with every slice flat

set corner $::env(BOUNDARY_CORNER)
set report [open $::env(BOUNDARY_REPORT) w]

proc note {args} {
  puts $::report [join $args " "]
  flush $::report
}

proc ps {value} {
  format %.2f $value
}

note corner $corner sdc $::env(BOUNDARY_SDC)

# Libraries of one corner
foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}

# Both netlists, linked flat
read_verilog $::env(BOUNDARY_SLICE_NETLIST)
read_verilog $::env(BOUNDARY_TOP_NETLIST)
link_design snoop_responder
note top $::env(BOUNDARY_TOP_NETLIST) slice $::env(BOUNDARY_SLICE_NETLIST)

set cells [get_cells * -filter "ref_name == snoop_slice"]
set copies [lsort [lmap cell $cells { get_full_name $cell }]]
if {[llength $copies] != 8} {
  error "found [llength $copies] slice copies, not 8"
}

# Parasitics of each level
read_spef $::env(BOUNDARY_TOP_SPEF)
foreach copy $copies {
  read_spef -path $copy $::env(BOUNDARY_SLICE_SPEF)
}

# Functional constraints with the tree built, as in flat timing
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_TOP_SPEF)

# Slice input groups
# Every group here is launched by a top register. The test pins come from the top's ports, and
# clk is the clock, so neither is measured. A slice input in no group stops the run.
set groups {
  snoop    {snoop_*}
  go       {go_*}
  request  {req_*}
  beat     {wb_*}
  credit   {rsp_credit rel_credit data_grant}
  mbist    {mbist_*}
  reset    {rst_n}
  enable   {clk_en}
}
set unmeasured {clk test_mode scan_en scan_in*}

set probe [lindex $copies 0]
set group_ports {}
foreach pin [get_pins $probe/* -filter "direction == input"] {
  set port [get_property $pin name]
  set owner ""
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend owner $group
      }
    }
  }
  foreach pattern $unmeasured {
    if {[string match $pattern $port]} {
      lappend owner none
    }
  }
  if {[llength $owner] != 1} {
    error "slice input $port belongs to [llength $owner] groups"
  }
  if {$owner ne "none"} {
    dict lappend group_ports $owner $port
  }
}

# Top driver and slice loads of every measured pin
# The slice's constraints put a repeater of the top in front of each input, so a pin's arrival is
# taken at the output of the top cell that drives it. The loads inside the copy pick the hold
# paths through the pin.
set links {}
foreach copy $copies {
  dict for {group ports} $group_ports {
    foreach port $ports {
      set drivers {}
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $copy/$port]]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
          lappend drivers $pin
        }
      }
      set loads {}
      foreach pin [get_pins -of_objects [get_nets $copy/$port]] {
        if {![get_property $pin is_hierarchical]} {
          lappend loads $pin
        }
      }
      if {[llength $drivers] != 1 || [llength $loads] == 0} {
        error "$copy/$port has [llength $drivers] drivers and [llength $loads] loads"
      }
      dict set links $copy $group $port [list [lindex $drivers 0] $loads]
    }
  }
}

# The slice's own check adds its hold uncertainty once, so none is counted here. This comes after
# the netlist queries above, because sta crashed in find_timing_paths when it came before them.
set_clock_uncertainty -hold 0 [all_clocks]

# Register clock arrivals of each copy
# The slice times its inputs from the early arrival at its reference register, so each copy's
# registers are averaged early. Clock gates and SRAMs are no registers of the tree.
set early {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set name [get_full_name $pin]
  set copy [string range $name 0 [string first / $name]-1]
  if {$copy in $copies} {
    dict lappend early $copy [get_property $pin arrival_min_rise]
  }
}

# Figures
# A pin's figure is its earliest arrival less the copy's early register mean, and less the top's
# share of the clock derate that flat timing charges between the launching register and the slice:
# the spread of late and early arrival at the slice's clock pin, less the common path credit of the
# pin's worst hold path. A pin that is no endpoint's worst path gets no credit.
set figures {}
foreach copy $copies {
  set registers [dict get $early $copy]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set root {}
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {![get_property $pin is_hierarchical]} {
      lappend root $pin
    }
  }
  if {[llength $root] != 1} {
    error "$copy/clk reaches [llength $root] pins, not the root gate alone"
  }
  set spread [expr {[get_property $root arrival_max_rise] - [get_property $root arrival_min_rise]}]
  note copy $copy registers [llength $registers] early_mean [ps $mean] \
    clock_pin_early [ps [get_property $root arrival_min_rise]] \
    clock_pin_late [ps [get_property $root arrival_max_rise]]

  dict for {group ports} [dict get $links $copy] {
    set owner {}
    set loads {}
    dict for {port link} $ports {
      foreach load [lindex $link 1] {
        dict set owner [get_full_name $load] $port
        lappend loads $load
      }
    }

    # Worst hold path of every endpoint behind the group, in one search
    set credits {}
    set ends {}
    foreach path_end [find_timing_paths -through $loads -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1] {
      set capture [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
      set required [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end margin]}]]
      set credit [expr {$capture - $required}]
      foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {![dict exists $owner $name]} continue
        set port [dict get $owner $name]
        if {![dict exists $credits $port] || $credit < [dict get $credits $port]} {
          dict set credits $port $credit
          dict set ends $port [get_full_name [$path_end pin]]
        }
        break
      }
    }
    if {![dict size $credits]} {
      error "no hold path through the $group pins of $copy"
    }

    set best ""
    dict for {port link} $ports {
      set driver [lindex $link 0]
      set arrival [expr {min([get_property $driver arrival_min_rise], \
                             [get_property $driver arrival_min_fall])}]
      if {$arrival > 1e20} {
        error "$copy/$port has no arrival at its driver [get_full_name $driver]"
      }
      set credit [expr {[dict exists $credits $port] ? [dict get $credits $port] : 0.0}]
      set figure [expr {$arrival - $mean - $spread + $credit}]
      if {$best eq "" || $figure < [lindex $best 0]} {
        set end [expr {[dict exists $ends $port] ? [dict get $ends $port] : "none"}]
        set best [list $figure $port [expr {$arrival - $mean}] $credit $end]
      }
    }
    lassign $best figure port raw credit end
    note figure $group copy $copy port $port value [ps $figure] arrival [ps $raw] \
      spread [ps $spread] credit [ps $credit] credited [dict size $credits] of [dict size $ports] \
      end $end
    dict lappend figures $group $figure
  }
}

# Group minimum over the eight copies
dict for {group values} $figures {
  note group $group ports [llength [dict get $group_ports $group]] \
    min [ps [tcl::mathfunc::min {*}$values]] max [ps [tcl::mathfunc::max {*}$values]]
}
close $report
