rtl/top/result_queue.sv
rtl/common/sram_1p_64x64.sv
tests/unit/result_queue_tb.sv
