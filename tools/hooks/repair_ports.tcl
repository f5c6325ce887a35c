# Port nets under case analysis

# Buffer scan_en and test_mode too, which repair_design leaves whole while they are held by case analysis
repair_design -case_ports
