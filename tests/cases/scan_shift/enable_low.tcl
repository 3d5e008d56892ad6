# The scan enable of the 900th scan flip-flop is tied low, which the chain
# trace cannot see.
set text [scan_edit $text SCE 900 {1'b0}]
