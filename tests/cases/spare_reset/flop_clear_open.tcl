# The first spare flip-flop loses its clear, so that it never leaves its
# unknown power-up state and its open output stays unknown after reset.
if {![regexp -indices {sg13g2_dfrbpq_1\s+spare_g\d+_flop_a\s*\([^;]*?\.RESET_B\((spare_g\d+_tie_low)\)} $text -> net]} {
    puts stderr "no spare flip-flop with its clear on a tie net"
    exit 1
}
set text [string replace $text {*}$net ""]
