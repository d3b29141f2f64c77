# Sourced by the flow at every stage's load in place of the platform's wire values

source $::env(PLATFORM_DIR)/setRC.tcl

# The router's repairs buffer nets into and over hardened blocks against crosstalk, which no
# limit of the project asks for: 13,600 buffers at the top's global route, and a spine past its
# tracks. Those cures are left off.
set_signoff_parts -noise_cures 0

# The top's cells fill a few percent of its die, so area is cheap there: setup repair on the
# default price of area stopped short of the data merge's paths (RSZ-9933). scan_en's paths to
# the scan flops cannot meet the flow's 1 GHz and are timed in the shift mode at sign-off, so
# repair closes the ends within reach instead of stopping at them. With those prices the repairs
# took out the buffers of three input ports, which sign-off's electrical check wants kept.
set_opt_config -area_per_period 20 -close_reachable 1 -keep_port_buffers 1

# The stage reports' table of failing ends, one line an end with slack and start, as TSV
proc top_failing_paths {scene file} {
  report_failing_paths -scene $scene -format tsv -bits -slack_max 100 -file $file
}
