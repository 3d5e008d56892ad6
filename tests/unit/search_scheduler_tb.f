rtl/top/search_scheduler.sv
rtl/top/window_planner.sv
tests/unit/search_scheduler_tb.sv
