# ============================================================================
# pre_clock.tcl : clock wire model and macro clock pins before CTS
# ============================================================================

# The platform models clock wires at 51 ohm/um, but the tree is routed on
# M5 and above, which has about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are therefore taken off the clock
# net here and joined to the register tree once it is built (clock.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_clock: [$inst getName]/$pin_name has no net"
        }
        lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 920 "Took [llength $::macro_clock_pins] macro clock pins off the clock net."
