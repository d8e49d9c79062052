set scan_chain_count 2
