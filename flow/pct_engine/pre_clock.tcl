# ============================================================================
# pre_clock.tcl : clock wire model and slice clock pins before CTS
# ============================================================================

# The platform models clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, which has about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the slices on one tree with the band's clock gates
# and balances them by the slices' internal latency, which clocks every gated
# band register about 250 ps early. The slices are therefore taken off the
# clock net here and get a trunk of their own after the tree (clock.tcl).
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "pre_clock: [$inst getName]/clk has no net"
    }
    lappend ::slice_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 950 "Took [llength $::slice_clock_pins] slice clock pins off the clock net."
