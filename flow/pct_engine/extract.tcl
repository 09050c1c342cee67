# ============================================================================
# extract.tcl : parasitic extraction of a saved database, in its own session
# ============================================================================

# The extractor drops the detailed router's patch wires from the database
# it works on, so the route stage's hold repair (post_drt.tcl) has its
# routes extracted here, from a copy written to EXTRACT_ODB, and reads back
# the SPEF written to EXTRACT_SPEF.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
