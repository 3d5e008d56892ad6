rtl/top/peak_select.sv
tests/unit/peak_select_tb.sv
