rtl/lane/code_generator.sv
rtl/lane/carrier_wipeoff.sv
rtl/lane/correlator_array.sv
rtl/lane/partial_buffer.sv
rtl/common/sram_2p_256x32.sv
rtl/common/sram_2p_512x32.sv
tests/unit/partial_buffer_tb.sv
