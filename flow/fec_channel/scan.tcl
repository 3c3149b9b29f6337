# Partition scan chain

# Stitch the one chain by placement, from scan_in to scan_out on the partition's own pins
set_dft_config -max_chains 1 -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en -scan_in_name_pattern scan_in -scan_out_name_pattern scan_out
execute_dft_plan

# Report the chain
set block [ord::get_db_block]
set length 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        incr length
    }
}
puts "Scan: one chain of $length flip-flops"
