# Functional ECO on the routed slice: the patched cones in, the old cones out, then placement of
# the new cells alone, repair on their nets, incremental routing and fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_release.odb 5_release.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $::report $text
    puts $text
}

# Start state
# Every cell of the release keeps its place and size
set released_cells {}
set released [dict create]
foreach inst [$block getInsts] {
    lappend released_cells $inst
    dict set released $inst 1
}
remove_fillers
note "released_cells [llength $released_cells]"

global_route -start_incremental

# New cells and their output nets
set touched [dict create]
set created {}
set new_net [dict create]
foreach cell $eco_new_cells {
    lassign $cell name master_name outputs inputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master "eco_$name"]
    lappend created $inst
    foreach pin $outputs {
        set net [odb::dbNet_create $block "eco_net_${name}_$pin"]
        [$inst findITerm $pin] connect $net
        dict set new_net "$name/$pin" $net
    }
}

proc eco_net {key} {
    lassign $key kind name
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "no net $name in the release"
            }
            return $net
        }
        new {
            return [dict get $::new_net $name]
        }
        const {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set pin [expr {$name ? "H" : "L"}]
            set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_tie_[llength $::created]"]
            lappend ::created $inst
            set net [odb::dbNet_create $::block "eco_net_tie_[llength $::created]"]
            [$inst findITerm $pin] connect $net
            return $net
        }
        default {
            error "unknown net key $key"
        }
    }
}

foreach cell $eco_new_cells {
    lassign $cell name master_name outputs inputs
    set inst [$block findInst "eco_$name"]
    foreach connection $inputs {
        lassign $connection pin key
        set net [eco_net $key]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Endpoints onto the new cones
foreach end $eco_endpoints {
    lassign $end place key
    lassign $place inst_name pin
    if {$inst_name eq "port"} {
        error "an output port's cone changed ($pin); the slice's ports are frozen"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no endpoint $inst_name in the release"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [eco_net $key]
    $iterm connect $net
    dict set touched [$net getName] 1
}
note "new_cells [llength $created]"
note "changed_endpoints [llength $eco_endpoints]"

# Old cones
set removed 0
set listing [open $::env(ECO_REMOVED) r]
set removed_names [split [string trim [read $listing]] "\n"]
close $listing
foreach name $removed_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
note "removed_cells $removed"

# Nets left with neither driver nor load
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
note "nets_dropped $dropped"

# Released cells stay as they are from here on
set_dont_touch [get_cells *]
foreach inst $created {
    unset_dont_touch [get_cells [$inst getName]]
}

# Released nets without a pin on a new cell are held too. Repair then works on the new cones and
# on the released nets that feed them, and leaves alone the paths that the ECO did not touch, whose
# slack by estimate lies below the routed figure that sign-off read.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
        continue
    }
    set near 0
    foreach iterm [$net getITerms] {
        if {![dict exists $released [$iterm getInst]]} {
            set near 1
            break
        }
    }
    if {!$near} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
note "held_nets [llength $held_nets]"

# Placement of the new cells
# Each goes to the middle of its input nets, each net at the middle of its other pins. Nets of
# more than 12 pins are left out, since a select of 256 loads would pull every cell of the word
# to one place, and so is the cell's own output, which keeps a word's multiplexers beside the
# SRAM's pins rather than among the registers they feed. The legalizer then moves only the new
# cells, with every released cell locked until the routing.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $created {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal]
            || [llength [$net getITerms]] > 12} {
            continue
        }
        set net_x 0
        set net_y 0
        set pins 0
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                lassign [$other getAvgXY] found pin_x pin_y
                if {!$found} {
                    lassign [$neighbour getLocation] pin_x pin_y
                }
                incr net_x $pin_x
                incr net_y $pin_y
                incr pins
            }
        }
        if {$pins > 0} {
            incr x [expr {$net_x / $pins}]
            incr y [expr {$net_y / $pins}]
            incr count
        }
    }
    # A tie cell has no inputs and goes to the middle of its loads
    if {$count == 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [$neighbour getLocation] pin_x pin_y
                    incr x $pin_x
                    incr y $pin_y
                    incr count
                }
            }
        }
    }
    if {$count == 0} {
        lassign [[$block getCoreArea] ll] x y
        set count 1
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Global connections of the new cells' supplies
global_connect

# Repair on the new nets
# Released cells are held by dont_touch, so buffers and sizes land on the new cones alone.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/eco_placed_setup.rpt
repair_design -verbose
# The new cones are repaired to 50 ps in the functional mode that sign-off times (test pins held
# low), since the release's slack less the 10 ps that the ECO may give up is about that, and these
# cones were built by synthesis alone, not by the flow's repairs.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) $::env(SLICE_HOLD_MARGIN)
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/eco_repaired_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/eco_repaired_hold.rpt
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
foreach inst [$block getInsts] {
    if {[dict exists $released $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets_rerouted $rerouted"
global_route -end_incremental

# Fill and detailed route, as the flow's own route stage
filler_placement $::env(FILL_CELLS)
check_placement
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# Repair on the routed wires
# New loads on released nets slow some released paths, which the placement estimate missed by
# about 25 ps. The routed wires are extracted and setup is repaired once more, in the functional
# mode that sign-off times (test pins held low), to the release's slack less a few picoseconds.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The layout tool times an extraction only once it is written and read back
write_spef $::env(RESULTS_DIR)/5_eco_routed.spef
read_spef $::env(RESULTS_DIR)/5_eco_routed.spef
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/eco_routed_setup.rpt
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
remove_fillers
global_route -start_incremental
set before [llength [$block getInsts]]
set routed_setup_margin 45
repair_timing -setup -setup_margin $routed_setup_margin -repair_tns 100 -skip_pin_swap -verbose
note "routed_repair_cells [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "the ECO's second route left unrouted nets"
}
unset_case_analysis [get_ports {test_mode scan_en}]
foreach net $held_nets {
    $net setDoNotTouch 0
}
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
