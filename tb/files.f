tb/dsplane_tb_pkg.sv
tb/dsplane_scoreboard_pkg.sv
tb/dsplane_env_pkg.sv
tb/dsplane_tests_pkg.sv
tb/dsplane_pk_agent.sv
tb/dsplane_l2_model.sv
tb/dsplane_reg_master.sv
tb/dsplane_protocol_checks.sv
tb/dsplane_tests.sv
tb/dsplane_tb.sv
