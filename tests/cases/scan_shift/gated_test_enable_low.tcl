# The test enable of the first clock gate is tied low, so that its bank is
# clocked in shift mode only where its functional enable happens to be high.
if {![regexp -indices {sg13g2_s?lgcp_\d+\s+(?:\\\S+\s|\S+)\s*\([^;]*\.SCE\s*\(([^()]*)\)} $text -> net]} {
    puts stderr "no clock gate with a test enable"
    exit 1
}
set text [string replace $text {*}$net {1'b0}]
