rtl/top/axi_regs.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
tests/unit/config_copy_tb.sv
