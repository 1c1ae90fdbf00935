set sdc_mode shift
source constraints/clocks.sdc

# scan shift: every flip-flop takes its scan input and every macro is deselected
set_case_analysis 1 [get_ports scan_en]
# resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/interface.sdc
