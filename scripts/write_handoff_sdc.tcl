source [file dirname [info script]]/handoff_libs.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set source_sdc flow/constraints/[expr {$mode eq "func" ? "$level.sdc" : "${level}_$mode.sdc"}]

# LAYOUT AS SIGN-OFF READS IT

suppress_message STA 1212
foreach library [handoff_kit_libraries $corner $::env(HANDOFF_SEQ_LIBERTY)] { read_liberty $library }
if {[info exists ::env(HANDOFF_QUAD_LIB)]} { read_liberty $::env(HANDOFF_QUAD_LIB) }
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}

# RECORDER
# Every SDC command is passed on unchanged and noted with its evaluated words and
# the line of the committed SDC that made the call.

namespace eval ::handoff {
    variable calls {}
    variable sdc_file {}
    variable commands {
        create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_sense set_sense set_case_analysis set_logic_zero
        set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive set_input_transition set_load
        set_fanout_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
        set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
        set_max_time_borrow set_min_pulse_width set_clock_gating_check set_operating_conditions
        set_wire_load_model set_ideal_network set_ideal_latency set_ideal_transition group_path
    }

    proc site {} {
        variable sdc_file
        for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $sdc_file} {
                return [dict get $frame line]
            }
        }
        return {}
    }

    proc record {command args} {
        set line [site]
        if {$line ne ""} { lappend ::handoff::calls [list $line $command $args] }
        uplevel 1 [list ::handoff::real_$command {*}$args]
    }

    foreach command $commands {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::handoff::real_$command
        interp alias {} ::$command {} ::handoff::record $command
    }
}

# The timer's own lookup of the SDC line reads each frame's command as a list,
# which the recorder's frames are not.
proc ::sta::sdc_file_line {} {
    set line [::handoff::site]
    expr {$line eq "" ? 1 : $line}
}

set ::handoff::sdc_file [file normalize $source_sdc]
source $source_sdc

# MEAN ARRIVALS
# at_mean_arrival picked a register per clock. Its clock pin stays in the file,
# and the mean and that register's own arrival go beside it as numbers.

set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock
    set pin $::clock_arrival::chosen($key)
    set mean [mean_clock_arrival $clock]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set at [lindex [dict get $arrivals $clock] 1]
    dict set references [get_full_name $pin] [list $clock $mean [sta::time_sta_ui $at]]
}

# WRITER

namespace eval ::handoff {
    variable text [split [read [set channel [open $sdc_file]]] \n]
    close $channel

    proc kind {word} {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} { return $type }
        return {}
    }

    proc objects {word} {
        if {[catch {llength $word} count] || $count == 0} { return 0 }
        foreach item $word { if {[kind $item] eq ""} { return 0 } }
        return 1
    }

    proc name_of {object} {
        switch [kind $object] {
            Clock { return [get_name $object] }
            LibertyCell { return */[get_name $object] }
            default { return [get_full_name $object] }
        }
    }

    # A braced list of names, continued on new lines inside the braces
    proc names {list indent} {
        set lines {}
        set current ""
        foreach name $list {
            if {[regexp {[\s{}\\"]} $name]} { set name [list $name] }
            if {$current ne "" && [string length $current] + [string length $name] > 100} {
                lappend lines $current
                set current ""
            }
            append current [expr {$current eq "" ? "" : " "}] $name
        }
        lappend lines $current
        return "{[join $lines "\n[string repeat { } $indent]"]}"
    }

    proc render {word} {
        if {![objects $word]} {
            if {$word eq "" || [regexp {[\s{}\[\]$\\";]} $word]} { return [list $word] }
            return $word
        }
        set groups {}
        foreach object $word { dict lappend groups [kind $object] [name_of $object] }
        set parts {}
        dict for {type list} $groups {
            set command [dict get {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
                                   Instance get_cells Net get_nets LibertyPort get_lib_pins} $type]
            lappend parts "\[$command [names [lsort -unique -dictionary $list] 8]\]"
        }
        if {[llength $parts] == 1} { return [lindex $parts 0] }
        return "\[list [join $parts { }]\]"
    }

    proc heading {line} {
        variable text
        for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
            if {[regexp {^# [A-Z][A-Z0-9 ,/-]*$} [lindex $text $at]]} { return [lindex $text $at] }
        }
        return {}
    }

    # The comment that gives the reason for the command on this line: the block
    # right above it, above the commands of its group, or above its loop. A
    # comment above an 'if' speaks for a branch of the flow and is left out.
    proc reason {line} {
        variable text
        for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
            set current [string trim [lindex $text $at]]
            if {[string match #* $current]} break
            if {$current eq "" || [string match "\}*" $current] || [string match "if *" $current]} { return {} }
        }
        if {$at < 0} { return {} }
        set block {}
        for {} {$at >= 0 && [string match #* [set current [string trim [lindex $text $at]]]]} {incr at -1} {
            if {[regexp {^# [A-Z][A-Z0-9 ,/-]*$} $current]} break
            set block [linsert $block 0 $current]
        }
        return $block
    }

    # Calls from one line that differ only in their last list of objects are written as one
    proc merged {calls} {
        set result {}
        foreach call $calls {
            lassign $call line command words
            lassign [lindex $result end] last_line last_command last_words
            if {[llength $result] && $line == $last_line && $command eq $last_command
                && [lrange $words 0 end-1] eq [lrange $last_words 0 end-1]
                && [objects [lindex $words end]] && [objects [lindex $last_words end]]} {
                lset result end 2 end [concat [lindex $last_words end] [lindex $words end]]
            } else {
                lappend result $call
            }
        }
        return $result
    }
}

set output [open $::env(HANDOFF_SDC) w]
puts $output "# Generated by scripts/write_handoff_sdc.tcl from $source_sdc for sign-off's $mode mode at $corner; do not edit"
puts $output ""
puts $output "# ANALYSIS"
puts $output ""
puts $output "# Times are in ps and loads in fF, the units of the kit's Liberty. Sign-off reads on-chip variation with clocks"
puts $output "# propagated, and the kit's sequential libraries from liberty/ of this hand-off, where the clock gates' CLK to GCLK"
puts $output "# fall arc has no condition. With the kit's own files, OpenSTA disables that arc once scan_en is held at 1 and leaves"
puts $output "# the registers behind clock gates unclocked in shift mode."
puts $output "set_operating_conditions -analysis_type on_chip_variation"

set last_heading {}
set last_reason {}
set noted {}
foreach call [::handoff::merged $::handoff::calls] {
    lassign $call line command words

    set heading [::handoff::heading $line]
    set reason [::handoff::reason $line]
    if {$heading ne $last_heading} {
        puts $output "\n$heading\n"
        set last_heading $heading
    } elseif {$reason ne $last_reason} {
        puts $output ""
    }
    if {$reason ne $last_reason} {
        if {[llength $reason]} { puts $output [join $reason \n] }
        set last_reason $reason
    }

    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
        set pin [get_full_name [lindex $words $at+1]]
        if {$pin ni $noted} {
            lassign [dict get $references $pin] clock mean own
            puts $output [format "# At %s, %s reaches its registers %.1f ps after the port on average, and %.1f ps at\
                the\n# reference pin below, the register that at_mean_arrival picks as nearest that mean." $corner $clock $mean $own]
            lappend noted $pin
        }
    }

    set current $command
    foreach word $words {
        set text [::handoff::render $word]
        set first [lindex [split $text \n] 0]
        if {[string index $text 0] eq "\[" && [string length [lindex [split $current \n] end]] + [string length $first] > 110} {
            append current " \\\n    "
        } else {
            append current " "
        }
        append current $text
    }
    puts $output $current
}
close $output

foreach pin $noted { puts "reference $pin [dict get $references $pin]" }
puts "calls [llength $::handoff::calls]"
puts "wrote $::env(HANDOFF_SDC)"
