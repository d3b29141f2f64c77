# Hold buffers of a routed level at the fast corner, their min paths and the gate above each register
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}

if { [info exists ::env(HOLD_DEF)] && $::env(HOLD_DEF) ne "" } {
  read_def $::env(HOLD_DEF)
} else {
  read_verilog $::env(HOLD_NETLIST)
  link_design $::env(HOLD_TOP)
}

# The flow writes its SDC with driving cells from the slow library, which this session does not
# load, so the library is dropped and the fast corner's cell of the same name drives the port
set in [open $::env(HOLD_SDC)]
set constraints [read $in]
close $in
set fast_sdc [file rootname $::env(HOLD_TABLE)]_fast.sdc
set out [open $fast_sdc w]
puts $out [regsub -all -- {-library \S+ } $constraints {}]
close $out
read_sdc $fast_sdc
read_spef $::env(HOLD_SPEF)

set table [open $::env(HOLD_TABLE).part w]

proc row {args} {
  puts $::table [join $args \t]
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Clock gate above an input pin, through the tree's buffers and inverters. A pin fed by a port
# gives '-', and one fed by other logic gives that cell's name in brackets.
proc gate_above {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return "-"
  }
  set key [get_full_name $net]
  if { [info exists ::above($key)] } {
    return $::above($key)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    set result "-"
  } else {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set library_cell [get_property $cell liberty_cell]
    if { [string match ICG* $master] } {
      set result [plain $cell]
    } elseif { $library_cell ni {"" NULL} && ([get_property $library_cell is_buffer]
               || [get_property $library_cell is_inverter]) } {
      set result [gate_above [get_pins -of_objects $cell -filter "direction == input"]]
    } else {
      set result "\[[plain $cell]\]"
    }
  }
  set ::above($key) $result
  return $result
}

# Cells on a data path other than buffers, inverters and the launching register
proc logic_cells {path launch} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set library_cell [get_property $cell liberty_cell]
    if { [plain $cell] eq $launch || ([get_property $library_cell is_buffer]
         || [get_property $library_cell is_inverter]) } {
      continue
    }
    incr count
  }
  return $count
}

# Registers and gates
set registers 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  row register [plain $cell] [get_property $cell ref_name] [gate_above $pin]
  incr registers
}
set gates 0
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  row gate [plain $cell] [get_property $cell ref_name] [gate_above $clock_pin]
  incr gates
}

# Hold buffers, as the flow's repair names them, and the worst min path to each endpoint
set buffers 0
set paths 0
foreach cell [get_cells -quiet hold*] {
  set name [plain $cell]
  if { ![regexp {^hold[0-9]+$} $name] } {
    continue
  }
  set master [get_property $cell ref_name]
  row buffer $name $master
  incr buffers
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach path [find_timing_paths -path_delay min -through $output -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [expr {[$start is_top_level_port] ? "" : [plain [get_cells -of_objects $start]]}]
    row path $name [plain $start] [expr {[$start is_top_level_port] ? "port" : "pin"}] \
      [plain $end] [expr {[$end is_top_level_port] ? "port" : "pin"}] \
      [format %.2f [get_property $path slack]] [logic_cells $path $launch]
    incr paths
  }
}

row done $registers $gates $buffers $paths
close $table
file rename -force $::env(HOLD_TABLE).part $::env(HOLD_TABLE)
puts "HOLD_GROUPS registers $registers gates $gates buffers $buffers paths $paths"
