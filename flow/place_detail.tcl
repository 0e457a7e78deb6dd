# ============================================================================
# place_detail.tcl    Detailed placement and timing
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
use_settings place

load_stage 6_scan_stitch
source $flow_dir/timing.tcl

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/7_place_detail.placement.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_place_detail

save_stage 7_place_detail
