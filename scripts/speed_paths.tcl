# Setup paths of the placed layout at the slow corner before timing repair, for the speed grade's
# path classes (scripts/speed_classes.py groups them). Writes every failing endpoint's worst path in
# full, and the worst paths of three named kinds whether they fail or not: clock gate enables,
# read data from the SRAMs, and the ports.

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [setting_from_env SPEED_STAGE place]
set out [setting_from_env SPEED_REPORT $layout_dir/reports/speed_paths.rpt]
open_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

proc section {title body} {
    puts $::handle "### $title"
    puts $::handle $body
}

set handle [open $out w]
puts $handle [format "stage %s, func, ss, worst slack %.3f ns, total negative slack %.3f ns" \
    $stage [worst_slack -max] [total_negative_slack -max]]

with_output_to_variable text {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
        -format full -fields {fanout} -digits 3
}
section failing $text

set gates [get_pins -quiet -hierarchical */GATE]
if {[llength $gates] == 0} { error "speed_paths: no clock gate enable pins found" }
with_output_to_variable text {
    report_checks -path_delay max -to $gates -group_path_count 40 -endpoint_path_count 1 -format full -fields {fanout} -digits 3
}
section gate_enables $text

set douts [get_pins -quiet -hierarchical *u_macro/dout*]
if {[llength $douts] == 0} { error "speed_paths: no SRAM read data pins found" }
with_output_to_variable text {
    report_checks -path_delay max -through $douts -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout} -digits 3
}
section sram_reads $text

with_output_to_variable text {
    report_checks -path_delay max -from [all_inputs] -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout} -digits 3
}
section inputs $text
with_output_to_variable text {
    report_checks -path_delay max -to [all_outputs] -group_path_count 20 -endpoint_path_count 1 -format full -fields {fanout} -digits 3
}
section outputs $text
close $handle
puts "speed_paths: wrote $out"
