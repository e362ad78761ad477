# Scan nets before repair

# The functional SDC holds scan_en and test_mode by case analysis, and
# repair_design leaves constant nets alone, so they are released here to get
# their buffer trees. Their paths are judged in the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
