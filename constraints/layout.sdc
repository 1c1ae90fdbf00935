set sdc_mode layout
source constraints/clocks.sdc

# no case analysis here: scan_en, test_mode and the collar select registers stay free, so the layout repairs
# the paths of all three modes at the functional clocks, shift hold included

source constraints/interface.sdc
