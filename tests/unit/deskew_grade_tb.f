rtl/top/deskew_control.sv
rtl/lane/lane_capture.sv
rtl/lane/elastic_read.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
tests/unit/deskew_grade_tb.sv
