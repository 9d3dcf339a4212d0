tb/fbc_model_pkg.sv
tb/fbc_stimulus_pkg.sv
tb/fbc_tb_axi_slave.sv
tb/fbc_tb.sv
