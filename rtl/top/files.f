rtl/top/amc_ingress_port.sv
rtl/top/amc_crossbar_arbiter.sv
rtl/top/amc_ingress_crossbar.sv
rtl/top/amc_configuration.sv
rtl/top/amc_slice_strip.sv
rtl/top/amc_header_queue.sv
rtl/top/amc_sealing_scheduler.sv
rtl/top/amc_flit_buffer.sv
rtl/top/amc_eviction_engine.sv
rtl/top/amc_egress_port.sv
rtl/top/wragby_amc.sv
