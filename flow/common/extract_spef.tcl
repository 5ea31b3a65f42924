source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE_ODB) 5_1_grt.sdc

# EXTRACTION
# This session writes no database: extract_parasitics rewrites the loaded
# wires, drops the router's minimum-area patches and leaves paths that
# detailed_route rejects as non-orthogonal (DRT-1010). Cut resistances and
# rules are those of the kit's OpenRCX setup, as sign-off extracts.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(ECO_SPEF)
