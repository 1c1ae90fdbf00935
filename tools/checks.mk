# simulator runs of the checks: file list, more files, top, seed
check_simulation = poppy sim --threads $(CHECK_THREADS) -f $(1) $(2) --top $(3) --seed $(4)

# netlists start from unknown values and run without timing
check_netlist_simulation = poppy sim --threads $(CHECK_THREADS) -nospecify -f $(1) $(2) --top $(3) --seed $(4)
