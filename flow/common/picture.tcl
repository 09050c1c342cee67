# ============================================================================
# picture.tcl : placement picture of one database
# ============================================================================

read_db $::env(PICTURE_ODB)

# Cells and macros only: at this scale the supply rails and straps would cover
# the cells. save_image starts its own headless view, so the session runs
# without -gui and takes its display settings as options.
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)

if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: $::env(PICTURE_PNG) was not written"
}
