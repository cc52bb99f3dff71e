# ============================================================================
# extract.tcl
# Extracted parasitics of a final database, one corner
# ============================================================================

read_db $::env(EXTRACT_ODB)

# Each corner takes the kit's OpenRCX rules of its own RC corner
set corner  $::env(EXTRACT_CORNER)
set rc_side [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_side.calibre
write_spef $::env(EXTRACT_SPEF)
