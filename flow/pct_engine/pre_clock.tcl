# ============================================================================
# pre_clock.tcl : clock wire model and slice clock pins before CTS
# ============================================================================

# The platform models clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, which has about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The tree builder balances the slices as plain sinks (their views at this
# step have no clock tree paths), with the band's clock gates and registers.
# After the tree the slices move to a trunk of their own and the band's tree
# is delayed at its root by their internal latency (clock.tcl). With the
# slices taken off before the tree, the builder ran for over 15 minutes on
# the band's first H-tree level.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "pre_clock: [$inst getName]/clk has no net"
    }
    lappend ::slice_clock_pins [list [$inst getName] [$net getName]]
}
utl::info FLW 950 "Found [llength $::slice_clock_pins] slice clock pins."
