# ============================================================================
# grid_picture.tcl : supply straps over one slice's centre column
# ============================================================================

# M6 (the slice's supply pins), V6 and M7 only, in a window given in um.
read_db $::env(PICTURE_ODB)
save_image -width 1600 -area $::env(PICTURE_AREA) \
    -display_option {Layers/* false} \
    -display_option {Layers/M6 true} -display_option {Layers/V6 true} \
    -display_option {Layers/M7 true} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
