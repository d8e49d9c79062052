set scan_chain_count 2
set spare_prefix spare_
