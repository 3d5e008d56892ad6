# The scan input of the 1500th scan flip-flop in the netlist is tied low.
set text [scan_edit $text SCD 1500 {1'b0}]
