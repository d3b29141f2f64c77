tb/snoop_ref_model.sv
tb/snoop_scoreboard.sv
tests/bench/pull_port_tb.sv
