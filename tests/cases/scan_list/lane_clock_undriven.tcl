# The 1200th scan flip-flop is clocked from a net that no cell drives.
set text [scan_edit $text CLK 1200 floating_clock]
