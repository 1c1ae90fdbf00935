set sdc_mode func
source constraints/clocks.sdc

# functional mode, scan and test bypass off
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# every collar's select register rests at 0, so its inverting output is 1 and only the functional leg is timed
set_case_analysis 1 [get_pins {*.select_q*/QN}]

source constraints/interface.sdc
