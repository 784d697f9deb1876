# STAGE FIGURES
# Worst setup and hold slack, total negative slack and area of a stage, one corner at a time,
# with the worst paths written to the stage's timing report.
proc report_stage {stage corners} {
    global build
    set report $build/${stage}_timing.rpt
    file delete $report
    foreach corner $corners {
        set several [expr {[llength $corners] > 1}]
        set scene_args [expr {$several ? [list -scenes $corner] : {}}]
        set scene [expr {$several ? [sta::find_scene $corner] : [sta::cmd_scene]}]
        report_checks -path_delay max {*}$scene_args -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min {*}$scene_args -group_path_count 5 -digits 1 >> $report
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        utl::info FLW 70 [format "%s %s: setup WNS %.1f ps, TNS %.1f ns, hold WNS %.1f ps." \
            $stage $corner $setup [expr {$total / 1000.0}] $hold]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
}
