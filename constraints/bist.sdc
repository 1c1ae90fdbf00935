set sdc_mode bist
source constraints/clocks.sdc

# memory test mode, scan off; the collar select registers stay free so both legs of every test multiplexer are timed
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source constraints/interface.sdc
