# Liberty model against flat timing

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
    return $::env($name)
}

proc readable {name} {
    set paths [setting $name]
    foreach path $paths {
        if {![file readable $path]} { error "cannot read $path ($name)" }
    }
    return $paths
}

proc say {text} {
    puts "model check: $text"
    flush stdout
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc signed {value} {
    format %+.4f $value
}

# The top-level ports as pins, in the netlist's order
proc port_pins {} {
    set pins {}
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] in {input output}} { lappend pins $pin }
    }
    $iterator finish
    return $pins
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] { dict set names [get_full_name $source] [get_name $clock] }
    }
    return $names
}

proc constant {pin} {
    expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Earliest and latest arrival of the rising clock at a pin
proc clock_arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL"} { error "no clock arrives at [get_full_name $pin]" }
    return [ns [$path arrival]]
}

# The clock pin of the launching register or macro that the clock reaches
proc register_clock_pin {pin clock} {
    set iterator [[$pin instance] pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set candidate [$iterator next]
        if {![get_property $candidate is_register_clock]} continue
        if {$clock in [lmap reached [get_property $candidate clocks] { get_name $reached }]} { set found $candidate }
    }
    $iterator finish
    if {$found eq ""} { error "no pin on the instance of [get_full_name $pin] takes $clock" }
    return $found
}

proc object_name {object} {
    expr {$object in {NULL {}} ? "-" : [get_name $object]}
}

# Source a constraint file at the top level, and stop on a query in it that matches nothing.
# Queries inside procedures, such as those of the clock-arrival helper, are left alone.
proc source_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::plain_QUERY {*}$args]
            if {[info level] == 1 && ![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $path]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::plain_$query ::$query
    }
    if {$failed} { error "$path: $message" }
}

proc read_views {lefs libs} {
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} { error "cannot read $lef: $message" }
    }
    foreach lib $libs {
        if {[catch {read_liberty $lib} message]} { error "cannot read $lib: $message" }
    }
}

proc read_parasitics {spef} {
    set handle [open $spef]
    set divider ""
    for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $handle
    if {$divider eq ""} { error "$spef has no *DIVIDER line in its header" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Stop on a driver of a loaded net that the parasitics leave out; drivers without loads, such as
# unused memory outputs and tie cells, are not in the SPEF
proc check_annotation {spef} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} { error "cannot read report_parasitic_annotation" }
    set missing {}
    set count 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        incr count
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "report_parasitic_annotation names $name, which the netlist lacks" }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set iterator [$net pin_iterator]
        set pins 0
        while {[$iterator has_next]} { $iterator next; incr pins }
        $iterator finish
        if {$pins > 1} { lappend missing $name }
    }
    if {[llength $missing]} { error "[llength $missing] loaded drivers lack parasitics in $spef, such as [lindex $missing 0]" }
    say "every loaded net has parasitics ($count drivers without loads left out)"
}

proc time_as_signed_off {} {
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# One record for each path end of a port, as a dictionary: side, clock and edge name the check, and
# boundary is the port's arrival (inputs) or required time (outputs), which both sides must share
proc input_records {pin} {
    set records {}
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -from $pin -${edge}_to $clock -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
                lappend records [input_record $end]
            }
        }
    }

    # Ends without a clock check, bounded by an exception alone
    foreach end [find_timing_paths -from $pin -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL"} { lappend records [input_record $end] }
    }
    return [lmap record $records { with_register $record }]
}

proc input_record {end} {
    set clock_edge [$end target_clk_edge]
    set target [$end target_clk_path]
    dict create side [$end min_max] clock [object_name [$end target_clk]] \
        edge [expr {$clock_edge eq "NULL" ? "-" : ([$clock_edge transition] eq "^" ? "rise" : "fall")}] \
        slack [ns [$end slack]] boundary [ns [[[$end path] start_path] arrival]] arc [ns [$end margin]] \
        start [object_name [get_property $end startpoint_clock]] ignored [ns [$end target_clk_delay]] \
        endpoint [get_full_name [$end pin]] bounded [$end is_path_delay] \
        clock_pin [expr {$target eq "NULL" ? "" : [$target pin]}]
}

proc output_records {pin} {
    set records {}
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from $clock -to $pin -path_delay min_max] {
                lappend records [output_record $end [get_name $clock] $edge [$clock time $edge]]
            }
        }
    }

    # Paths that no clock launches, such as a path from an unclocked input
    foreach end [find_timing_paths -to $pin -path_delay min_max] {
        if {[object_name [get_property $end startpoint_clock]] eq "-"} {
            lappend records [output_record $end - - 0.0]
        }
    }

    # Find the launching clock pins only now: asking for a pin's clocks frees the path ends
    set records [lmap record $records {
        set start [dict get $record clock_pin]
        set clock [dict get $record clock]
        dict set record clock_pin [expr {$clock eq "-" || [$start is_top_level_port] ? "" : [register_clock_pin $start $clock]}]
    }]
    return [lmap record $records { with_register $record }]
}

proc output_record {end clock edge edge_time} {
    dict create side [$end min_max] clock $clock edge $edge slack [ns [$end slack]] \
        boundary [ns [$end data_required_time]] arc [ns [expr {[$end data_arrival_time] - $edge_time}]] \
        start $clock target [object_name [$end target_clk]] \
        ignored [ns [expr {[[$end path] arrival] - [$end data_arrival_time]}]] \
        endpoint [get_full_name [$end pin]] bounded [$end is_path_delay] clock_pin [[[$end path] start_path] pin]
}

# Replace the clock pin by its name and its early and late clock arrival
proc with_register {record} {
    set pin [dict get $record clock_pin]
    set record [dict remove $record clock_pin]
    if {$pin eq ""} { return [dict merge $record {register - early - late -}] }
    dict merge $record [dict create register [get_full_name $pin] early [clock_arrival $pin min] late [clock_arrival $pin max]]
}

proc port_records {pin} {
    if {[sta::pin_direction $pin] eq "input"} { return [input_records $pin] }
    return [output_records $pin]
}

# Flat step: the routed netlist on the sign-off's parasitics, loaded and constrained as the sign-off does
proc flat_step {out_dir} {
    set corner [setting MODEL_CORNER]
    set top [setting MODEL_TOP]
    set spef [readable MODEL_SPEF]
    set sdc [readable MODEL_SDC]

    say "reading the routed netlist of $top at $corner"
    read_views [concat [readable MODEL_TECH_LEF] [readable MODEL_CELL_LEF] [readable MODEL_MACRO_LEFS]] \
        [concat [readable MODEL_CELL_LIB] [readable MODEL_MACRO_LIBS]]
    read_verilog [readable MODEL_NETLIST]
    link_design $top

    say "reading [file tail $spef]"
    read_parasitics $spef

    # Record each set_max_delay, so that the bounds that ignore clock latency are known
    set ::bounds {}
    rename ::set_max_delay ::plain_set_max_delay
    proc ::set_max_delay {args} {
        set bound [dict create ignore [expr {"-ignore_clock_latency" in $args}] from {} to {} through 0]
        set place ""
        foreach word $args {
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> - place]} continue
            if {$place eq ""} continue
            foreach object $word {
                if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} { error "set_max_delay: cannot read '$object'" }
                if {$place eq "through"} { dict set bound through 1; continue }
                dict lappend bound $place "[string tolower $type]:[get_full_name $object]"
            }
            set place ""
        }
        lappend ::bounds $bound

        # Hand over the frame, since the timer reads the calling frames for the constraint's place
        tailcall ::plain_set_max_delay {*}$args
    }

    say "reading [file tail $sdc]"
    set ::clock_tree_built 1
    source_constraints $sdc
    rename ::set_max_delay {}
    rename ::plain_set_max_delay ::set_max_delay
    time_as_signed_off

    # Read the parasitics again, since the port budgets asked for arrivals before the loads were set
    read_parasitics $spef
    sta::worst_slack_cmd max

    check_annotation $spef

    set lines [list [list corner $corner] [list top $top] [list netlist [setting MODEL_NETLIST]] [list spef $spef] [list constraints $sdc]]

    # Budgets count from the register nearest the mean arrival, as the constraints' helper picks it
    set clocks [clock_ports]
    dict for {port clock} $clocks {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} { error "the constraints' helper gives no reference register for $clock" }
        set reference [lindex $words $at+1]
        lappend lines [list reference $clock [get_full_name $reference] [clock_arrival $reference min] [clock_arrival $reference max]]
        lappend lines [list clock_port $clock $port]
        say "budgets of $clock count from [get_full_name $reference]"
    }

    say "timing each port"
    foreach pin [port_pins] {
        set name [get_full_name $pin]
        set direction [sta::pin_direction $pin]
        lappend lines [list port $name $direction [constant $pin] [dict exists $clocks $name]]
        if {[dict exists $clocks $name]} continue
        foreach record [port_records $pin] {
            set free [expr {[dict get $record bounded] && [ignores_latency $name $direction $record]}]
            if {$free && [dict get $record side] ne "max"} { error "$name: a latency-free bound on a min path cannot be compared" }
            lappend lines [list end $name [dict set record free $free]]
        }
    }

    write_lines [file join $out_dir flat.txt] $lines
    write_wrapper [file join $out_dir wrapper.v] $top
    say "wrote [file join $out_dir flat.txt] and the wrapper"
}

# Whether a recorded set_max_delay that ignores clock latency covers this end
proc ignores_latency {port direction record} {
    set start [dict get $record start]
    set target [dict get $record clock]
    if {$direction eq "output"} { set target [dict get $record target] }
    foreach bound $::bounds {
        if {[dict get $bound through]} { error "a set_max_delay with -through cannot be matched to port paths" }
        if {![dict get $bound ignore]} continue
        set from [dict get $bound from]
        set to [dict get $bound to]
        if {$direction eq "input"} {
            set from_match [expr {![llength $from] || "port:$port" in $from || "clock:$start" in $from}]
            set to_match [expr {![llength $to] || "clock:$target" in $to || "pin:[dict get $record endpoint]" in $to}]
        } else {
            set from_match [expr {![llength $from] || "clock:$start" in $from}]
            set to_match [expr {![llength $to] || "port:$port" in $to || "clock:$target" in $to}]
        }
        if {$from_match && $to_match} { return 1 }
    }
    return 0
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
}

proc read_lines {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set handle [open $path]
    set lines [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    return $lines
}

# A one-instance wrapper with the block's ports, buses kept whole
proc write_wrapper {path top} {
    set order {}
    set buses {}
    foreach pin [port_pins] {
        set name [get_full_name $pin]
        set direction [sta::pin_direction $pin]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            if {![dict exists $buses $base]} { lappend order $base }
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            lappend order $name
            dict set directions $name $direction
        }
    }
    set declarations {}
    set connections {}
    foreach name $order {
        set range ""
        if {[dict exists $buses $name]} {
            set bits [lsort -integer [dict get $buses $name]]
            set low [lindex $bits 0]
            set high [lindex $bits end]
            if {[llength $bits] != $high - $low + 1} { error "bus $name has gaps" }
            set range "\[$high:$low\] "
        }
        lappend declarations "  [dict get $directions $name] $range$name;"
        lappend connections ".$name\($name\)"
    }
    set handle [open $path w]
    puts $handle "// Generated by scripts/check_timing_model.tcl from the ports of the routed netlist"
    puts $handle "module ${top}_model_check ([join $order {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $top u_$top ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
}

# Model step: the wrapper in the same boundary context, and the comparison
proc model_step {out_dir} {
    set corner [setting MODEL_CORNER]
    set model [readable MODEL_LIB]
    set sdc [readable MODEL_SDC]
    set flat_dir [setting MODEL_FLAT]
    set flat [read_flat [file join $flat_dir flat.txt] $corner]
    set top [dict get $flat top]
    if {[dict get $flat constraints] ne $sdc} { error "the flat timing read [dict get $flat constraints], not $sdc" }

    say "reading [file tail $model]"
    read_views [concat [readable MODEL_TECH_LEF] [readable MODEL_CELL_LEF] [readable MODEL_MACRO_LEFS] [readable MODEL_LEF]] \
        [concat [readable MODEL_CELL_LIB] [readable MODEL_MACRO_LIBS] $model]
    if {![llength [get_lib_cells -quiet */$top]]} { error "$model has no cell $top" }
    read_verilog [file join $flat_dir wrapper.v]
    link_design ${top}_model_check

    # The model has no registers to give the mean clock arrival, so each budget is moved by the
    # arrival at the flat reference register, early for -min and late for -max
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::plain_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            tailcall ::plain_COMMAND {*}[shift_budget COMMAND $args]
        }]
    }
    set ::references [dict get $flat references]
    say "reading [file tail $sdc] for the wrapper"
    set ::clock_tree_built 1
    source_constraints $sdc
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::plain_$command ::$command
    }
    time_as_signed_off
    sta::worst_slack_cmd max

    say "timing each port of the model"
    set model_ends {}
    set constants {}
    foreach pin [port_pins] {
        set name [get_full_name $pin]
        dict set constants $name [constant $pin]
        if {[dict exists [dict get $flat clocks] $name]} continue
        foreach record [port_records $pin] { dict lappend model_ends $name $record }
    }

    set latencies {}
    dict for {port clock} [dict get $flat clocks] {
        dict set latencies $clock [model_latency $clock]
    }

    set exceptions [concat [exceptions [setting MODEL_SDC] functional] [exceptions [readable MODEL_SHIFT_SDC] shift]]
    set failures [compare $out_dir $corner $model $flat $model_ends $constants $latencies $exceptions]
    return $failures
}

# Move a port budget by the flat reference register's arrival
proc shift_budget {command arguments} {
    if {"-reference_pin" in $arguments} { error "$command: a reference pin in the wrapper's constraints" }
    if {"-clock_fall" in $arguments} { error "$command: budgets from a falling edge are not handled" }
    set at [lsearch -exact $arguments -clock]
    if {$at < 0} { return $arguments }
    set clock [lindex $arguments $at+1]
    if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} { set clock [get_name $clock] }
    if {("-min" in $arguments) == ("-max" in $arguments)} { error "$command: give -min or -max, so that the budget can be moved" }
    if {![dict exists $::references $clock]} { error "$command: no flat reference for $clock" }
    lassign [dict get $::references $clock] early late
    set offset [expr {"-min" in $arguments ? $early : $late}]
    if {$command eq "set_output_delay"} { set offset [expr {-$offset}] }

    # The delay is the first word that is neither an option nor an option's value
    set skip 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$skip} { set skip 0; continue }
        if {$word in {-clock -reference_pin}} { set skip 1; continue }
        if {[string match -* $word] && ![string is double -strict $word]} continue
        if {![string is double -strict $word]} { error "$command: cannot read the delay '$word'" }
        return [lreplace $arguments $index $index [expr {$word + $offset}]]
    }
    error "$command: no delay in '$arguments'"
}

proc read_flat {path corner} {
    set flat [dict create ports {} ends {} references {} reference_pins {} clocks {} top "" netlist "" spef "" constraints ""]
    foreach line [read_lines $path] {
        set fields [lassign $line kind]
        switch -- $kind {
            corner { if {[lindex $fields 0] ne $corner} { error "$path is of [lindex $fields 0], not $corner" } }
            top - netlist - spef - constraints { dict set flat $kind [lindex $fields 0] }
            reference {
                lassign $fields clock register early late
                dict set flat references $clock [list $early $late]
                dict set flat reference_pins $clock $register
            }
            clock_port {
                lassign $fields clock port
                dict set flat clocks $port $clock
            }
            port {
                lassign $fields name direction is_constant is_clock
                dict set flat ports $name [list $direction $is_constant $is_clock]
            }
            end {
                lassign $fields name record
                dict update flat ends ends { dict lappend ends $name $record }
            }
            default { error "$path: cannot read the line '$line'" }
        }
    }
    if {[dict get $flat top] eq "" || ![dict size [dict get $flat ports]]} { error "$path holds no ports" }
    return $flat
}

# The model's clock insertion at its clock pin, network and internal, on the rising edge
proc model_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 6
    set text [sta::redirect_string_end]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} { set section $from$to; continue }
        if {$section eq "riserise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
            return [list [format %.4f $early] [format %.4f $late]]
        }
    }
    error "cannot read the model's latency of $clock from report_clock_latency"
}

# Exceptions of a constraint file and what the model keeps of them. The models are written from
# the functional constraints alone, and their writer drops any exception that names -to or -through.
proc exceptions {path mode} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set known {create_clock create_generated_clock set_clock_uncertainty set_clock_transition set_propagated_clock
        set_driving_cell set_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate
        set_input_delay set_output_delay set_input_transition source set}
    set found {}
    set text ""
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} { set first $number }
        if {[string match {*\\} $line]} {
            append text [string range $line 0 end-1] " "
            continue
        }
        set command [string trim "$text$line"]
        set text ""

        # Skip comments, and the lines that open or close a block
        if {$command eq "" || [string match #* $command]} continue
        if {[regexp {^(if\s.*\{|\}(\s*else(if\s.*)?\s*\{)?)$} $command]} continue
        set word [lindex [split $command " \t"] 0]
        if {$word in $known} continue
        if {$word ni {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path}} {
            error "$path:$first: cannot tell what the model keeps of '$command'"
        }
        lappend found [list "$path:$first" [exception_fate $word $command $mode] $command]
    }
    if {$text ne ""} { error "$path ends inside a continued line" }
    return $found
}

proc exception_fate {word command mode} {
    if {$mode eq "shift"} { return "lost: the models cover the functional mode only" }
    if {$word eq "set_case_analysis"} { return "lost: the model holds this value inside, and its pin has no arcs" }
    if {[regexp {\s-(rise_|fall_)?(to|through)\s} "$command "]} { return "lost: the writer drops -to and -through" }
    if {$word eq "set_max_delay" && [string match "*-ignore_clock_latency*" $command]} {
        return "changed: the bound becomes a clocked arc that carries the block's insertion delay"
    }
    return "kept: the ports carry no arc of this kind"
}

# Compare each port and clock, write the report and return the count of failures
proc compare {out_dir corner model flat model_ends constants latencies exceptions} {
    set rows {}
    set notes {}
    set failures {}
    set classes {}
    set registers {}
    set pessimistic {}

    dict for {name port} [dict get $flat ports] {
        lassign $port direction is_constant is_clock
        if {$is_clock} continue
        set flat_ends [expr {[dict exists $flat ends $name] ? [dict get $flat ends $name] : {}}]
        set ends [expr {[dict exists $model_ends $name] ? [dict get $model_ends $name] : {}}]
        if {![llength $flat_ends] && ![llength $ends]} {
            if {$is_constant && [dict exists $constants $name] && [dict get $constants $name]} {
                lappend notes "$name is held constant by the constraints and timed in neither"
                continue
            }
            lappend failures "$name: timed in neither the flat netlist nor the model"
            continue
        }
        if {![dict exists $constants $name]} {
            lappend failures "$name: the wrapper has no such port"
            continue
        }

        set flat_keyed [by_key $flat_ends]
        set model_worst [dict map {key records} [by_key $ends] { worst $records }]
        foreach key [lsort -unique [concat [dict keys $flat_keyed] [dict keys $model_worst]]] {
            lassign $key side clock edge
            set check [check_name $direction $side]
            if {![dict exists $model_worst $key]} {
                set record [worst [dict get $flat_keyed $key]]
                if {$clock eq "-" && $direction eq "input"} {
                    lappend notes "$name $check: bound-only end at [dict get $record endpoint] (flat slack [dict get $record slack] ns) has no clock check, so no model holds it"
                } else {
                    lappend failures "$name $check $clock $edge: the model has no arc"
                }
                continue
            }
            set model_record [dict get $model_worst $key]
            if {![dict exists $flat_keyed $key]} {
                lappend notes "$name $check $clock $edge: the model times a path that the flat netlist does not (model slack [dict get $model_record slack] ns)"
                continue
            }
            set flat_record [worst [dict get $flat_keyed $key] $direction $model_record]
            if {abs([dict get $flat_record boundary] - [dict get $model_record boundary]) > 0.001} {
                error "$name $check: the boundary differs, [dict get $flat_record boundary] ns flat and [dict get $model_record boundary] ns at the model"
            }
            set correction [correction $direction $flat_record $model_record]
            set flat_slack [expr {[dict get $flat_record slack] + $correction}]
            set model_slack [dict get $model_record slack]
            set delta [expr {$model_slack - $flat_slack}]
            if {$direction eq "input"} {
                set arc [expr {[dict get $model_record arc] + $delta}]
            } else {
                set arc [expr {[dict get $flat_record arc] - $correction}]
            }
            set limit [expr {max(0.02 * abs($arc), 0.010)}]
            set class [expr {[dict get $flat_record free] ? "$direction bound" : $check}]
            set result [expr {$delta > $limit ? "OPTIMISTIC" : ($delta < -$limit ? "pessimistic" : "ok")}]
            if {$result eq "OPTIMISTIC"} {
                lappend failures [format "%s %s %s %s: the model is optimistic by %.4f ns (limit %.4f)" $name $check $clock $edge $delta $limit]
            }
            if {$result eq "pessimistic"} {
                lappend pessimistic [format "%s %s %s %s: the model is pessimistic by %.4f ns" $name $check $clock $edge [expr {-$delta}]]
            }
            set shown -
            if {[dict get $flat_record free]} { set shown [signed $correction] }
            lappend rows [list $name $check "$clock $edge" [dict get $flat_record slack] $shown $model_slack [signed $delta] [format %.4f $limit] $result]
            tally classes $class $delta "$name $clock"
        }

        # Keep the port registers, whose clock arrival the model's insertion must cover
        foreach record $flat_ends {
            if {[dict get $record clock] ne "-" && [dict get $record register] ne "-"} {
                dict set registers [dict get $record register] [list [dict get $record clock] [dict get $record early] [dict get $record late]]
            }
        }
    }

    # Clock insertion against the registers that the ports talk to
    set latency_rows {}
    dict for {clock pair} $latencies {
        lassign $pair model_early model_late
        set early ""
        set late ""
        set count 0
        set middle 0.0
        dict for {register fields} $registers {
            lassign $fields register_clock register_early register_late
            if {$register_clock ne $clock} continue
            incr count
            set early [expr {$early eq "" ? $register_early : min($early, $register_early)}]
            set late [expr {$late eq "" ? $register_late : max($late, $register_late)}]
            set middle [expr {$middle + ($register_early + $register_late) / 2.0}]
        }
        if {!$count} {
            lappend failures "$clock: no port register in the flat netlist to compare the insertion with"
            continue
        }
        foreach {edge flat_value model_value delta} [list early $early $model_early [expr {$model_early - $early}] \
                late $late $model_late [expr {$late - $model_late}]] {
            set limit [expr {max(0.02 * abs($flat_value), 0.010)}]
            set result [expr {$delta > $limit ? "OPTIMISTIC" : ($delta < -$limit ? "pessimistic" : "ok")}]
            if {$result eq "OPTIMISTIC"} {
                lappend failures [format "%s %s insertion: the model is optimistic by %.4f ns (limit %.4f)" $clock $edge $delta $limit]
            } elseif {$result eq "pessimistic"} {
                lappend pessimistic [format "%s %s insertion: the model is pessimistic by %.4f ns" $clock $edge [expr {-$delta}]]
            }
            lappend latency_rows [list $clock $edge $count [format %.4f $flat_value] $model_value [signed $delta] [format %.4f $limit] $result]
            tally classes "clock insertion" $delta "$clock $edge"
        }

        # The mean, which the chip's tree is balanced to, is shown and not judged
        set flat_mean [expr {$middle / $count}]
        set model_mean [expr {($model_early + $model_late) / 2.0}]
        lappend latency_rows [list $clock mean $count [format %.4f $flat_mean] [format %.4f $model_mean] \
            [signed [expr {$model_mean - $flat_mean}]] - "not judged"]
    }

    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    set report [file join $out_dir report.txt]
    set handle [open $report w]
    puts $handle "Timing model check at $corner"
    puts $handle ""
    puts $handle "Model: $model"
    puts $handle "Flat:  [dict get $flat netlist] with [dict get $flat spef]"
    dict for {clock pair} [dict get $flat references] {
        puts $handle "Budgets of $clock count from [dict get $flat reference_pins $clock], [lindex $pair 0] ns early and [lindex $pair 1] ns late"
    }
    puts $handle "A delta is the model's slack less the flat slack, so a positive delta is optimistic."
    puts $handle "Under a bound that ignores clock latency, the flat slack is corrected by the block's own insertion."
    puts $handle ""
    puts $handle [table {Port Check Clock {Flat slack} Correction {Model slack} Delta Limit Result} $rows]
    puts $handle ""
    puts $handle [table {Clock Edge Registers Flat Model Delta Limit Result} $latency_rows]
    puts $handle ""
    puts $handle [table {Class Compared {Worst optimism} {At} {Worst pessimism} {At}} [class_rows $classes]]
    puts $handle ""
    puts $handle "Not compared"
    foreach note $notes { puts $handle "  $note" }
    puts $handle ""
    puts $handle "Exceptions and what the models keep of them"
    foreach exception $exceptions {
        lassign $exception place fate command
        puts $handle "  $place  $fate"
        puts $handle "      $command"
    }
    puts $handle ""
    foreach line $pessimistic { puts $handle "PESSIMISTIC $line" }
    foreach failure $failures { puts $handle "FAIL $failure" }
    set judged [llength [lsearch -all -inline -not -index end $latency_rows "not judged"]]
    set summary "model check $corner: $verdict, [llength $rows] port checks and $judged insertion limits compared, [llength $failures] failures"
    puts $handle $summary
    close $handle

    # Show the classes and failures as the run goes
    puts [table {Class Compared {Worst optimism} {At} {Worst pessimism} {At}} [class_rows $classes]]
    foreach exception $exceptions {
        if {![string match kept* [lindex $exception 1]]} { say "exception [lindex $exception 0] [lindex $exception 1]" }
    }
    foreach line $pessimistic { puts "PESSIMISTIC $line" }
    foreach failure $failures { puts "FAIL $failure" }
    say "report in $report"
    puts $summary
    return [llength $failures]
}

# A bound that ignores clock latency leaves the block's whole insertion out of the flat slack, but
# only the clock's arrival at the model's pin out of the wrapper's, while the model's arcs keep the
# insertion behind that pin. The flat slack gets that part back before the two are compared.
proc correction {direction flat_record model_record} {
    if {![dict get $flat_record free] || [dict get $flat_record clock] eq "-"} { return 0.0 }
    set ignored [dict get $flat_record ignored]
    if {$direction eq "input"} { return [format %.4f [expr {$ignored - [dict get $model_record early]}]] }
    if {$ignored <= 0.0} { error "a bound that ignores clock latency left the launch latency in at [dict get $flat_record endpoint]" }
    format %.4f [expr {[dict get $model_record late] - $ignored}]
}

proc check_name {direction side} {
    if {$direction eq "input"} { return [expr {$side eq "max" ? "setup" : "hold"}] }
    return [expr {$side eq "max" ? "output max" : "output min"}]
}

proc by_key {records} {
    set keyed {}
    foreach record $records {
        dict lappend keyed [list [dict get $record side] [dict get $record clock] [dict get $record edge]] $record
    }
    return $keyed
}

# The record of least slack; flat records are ranked after their correction
proc worst {records {direction ""} {model_record ""}} {
    set found ""
    foreach record $records {
        set slack [dict get $record slack]
        if {$model_record ne ""} { set slack [expr {$slack + [correction $direction $record $model_record]}] }
        if {$found eq "" || $slack < $least} {
            set found $record
            set least $slack
        }
    }
    return $found
}

proc tally {variable class delta where} {
    upvar $variable classes
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 high -1e9 high_at - low 1e9 low_at -]
    }
    dict with classes $class {
        incr count
        if {$delta > $high} { set high $delta; set high_at $where }
        if {$delta < $low} { set low $delta; set low_at $where }
    }
}

proc class_rows {classes} {
    set rows {}
    foreach class {setup hold {input bound} {output max} {output min} {output bound} {clock insertion}} {
        if {![dict exists $classes $class]} continue
        dict with classes $class {
            set row [list $class $count none - none -]
            if {$high > 0} { set row [lreplace $row 2 3 [signed $high] $high_at] }
            if {$low < 0} { set row [lreplace $row 4 5 [signed $low] $low_at] }
            lappend rows $row
        }
    }
    return $rows
}

proc table {header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set lines {}
    foreach row [concat [list $header] $rows] {
        lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
    }
    return [join $lines \n]
}

# Every query repeats the warning that clk and cfg_clk have no common period; their crossings
# carry bounds of their own
suppress_message STA 1010

if {[catch {
    set step [setting MODEL_STEP]
    switch -- $step {
        flat {
            set out_dir [setting MODEL_FLAT]
            file mkdir $out_dir
            flat_step $out_dir
            set failures 0
        }
        model {
            set out_dir [setting MODEL_OUT]
            file mkdir $out_dir
            set failures [model_step $out_dir]
        }
        default { error "MODEL_STEP is '$step': give flat or model" }
    }
} message]} {
    puts "model check: ERROR $message"
    exit 2
}
exit [expr {$failures ? 1 : 0}]
