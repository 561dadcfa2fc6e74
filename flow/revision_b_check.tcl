source flow/setup.tcl
source flow/revision_b_count.tcl
read_db $build_dir/6_final.odb
revision_b_changes $::env(ECO_START) [ord::get_db_block] $build_dir/reports/6_final_changes.rpt
