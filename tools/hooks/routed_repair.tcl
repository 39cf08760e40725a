set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin
