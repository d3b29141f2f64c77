# Snoop slice constraints in ps and fF, sourced by each mode's file. The layout flow reads this
# file alone: functional timing with the test inputs free, so that shift paths get hold repair.
source /opt/signoff/sdc.tcl

# Clock
# The shift file creates scan_clk on the clock port before it sources this file.
if {[llength [get_clocks -quiet scan_clk]]} {
    set core_clock scan_clk
} else {
    create_clock -name clk -period 1000 [get_ports clk]
    set core_clock clk
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
# Every input is driven by a repeater of the top, every output drives one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view alone, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# Port groups
set egress_outputs [get_ports {data_valid data_chunk data_bogus data_uqid* data_data*}]
set gate_enable [get_ports clk_en]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set boundary_inputs [delete_from_list [all_inputs] [concat [get_ports clk] $gate_enable]]
set launched_inputs [delete_from_list $boundary_inputs $test_inputs]
set boundary_outputs [delete_from_list [all_outputs] $egress_outputs]

set outside [at_mean_arrival $core_clock]

# Registered boundary
# Both sides register these ports: the top's side takes 650 ps of the period and the slice's 350.
set_input_delay {*}$outside -max 650 $boundary_inputs
# The top's registers launch these. On release 1.2.1's layouts the earliest came 48 ps after the
# slice's early register mean at FF and 112 at SS (make boundary-launch), so 30 keeps 18 ps margin.
set_input_delay {*}$outside -min 30 $launched_inputs
# The test pins come from the top's own ports, whose minimum is zero.
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 650 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# Data merge
# The egress register drives the pins straight, and the top's path from them crosses up to 380 um
# of spine and the 8:1 merge into its output stage, about 350 ps at SS by estimate. The slice keeps
# 250 ps for the clock-to-output of that register and its pin buffer.
set_output_delay {*}$outside -max 750 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Root gate enable
# clk_en ends at the root clock gate, whose clock comes about one tree depth ahead of the registers.
# The top's flop beside the pins may take at most 250 ps from the mean register arrival, and the
# gate's own setup check holds the rest.
set_input_delay {*}$outside -max 250 $gate_enable
set_input_delay {*}$outside -min 0 $gate_enable
