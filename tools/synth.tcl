# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR [RTL_DIR]
lassign $argv level out rtl
set root [file dirname [file dirname [file normalize [info script]]]]
if {$rtl eq ""} {
    set rtl [file join $root rtl]
}
if {$level ni {snoop_slice snoop_responder}} {
    error "unknown level '$level'"
}
file mkdir $out
set_thread_count 4

# Libraries
# Slow corner in three Vt flavours, and the SRAMs last because the first file sets the units.
set nldm [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $nldm/fakeram7_64x256.lib $nldm/fakeram_32x46.lib]

# The slice's slow timing view from its layout times the enables that come from the slices'
# outputs, such as the pushes of the top's queues. Untimed, they would get no clock gate.
if {$level eq "snoop_responder"} {
    if {![info exists ::env(SLICE_TIMING_VIEW)] || ![file exists $::env(SLICE_TIMING_VIEW)]} {
        error "the top needs the slice's slow timing view in SLICE_TIMING_VIEW"
    }
    read_liberty $::env(SLICE_TIMING_VIEW)
}

# Cells
# Flops only of the kinds that the scan step can swap for SDFH, which has QN alone: no DFFHQx4, no
# falling edge and no asynchronous set or reset. ICGx4 is the inferred clock gate, and ICGx1 the
# root gate that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R}

# Registers
# Every register of the RTL keeps its own flop under its own name and polarity, for the register
# by register checks against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Up to 32 flops share a gate at both levels, with the tree built below it, so that the clock tree
# reaches about 350 gates in the slice rather than 1,287 ICGx1 of a few flops each, and about 190
# at the top rather than 820. The slice's entry flags load under one enable for each entry, which
# gives them a gate too. SYNTH_CLOCK_GATING=off keeps every enable as a multiplexer, as in the
# RTL, for the register by register comparison with a release's RTL.
if {![info exists ::env(SYNTH_CLOCK_GATING)] || $::env(SYNTH_CLOCK_GATING) ne "off"} {
    set_clock_gating -cells ICGx4_ASAP7_75t_R -max_bits 32
}

# Clock tree
# Port budgets count from the mean clock arrival at the registers once the tree is built, so the
# tree's depth must not be charged to the ports here.
set_layout_estimate -figures {latency 0}

# Sources
# The top sees the slice as a black box, which the slice's own synthesis and layout fill.
set sources [list [file join $rtl snoop_pkg.sv]]
foreach file [lsort [glob -directory $rtl *.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$level eq "snoop_responder"} {
    read_rtl -top $level -blackbox snoop_slice $sources
} else {
    read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff [file join $root constraints $level.sdc]

# A functional ECO builds its operators and register polarities as the release did, so that its
# netlist stays close to the released one
if {[info exists ::env(SYNTH_LIKE)]} {
    synthesize -stages [file join $out stages] -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages [file join $out stages]
}

# Netlist
write_netlist [file join $out $level.v]
write_hints [file join $out hints]
write_register_record [file join $out registers.tsv]
report_choices > [file join $out choices.txt]

# Reports
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_checks -path_count 40 > [file join $out paths.txt]
report_checks -path_count 200 -format end > [file join $out endpoints.txt]

# Counts
# A flop counts as gated when a clock gate drives its clock net, through buffers if any.
proc clock_source {pin} {
    set net [$pin net]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [$driver instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            return [clock_source [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
        }
        return $cell
    }
    return ""
}

set cells [get_cells *]
set macros {}
set gates [get_cells -filter "ref_name =~ ICG*" *]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro] && [get_property $cell area] ne ""} {
        lappend flops $cell
    }
}
set gated 0
set inferred 0
foreach cell $flops {
    set source [clock_source [get_pins -of_objects $cell -filter "is_register_clock == 1"]]
    if {$source ne "" && [string match ICG* [get_property $source ref_name]]} {
        incr gated
        if {[string match clockgate* [get_full_name $source]]} {
            incr inferred
        }
    }
}
# The black-boxed slices have no area and count as macros.
set total_area 0.0
set macro_area 0.0
foreach cell $cells {
    set area [get_property $cell area]
    if {$area eq ""} {
        lappend macros $cell
    } elseif {[get_property $cell is_macro]} {
        lappend macros $cell
        set macro_area [expr {$macro_area + $area}]
    }
    if {$area ne ""} {
        set total_area [expr {$total_area + $area}]
    }
}
set standard [expr {[llength $cells] - [llength $macros]}]
set flavours {}
foreach {name suffix} {SLVT *_SL LVT *_L RVT *_R} {
    dict set flavours $name [llength [get_cells -filter "ref_name =~ $suffix" *]]
}

set report [open [file join $out counts.txt] w]
puts $report [format "%-28s %s" level $level]
puts $report [format "%-28s %d" cells [llength $cells]]
puts $report [format "%-28s %d" standard_cells $standard]
puts $report [format "%-28s %d" macros [llength $macros]]
puts $report [format "%-28s %d" flops [llength $flops]]
puts $report [format "%-28s %d" clock_gates [llength $gates]]
puts $report [format "%-28s %d" gated_flops $gated]
puts $report [format "%-28s %.1f" gated_flops_pct [expr {100.0 * $gated / max(1, [llength $flops])}]]
puts $report [format "%-28s %d" flops_behind_inferred_gates $inferred]
dict for {name count} $flavours {
    puts $report [format "%-28s %d" [string tolower $name]_cells $count]
    puts $report [format "%-28s %.1f" [string tolower $name]_pct [expr {100.0 * $count / max(1, $standard)}]]
}
puts $report [format "%-28s %.1f" area_um2 $total_area]
puts $report [format "%-28s %.1f" standard_cell_area_um2 [expr {$total_area - $macro_area}]]
puts $report [format "%-28s %.4g" worst_slack_ps [worst_slack -max]]
puts $report [format "%-28s %.4g" total_negative_slack_ps [total_negative_slack -max]]
close $report
puts [read [set channel [open [file join $out counts.txt]]]][close $channel]
