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

# Routed timing as sign-off reads it: setup, slew and load at the slow corner with maximum RC, hold
# at the fast corner with minimum RC (the summary's hold covers both corners at minimum RC, and
# hold_slow.rpt the slow corner at maximum RC). The database must be written first, since extraction drops
# the router's patches from the session.
proc report_routed_timing {reports paths} {
    global rc_rules
    extract_for_timing [dict get $rc_rules max]
    report_checks -path_delay max -scenes slow -group_path_count $paths > $reports/setup.rpt
    report_checks -path_delay min -scenes slow -group_path_count $paths > $reports/hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
    report_worst_slack -max -digits 3 > $reports/summary.rpt
    report_tns >> $reports/summary.rpt

    extract_for_timing [dict get $rc_rules min]
    report_checks -path_delay min -scenes fast -group_path_count $paths > $reports/hold_fast.rpt
    report_worst_slack -min -digits 3 >> $reports/summary.rpt
}
