# release 3.0: the shift constraints at the grade's core period
source constraints/fast/period.sdc
source constraints/shift.sdc
