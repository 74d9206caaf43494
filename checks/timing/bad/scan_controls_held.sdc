# Deliberately bad shift constraints for flat-timing-bad: the scan and test
# controls held high by case analysis, so that none of their paths is timed
set_case_analysis 1 [get_ports {scan_en test_mode}]
