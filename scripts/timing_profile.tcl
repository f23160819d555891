# -----------------------------------------------------------------------------
# timing_profile.tcl
# Worst paths and endpoint groups of one level
# -----------------------------------------------------------------------------

set level    $::env(PROFILE_LEVEL)
set corner   $::env(PROFILE_CORNER)
set check    $::env(PROFILE_CHECK)
set count    $::env(PROFILE_PATHS)
set out_dir  $::env(PROFILE_OUT)
set platform $::env(PLATFORM_DIR)
set mode     func
set here     [file dirname [info script]]

if {$level ni {cbc_slice cbc_top flat}} {
    error "timing_profile: unknown level $level"
}
if {$check ni {setup hold}} {
    error "timing_profile: unknown check $check"
}

proc readable {path} {
    if {![file readable $path]} {
        error "timing_profile: cannot read $path"
    }
    return $path
}

# =============================================================================
# Design
# =============================================================================
# The levels read the final database with the sign-off's own parasitics, so
# that their slacks are the sign-off's. The flat top takes the flat timing's
# netlists and parasitics as they are.
if {$level eq "flat"} {
    foreach name {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF TOP_SDC} {
        readable $::env($name)
    }
    source [file join $here flat_setup.tcl]
    set sdc $::env(TOP_SDC)
} else {
    set nldm $platform/lib/NLDM
    source [file join $here timing_libs.tcl]
    if {$level eq "cbc_top"} {
        read_liberty [readable $::env(PROFILE_SLICE_LIB)]
    }
    read_db [readable $::env(PROFILE_DB)]
    read_spef [readable $::env(PROFILE_SPEF)]

    set sdc [readable $::env(PROFILE_SDC)]
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    set SIGNOFF_MODE $mode
    source $sdc
    set_propagated_clock [all_clocks]
}

# An SDC whose core clock does not have the asked period is the wrong input.
set found [get_property [get_clocks core_clk] period]
if {abs($found - $::env(PROFILE_PERIOD)) > 0.01} {
    error "timing_profile: $sdc gives core_clk a period of $found ps, expected $::env(PROFILE_PERIOD) ps"
}

# =============================================================================
# Units
# =============================================================================
source [file join $here top_units.tcl]

set top_ports {
    streams        {stream_*}
    "lookup ports" {lookup*}
    NoC            {noc_*}
    AHB-Lite       {ahb_*}
    "scan ports"   {scan_*}
    "reset ports"  {core_rst_n fab_rst_n}
}

set slice_ports {
    "lookup pins"        {lane_* queue_used* rsp_* ready}
    "payload pins"       {cmd_* free_ack evict_ack}
    "event pins"         {events*}
    "register link pins" {reg_* rst_n}
    "scan pins"          {scan_*}
}

set slice_units {
    "tag SRAM"               {u_way*}
    "link SRAM"              {u_frame_alloc.u_link_bank*}
    "tag pipe S0, S1"        {u_tag_pipe.s0_* u_tag_pipe.s1_* u_tag_pipe.u_s0_gate*}
    "tag pipe S2"            {u_tag_pipe.s2_*}
    "tag pipe S3"            {u_tag_pipe.s3_*}
    "tag pipe S4"            {u_tag_pipe.s4_*}
    "tag pipe S5"            {u_tag_pipe.s5_* u_tag_pipe.fwd5* u_tag_pipe.u_s5_gate*}
    "tag pipe, other"        {u_tag_pipe.*}
    "class registers"        {u_frame_alloc.gen_class*}
    "link word"              {u_frame_alloc.link_word* u_frame_alloc.u_link_word_gate*}
    "push queue"             {u_frame_alloc.u_push_queue*}
    "frame allocator, other" {u_frame_alloc.*}
    "in-flight table"        {u_inflight_table*}
    "request queue"          {u_req_queue*}
    "command queue"          {u_command_queue*}
    "free queue"             {u_free_queue*}
    "response order"         {u_response_order*}
    "slice registers"        {u_slice_regs*}
    "register link target"   {u_reg_target*}
    "event registers"        {events*}
    "control registers"      {entry_command_blocked* ready_seen*}
}

proc first_match {name table} {
    foreach {label patterns} $table {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $label
            }
        }
    }
    return ""
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set table [expr {$::level eq "cbc_slice" ? $::slice_ports : $::top_ports}]
        set unit [first_match $name $table]
        return [expr {$unit eq "" ? "port $name" : $unit}]
    }
    set instance [get_full_name [$pin instance]]
    if {[regexp {^(u_slice\d)/(.*)$} $instance -> slice inner]} {
        return "$slice [first_match $inner $::slice_units]"
    }
    if {$::level eq "cbc_slice"} {
        set unit [first_match $instance $::slice_units]
    } elseif {[regexp {^u_slice\d$} $instance]} {
        set unit $instance
    } else {
        set unit [first_match $instance [concat {*}[lmap {place label patterns} $::units { list $label $patterns }]]]
    }
    return [expr {$unit eq "" ? "none" : $unit}]
}

# =============================================================================
# Endpoint groups
# =============================================================================
# Each row is a group, its start point patterns and its endpoint patterns, on
# full pin names. A path takes the first row whose start and end both match.
# Rows of the same name add up.
set slice_groups {
    "lookup pins"                   {lane_*}             {*}
    "lookup pins"                   {*}                  {queue_used* rsp_* ready}
    "payload pins"                  {cmd_* free_ack evict_ack} {*}
    "payload pins"                  {*}                  {cmd_*}
    "event pins"                    {*}                  {events*}
    "register link pins"            {reg_* rst_n}        {*}
    "register link pins"            {*}                  {reg_*}
    "scan pins"                     {scan_*}             {*}
    "scan pins"                     {*}                  {scan_*}
    "way select and tag write-back" {*}                  {u_tag_pipe.s5_* u_tag_pipe.fwd5* u_tag_pipe.u_s5_gate*}
    "way select and tag write-back" {u_tag_pipe.s5_* u_tag_pipe.fwd5*} {u_way*}
    "tag read"                      {*}                  {u_way* u_tag_pipe.s1_* u_tag_pipe.s2_*}
    "SEC-DED and compare"           {*}                  {u_tag_pipe.s3_* u_tag_pipe.s4_*}
    "tag issue (S0), tag pipe other" {*}                 {u_tag_pipe.*}
    "class head update"             {*}                  {u_frame_alloc.gen_class*}
    "frame allocator, other"        {*}                  {u_frame_alloc.u_link_bank* u_frame_alloc.link_word*
                                                          u_frame_alloc.u_link_word_gate* u_frame_alloc.alloc_state*
                                                          u_frame_alloc.asked_class* u_frame_alloc.clear*
                                                          u_frame_alloc.free_units* u_frame_alloc.parity_error*
                                                          u_frame_alloc.pop_* u_frame_alloc.push_* u_frame_alloc.remainder_*
                                                          u_frame_alloc.tail_unit*}
    "in-flight table"               {*}                  {u_inflight_table*}
    "queues"                        {*}                  {u_req_queue* u_command_queue* u_free_queue* u_response_order*
                                                          u_frame_alloc.u_push_queue*}
    "slice registers and link"      {*}                  {u_slice_regs* u_reg_target*}
    "control registers"             {*}                  {entry_command_blocked* ready_seen*}
}

set top_groups {}
foreach {label patterns} $top_ports {
    lappend top_groups $label $patterns {*} $label {*} $patterns
}

# The payload buses cross the slices in the M6 bands between the staging
# units and the channel stages.
set channel [lindex $units [expr {[lsearch -exact $units "Channel stages"] + 1}]]
lappend top_groups "over the slices" $channel {*} "over the slices" {*} $channel

# Slice internals of the flat top, all four copies together
if {$level eq "flat"} {
    foreach {label starts ends} $slice_groups {
        if {[string match "*pins" $label]} continue
        lappend top_groups "slice $label" [lmap pattern $starts { string cat u_slice?/ $pattern }] \
            [lmap pattern $ends { string cat u_slice?/ $pattern }]
    }
}
lappend top_groups "slice interfaces" {u_slice?/* u_slice?} {*} "slice interfaces" {*} {u_slice?/* u_slice?}

# Along the spine, between the end regions and the die centre
foreach from {west centre east} {
    foreach to {west centre east} {
        if {$from eq $to} continue
        set starts {}
        set ends {}
        foreach {place label patterns} $units {
            if {$place eq $from} { lappend starts {*}$patterns }
            if {$place eq $to}   { lappend ends {*}$patterns }
        }
        lappend top_groups "along the spine" $starts $ends
    }
}

foreach {place label patterns} $units {
    lappend top_groups $label {*} $patterns
}

set groups [expr {$level eq "cbc_slice" ? $slice_groups : $top_groups}]

proc group_of {start end} {
    foreach {label starts ends} $::groups {
        if {[first_match $start [list x $starts]] ne "" && [first_match $end [list x $ends]] ne ""} {
            return $label
        }
    }
    return none
}

# =============================================================================
# Paths
# =============================================================================
proc is_driver {pin} {
    if {[$pin is_top_level_port]} {
        return [expr {[sta::pin_direction $pin] eq "input"}]
    }
    return [expr {[sta::pin_direction $pin] eq "output"}]
}

proc fanout {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    return $loads
}

# One row for a path: the data path from the start point, split into cell
# and wire delay, with the cells that launch it and set its fanout.
proc describe {end} {
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    set end_pin [get_property $end endpoint]
    set points [$end points]
    set first -1
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[get_full_name [[lindex $points $index] pin]] eq $start_name} { set first $index }
    }
    if {$first < 0} {
        error "timing_profile: start point $start_name is not on its own path"
    }

    set cell 0.0
    set wire 0.0
    set launch 0.0
    set drivers 0
    set buffers 0
    set widest 0
    set widest_pin ""
    set place_pin $start_name

    # A register's start point is its output, a macro's its clock pin. Some
    # hold paths of the top hold no clock pin ahead of the output, so their
    # launch delay is unknown and left out of the cell delay.
    set launched [expr {![$start is_top_level_port] && [is_driver $start]}]
    if {$launched} {
        if {$first > 0} {
            set launch [expr {([[lindex $points $first] arrival] - [[lindex $points $first-1] arrival]) * 1e12}]
            set cell $launch
        } else {
            set launch ""
        }
        set widest [fanout $start]
        set widest_pin $start_name
    }
    set previous [[lindex $points $first] arrival]
    foreach point [lrange $points $first+1 end] {
        set pin [$point pin]
        set delay [expr {([$point arrival] - $previous) * 1e12}]
        set previous [$point arrival]
        if {![is_driver $pin]} {
            set wire [expr {$wire + $delay}]
            continue
        }
        set cell [expr {$cell + $delay}]
        incr drivers
        if {$drivers == 1 && !$launched && ![$start is_top_level_port]} {
            set launch $delay
            set place_pin [get_full_name $pin]
        } else {
            set view [[$pin instance] liberty_cell]
            if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} { incr buffers }
        }
        set loads [fanout $pin]
        if {$loads > $widest} {
            set widest $loads
            set widest_pin [get_full_name $pin]
        }
    }
    if {[$start is_top_level_port]} {
        set loads [fanout $start]
        if {$loads > $widest} {
            set widest $loads
            set widest_pin $start_name
        }
    }
    set levels [expr {$launched || [$start is_top_level_port] ? $drivers : $drivers - 1}]

    list [format %.1f [expr {[$end slack] * 1e12}]] $start_name [get_full_name $end_pin] \
        [unit_of $start] [unit_of $end_pin] [group_of $start_name [get_full_name $end_pin]] \
        $levels $buffers [format %.1f $cell] [format %.1f $wire] [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
        $widest $widest_pin $place_pin [get_full_name $end_pin] [$end path_group_name]
}

set path_columns {slack start end start_unit end_unit group levels buffers cell_ps wire_ps launch_ps
                  fanout fanout_pin start_place end_place path_group}
set side [expr {$check eq "setup" ? "max" : "min"}]

file mkdir $out_dir
set out [open $out_dir/paths.tsv w]
puts $out [join $path_columns \t]
set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 $count-1] {
    puts $out [join [describe $end] \t]
}
close $out

# =============================================================================
# Endpoints by group
# =============================================================================
# Every endpoint with its worst path, so that no endpoint is left out of the
# group table. An endpoint that no row takes stands in group none.
if {$check eq "setup"} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
            dict set worst $name $end
        }
    }

    set out [open $out_dir/endpoints.tsv w]
    puts $out [join {group slack end start} \t]
    set by_group [dict create]
    dict for {name end} $worst {
        set start [get_full_name [get_property $end startpoint]]
        set group [group_of $start $name]
        puts $out [join [list $group [format %.1f [expr {[$end slack] * 1e12}]] $name $start] \t]
        dict lappend by_group $group $end
    }
    close $out

    # Three worst paths of every group
    set out [open $out_dir/group_paths.tsv w]
    puts $out [join $path_columns \t]
    dict for {group list} $by_group {
        set ranked [lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $list]
        foreach end [lrange $ranked 0 2] {
            puts $out [join [describe $end] \t]
        }
    }
    close $out
    if {[dict exists $by_group none]} {
        puts "timing_profile: [llength [dict get $by_group none]] endpoints fall in no group (endpoints.tsv, group none)"
    }
}

# =============================================================================
# Summary
# =============================================================================
set out [open $out_dir/summary.tsv w]
puts $out "level\t$level"
puts $out "corner\t$corner"
puts $out "check\t$check"
puts $out "core_period_ps\t[format %.1f $found]"
puts $out "sdc\t$sdc"
puts $out "worst_ps\t[format %.1f [sta::worst_slack -$side]]"
puts $out "total_ps\t[format %.1f [sta::total_negative_slack -$side]]"
if {[info exists worst]} {
    puts $out "endpoints\t[dict size $worst]"
}
close $out

with_output_to_variable annotation { report_parasitic_annotation }
set out [open $out_dir/annotation.txt w]
puts $out $annotation
close $out
puts "timing_profile: $out_dir: $level $corner $check at [format %.0f $found] ps, worst [format %.1f [sta::worst_slack -$side]] ps"
