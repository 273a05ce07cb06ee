# Timing at ss and ff after placement

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement
set report $::env(REPORTS)/3_timing_$mode.txt
puts "timing: $mode mode, placement parasitics, 5% OCV and the specification's uncertainty"

# Worst slack of each path group: setup and hold at ss, hold at ff
report_checks -scenes slow -path_delay max -format slack_only > $report
report_checks -scenes slow -path_delay min -format slack_only >> $report
report_checks -scenes fast -path_delay min -format slack_only >> $report
report_tns >> $report

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -scenes slow -path_delay min -group_path_count 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 >> $report

# Lane windows at both corners
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min_max -to [get_ports {lane_data[*]}] -format end -group_path_count 8 >> $report
}

# Slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
