# ============================================================================
# keepouts.tcl : placement blockages over the slices
# ============================================================================

# A hard blockage covers each slice and its keep-out, which matches the halo
# that the tap step cuts the rows back by. It is made after the macro
# placement step, whose area check would count the slices twice.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set keepout_x $::env(MACRO_ROWS_HALO_X)
set keepout_y $::env(MACRO_ROWS_HALO_Y)
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, double([$box xMin]) / $dbu - $keepout_x)}] \
        [expr {max($core_y0, double([$box yMin]) / $dbu - $keepout_y)}] \
        [expr {min($core_x1, double([$box xMax]) / $dbu + $keepout_x)}] \
        [expr {min($core_y1, double([$box yMax]) / $dbu + $keepout_y)}]]
    incr count
}
utl::info FLW 942 "Blocked $count slices with keep-outs of $keepout_x x $keepout_y um."
