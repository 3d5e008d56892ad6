# The report loses its IR drop figure in millivolts.
/^  "ir_drop_mv": /d
