rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/top/aiding_port.sv
rtl/top/satellite_store.sv
rtl/common/sram_1p_256x64.sv
tests/unit/aiding_reset_tb.sv
