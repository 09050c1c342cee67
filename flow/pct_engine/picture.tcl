# ============================================================================
# picture.tcl : engine layout picture
# ============================================================================

# The image is drawn without the GUI window, which fails to write it here.
# Routed databases are drawn with their signal layers, placed ones without.
read_db $::env(PICTURE_ODB)

set layers [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
save_image -width 2400 \
    -display_option [list Layers/* $layers] \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    -display_option {Blockages/* true} \
    $::env(PICTURE_PNG)
