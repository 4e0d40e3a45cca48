model/amc_reference.sv
tb/amc_bench_pkg.sv
tb/wragby_amc_tb.sv
