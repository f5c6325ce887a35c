# Wire estimates from the extraction rules

# Estimate every wire from the kit's extraction rules, which the router's estimates then follow, so that the
# placement, the clock trees and the repairs see the resistance that extraction finds on long and clock wires.
set_extraction_rules_file $::rcx_rules
