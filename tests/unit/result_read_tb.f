rtl/top/axi_regs.sv
rtl/top/result_queue.sv
rtl/common/sram_1p_64x64.sv
tests/unit/result_read_tb.sv
