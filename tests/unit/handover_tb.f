rtl/top/peak_select.sv
rtl/top/handover.sv
tests/unit/handover_tb.sv
