# release 3.0: the layout constraints at the grade's core period
source constraints/fast/period.sdc
source constraints/layout.sdc
