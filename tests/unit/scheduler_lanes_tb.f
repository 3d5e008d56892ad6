rtl/top/search_scheduler.sv
rtl/top/window_planner.sv
tests/unit/scheduler_lanes_tb.sv
