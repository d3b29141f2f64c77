# Snoop responder constraints in ps and fF, sourced by each mode's file. The layout flow reads this
# file alone: functional timing with the test inputs free, so that shift paths get hold repair.
source /opt/signoff/sdc.tcl

# Clocks
# The shift file creates scan_clk on the clock port before it sources this file. The register
# block's gate passes every clock in shift, so scan_clk times the AXI ports too.
if {[llength [get_clocks -quiet scan_clk]]} {
    set core_clock scan_clk
    set register_clock scan_clk
} else {
    create_clock -name clk -period 1000 [get_ports clk]
    # axi_clk is the clk pulse that follows each cycle with axi_phase high, passed by the register
    # block's clock gate: one 500 ps pulse every 2000 ps, rising on a clk rising edge.
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
        [get_pins u_axi_gate.u_cell/GCLK]
    set core_clock clk
    set register_clock axi_clk
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port groups
set link_inputs [get_ports -filter "direction == input" {h2d_* d2h_*}]
set link_outputs [get_ports -filter "direction == output" {h2d_* d2h_*}]
set controller_inputs [get_ports -filter "direction == input" cc_*]
set controller_outputs [get_ports -filter "direction == output" cc_*]
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set register_outputs [get_ports -filter "direction == output" s_axi_*]
set test_inputs [get_ports {test_mode scan_en scan_in* mbist_mode mbist_start}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $link_outputs
set_load 10 $controller_outputs
set_load 5 $register_outputs
set_load 5 $test_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival $core_clock]
set register_outside [at_mean_arrival $register_clock]

# Link layer, west edge, adjacent
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Cache controller, east edge, far side of the die
set_input_delay {*}$outside -max 550 $controller_inputs
set_input_delay {*}$outside -min 0 $controller_inputs
set_output_delay {*}$outside -max 550 $controller_outputs
set_output_delay {*}$outside -min 0 $controller_outputs

# Registers, north edge, on the divided clock
set_input_delay {*}$register_outside -max 900 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 900 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# Reset and phase, west edge beside the clock
# rst_n comes from the chip's reset flop beside the clock source, and takes the link layer's budget.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# axi_phase ends at the register block's clock gate, which is clocked ahead of the registers, so it
# gets the 250 ps of a root gate enable.
set_input_delay {*}$outside -max 250 [get_ports axi_phase]
set_input_delay {*}$outside -min 0 [get_ports axi_phase]

# Test, south edge
# The chip's test controller registers every test port beside this edge, so the tester's delays end
# there. Its register, wire and buffer get half the core period, in scan shift too.
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
