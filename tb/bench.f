tb/fru_ref_pkg.sv
tb/fru_tb.sv
