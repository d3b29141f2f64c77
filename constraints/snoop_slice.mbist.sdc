# Snoop slice, memory test at speed

# Memory test
# mbist_mode is left free. It rises and falls with clk running, so its edges are timed with the
# boundary budget, together with every path that either of its values selects.
# The chip holds test_mode low outside scan test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever test_mode is.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] snoop_slice.sdc]
