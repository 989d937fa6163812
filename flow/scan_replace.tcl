scan_replace

set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
puts "scan_replace: $scan_flops scan flops, $plain_flops plain flops left"
