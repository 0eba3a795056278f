read_db $::env(FLOW_CHECK_DB)

# Bad input for the pad list: LD[4] and LD[3] trade places on the west row.
set block [ord::get_db_block]
set first [$block findInst pad_LD_4]
set second [$block findInst pad_LD_3]
if {$first eq "NULL" || $second eq "NULL"} {
    error "pad_LD_4 or pad_LD_3 is not in the database"
}
set first_location [$first getLocation]
set second_location [$second getLocation]
foreach inst [list $first $second] location [list $second_location $first_location] {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
}

write_db $::env(FLOW_BAD_DB)
