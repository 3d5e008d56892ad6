rtl/top/axi_regs.sv
tests/unit/axi_regs_tb.sv
