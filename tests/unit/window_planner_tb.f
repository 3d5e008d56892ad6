rtl/top/window_planner.sv
tests/unit/window_planner_tb.sv
