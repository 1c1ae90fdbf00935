# release 3.0: the bist constraints at the grade's core period
source constraints/fast/period.sdc
source constraints/bist.sdc
