rtl/slice/amc_secded_encode.sv
rtl/slice/amc_secded_decode.sv
rtl/slice/amc_input_fifo.sv
rtl/slice/amc_timeout_sweep.sv
rtl/slice/amc_append_unit.sv
rtl/slice/amc_pool_allocator.sv
rtl/slice/amc_data_bank.sv
rtl/slice/amc_eviction_reader.sv
rtl/slice/amc_slice.sv
