read_db build/kura_emt/4_scan.odb
set block [ord::get_db_block]

# bank 1's third chain no longer reaches its scan_out port
set output [[$block findInst u_bank1] findITerm {scan_out[2]}]
$output disconnect

file mkdir build/checks/cases
write_db build/checks/cases/check_floorplan_block_chain.odb
