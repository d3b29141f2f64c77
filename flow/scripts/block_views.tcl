# Hand-off views of a routed level, one step a session
set step $::env(VIEW_STEP)
set dir $::env(VIEW_DIR)
file mkdir $dir

# Libraries
if {$step == "modes"} {
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} elseif {$step == "corner"} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(VIEW_DB)
set name [[ord::get_db_block] getName]

# A macro without a timing view would drop its paths from the model
if {$step != "abstract"} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK" && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      error "no Liberty cell for [$master getName] ([$inst getName])"
    }
  }
}

# Abstract and netlists
# The plain netlist leaves out cells with supply pins alone (taps, fill, decaps), as the flow's
# final netlist does. The one with supplies keeps them for LVS and power.
if {$step == "abstract"} {
  write_abstract_lef -bloat_occupied_layers [file join $dir $name.lef]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $dir $name.v]
  write_verilog -include_pwr_gnd [file join $dir ${name}_pwr.v]
}

# One corner: parasitics, then the timing model on them
# The platform's rules hold a single model, index 0, so every corner extracts the same wires.
if {$step == "corner"} {
  set corner $::env(VIEW_CORNER)
  set stem [file join $dir ${name}_$corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $stem.spef

  # Constraints without set_driving_cell, which the model would add to every arc from the clock port
  set in [open $::env(VIEW_SDC)]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  file mkdir $::env(VIEW_WORK)
  set sdc [file join $::env(VIEW_WORK) ${name}_${corner}_model.sdc]
  set out [open $sdc w]
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $out
  puts "Views: $dropped set_driving_cell lines left out of $::env(VIEW_SDC)"
  read_sdc $sdc
  read_spef $stem.spef
  set_propagated_clock [all_clocks]

  # The model carries the level's own insertion delay, not the source's
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$corner -cell_name $name $stem.lib
}

# Each mode's constraints, with the port delays taken from the built tree at every corner
if {$step == "modes"} {
  foreach corner $corners {
    read_spef -corner $corner [file join $dir ${name}_$corner.spef]
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_MODE_SDC)
  write_sdc [file join $dir ${name}_$::env(VIEW_MODE).sdc]
}
