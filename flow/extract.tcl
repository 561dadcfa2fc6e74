# Parasitics of a routed stage, extracted in a session of their own
# extract_parasitics re-encodes the wire of every routed net in the session's database (on bank-L's routed database,
# net _00001_ went from 76 to 32 wire entries), so a stage that edits a routed database reads this SPEF and never
# extracts before it writes that database. The nets are renamed as the stages that read the SPEF rename them.
source flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $build_dir/$stage.odb
source flow/net_names.tcl
rename_shadowed_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
