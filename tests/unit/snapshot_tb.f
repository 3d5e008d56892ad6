rtl/lane/if_mixer.sv
rtl/lane/snapshot.sv
rtl/common/sram_1p_512x32.sv
tests/unit/snapshot_tb.sv
