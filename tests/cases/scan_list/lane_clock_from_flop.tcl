# The 1200th scan flip-flop is clocked from the output of the 1201st.
set text [scan_edit $text CLK 1200 [scan_pin $text Q 1201]]
