# ============================================================================
# final_extract.tcl    Extraction of the final database for timing
# ============================================================================

# The layout tool's own extraction read the grade's link and SRAM read
# paths up to 0.12 ns away from sign-off's, which extracts the final
# database with OpenROAD. This session does the same with the kit's
# nominal rules, and the final timing scales them to its corners.

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $build_dir/final_nominal.spef
puts "final_extract: [llength [[ord::get_db_block] getNets]] nets extracted"
