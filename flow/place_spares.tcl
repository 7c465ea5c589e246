# =============================================================================
# place_spares.tcl : spare clusters after global placement
# =============================================================================

source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set centres [spare_plan $block]
spare_insert $block $centres
spare_report_plan $centres
