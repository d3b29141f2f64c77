# Snoop responder, memory test at speed

# Memory test
# mbist_mode is left free. The chip raises and lowers it with clk running, so its edges are timed
# with the test ports' 500 ps, together with every path that either of its values selects.
# The chip holds test_mode low outside scan test.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever test_mode is.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] snoop_responder.sdc]
