# Timing reports of a stage: paths of each group, hold at the fast corner alone, and the summary
# that CI's stage gate reads.
proc report_stage_timing {reports paths} {
    report_checks -path_delay max -group_path_count $paths > $reports/setup.rpt
    report_checks -path_delay min -group_path_count $paths > $reports/hold.rpt
    report_checks -path_delay min -scenes fast -group_path_count $paths > $reports/hold_fast.rpt
    report_worst_slack -max -digits 3 > $reports/summary.rpt
    report_worst_slack -min -digits 3 >> $reports/summary.rpt
    report_tns >> $reports/summary.rpt
}
