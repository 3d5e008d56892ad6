# The first lane clock flip-flop of chain 3 is put at the head of chain 0.
set in0 [[$block findBTerm {scan_in[0]}] getNet]
set in3 [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$in3 getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set lane_flop [$iterm getInst]
    }
}
foreach iterm [$in0 getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set core_flop [$iterm getInst]
    }
}
[$core_flop findITerm SCD] disconnect
[$core_flop findITerm SCD] connect [[$lane_flop findITerm Q] getNet]
[$lane_flop findITerm SCD] disconnect
[$lane_flop findITerm SCD] connect $in0
