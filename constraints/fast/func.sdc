# release 3.0: the func constraints at the grade's core period
source constraints/fast/period.sdc
source constraints/func.sdc
