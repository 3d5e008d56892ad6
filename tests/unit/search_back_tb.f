rtl/lane/fft16.sv
rtl/lane/power_accumulator.sv
rtl/lane/peak_detect.sv
rtl/common/sram_2p_256x16.sv
rtl/common/sram_2p_512x16.sv
tests/unit/search_back_tb.sv
