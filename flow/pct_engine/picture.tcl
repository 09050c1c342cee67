# ============================================================================
# picture.tcl : engine placement picture
# ============================================================================

# The image is drawn without the GUI window, which fails to write it here.
read_db $::env(PICTURE_ODB)

save_image -width 2400 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    -display_option {Blockages/* true} \
    $::env(PICTURE_PNG)
