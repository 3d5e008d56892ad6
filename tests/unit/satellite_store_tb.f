rtl/top/aiding_port.sv
rtl/top/satellite_store.sv
rtl/common/sram_1p_256x64.sv
tests/unit/satellite_store_tb.sv
