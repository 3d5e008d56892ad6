source $::env(FLOW_ROOT)/flow/common/setup.tcl

# The scan outputs are constant in the RTL and carry the chains here, so the
# netlist for the equivalence check leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(FLOW_OUT)
