source flow/setup.tcl

# placed timing in one mode
read_views
read_db [stage_file detail_place odb]
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_slack_figures
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
check_setup -verbose
