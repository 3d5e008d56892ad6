# The 700th and the 2100th scan flip-flops exchange their scan inputs, so
# each takes the other's place in the chains.
set first [scan_pin $text SCD 700]
set second [scan_pin $text SCD 2100]
set text [scan_edit $text SCD 700 $second]
set text [scan_edit $text SCD 2100 $first]
