# Setup paths of one level grouped by class, at the slow corner in functional mode. Run by
# flow/timing_classes.sh in sta. Reads sign-off's netlist and parasitics of the level (the flat level
# reads both levels' and links the top).
set level $::env(CLASS_LEVEL)
set out $::env(CLASS_OUT)
set lane_run $::env(CLASS_LANE_RUN)
set top_run $::env(CLASS_TOP_RUN)
set lane_views $::env(CLASS_LANE_VIEWS)
set ::env(SIGNOFF_MODE) func

# INPUTS
set inputs [list $lane_run/layout/final.v $lane_run/parasitics/SS.spef]
if {$level ne "lane"} {
    lappend inputs $top_run/layout/final.v $top_run/parasitics/SS.spef
}
if {$level eq "top"} {
    lappend inputs $lane_views/dpd_lane_ss.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# LIBRARIES
source flow/sta_libraries.tcl
read_kit_libraries SS {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeram_256x128}
read_liberty views/dpd_txphy_ss.lib
if {$level eq "top"} {
    read_liberty $lane_views/dpd_lane_ss.lib
}

# NETLISTS AND PARASITICS
set ::clock_tree_built 1
if {$level eq "lane"} {
    read_verilog $lane_run/layout/final.v
    link_design dpd_lane
    read_spef $lane_run/parasitics/SS.spef
    source constraints/dpd_lane.sdc
} else {
    if {$level eq "flat"} {
        read_verilog $lane_run/layout/final.v
    }
    read_verilog $top_run/layout/final.v
    link_design dpd_top
    read_spef $top_run/parasitics/SS.spef
    if {$level eq "flat"} {
        foreach lane [lsort [lmap cell [get_cells -filter "ref_name == dpd_lane" *] {get_full_name $cell}]] {
            read_spef -path $lane $lane_run/parasitics/SS.spef
        }
    }
    source constraints/dpd_top.sdc
}
set_propagated_clock [all_clocks]

# CLASSES
# The first rule whose start and end patterns match names the class. Lane paths in the flat level are
# classed by their names inside the lane.
set rules {
    {reset_port      {^(rst_n|dsp_rst_n|hresetn)$}                 {.}}
    {reset_register  {^(top_rst_n|lane_rst_n|u_lane[0-9]/rst_)}     {.}}
    {photodiode      {phy_pd|^u_phy/}                              {.}}
    {phy_window      {.}                                          {^(phy_drv|phy_trim)\[[0-9]+\]$|^u_phy/}}
    {crossing        {^u_ahb_slave\.}                             {^u_reg_engine\.}}
    {crossing        {^u_reg_engine\.}                            {^u_ahb_slave\.}}
    {ingress         {^in_}                                       {.}}
    {ahb_port        {^h}                                         {.}}
    {ahb_port        {.}                                          {^h(rdata|readyout|resp)}}
    {lane_input      {.}                                          {^u_lane[0-9]/}}
    {lane_output     {^u_lane[0-9]/}                              {.}}
    {port_input      {^[a-z_]+(\[[0-9]+\])?$}                     {.}}
    {port_output     {.}                                          {^[a-z_]+(\[[0-9]+\])?$}}
    {map_lookup      {u_lookup\.active_map|u_store\.}             {u_lookup\.}}
    {drive_load      {.}                                          {^phy_drv\[|^phy_trim\[}}
    {map_lookup      {.}                                          {u_lookup\.}}
    {map_store       {u_store\.}                                  {.}}
    {sequencer       {^u_sequencer\.}                             {.}}
    {correlator      {^u_correlator\.}                            {.}}
}

proc local_name {name} {
    global level
    if {$level eq "flat" && [regexp {^u_lane[0-9]/(.*)$} $name -> inner]} {
        return $inner
    }
    return $name
}

proc classify {start end} {
    global rules level
    set lane_start [regexp {^u_lane[0-9]/} $start]
    set lane_end [regexp {^u_lane[0-9]/} $end]
    if {$level eq "flat" && $lane_start && $lane_end} {
        set start [local_name $start]
        set end [local_name $end]
        set prefix lane.
    } else {
        set prefix ""
    }
    foreach rule $rules {
        lassign $rule name from to
        if {$level eq "flat" && $prefix eq "" && $name in {lane_input lane_output}} {
            if {!($lane_start || $lane_end)} {
                continue
            }
        }
        if {[regexp $from $start] && [regexp $to $end]} {
            return $prefix$name
        }
    }
    regexp {^([^./\[$]+)} $end -> unit
    return ${prefix}other.$unit
}

# ENDPOINTS
# One path to each endpoint, the worst; every timed endpoint appears.
with_output_to_variable summary {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary -digits 4
}
set ends {}
set unparsed 0
foreach line [split $summary "\n"] {
    if {[regexp {^\s*(\S+)\s+\([^)]*\)\s+(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> start end slack]} {
        regsub {/(CLK|D|SE|SI|QN|Q|[A-Z0-9_]+)$} $start {} start_cell
        regsub {/(CLK|D|SE|SI|QN|Q|[A-Z0-9_]+)$} $end {} end_cell
        if {[regexp {^u_phy/} $end]} {
            set end_cell $end
        }
        lappend ends [list [classify $start_cell $end_cell] $start $end $slack]
    } elseif {[regexp {^\s*(Startpoint|-+|Warning [0-9]+:|$)} $line]} {
        continue
    } else {
        incr unparsed
        puts "unparsed summary line: $line"
    }
}
if {[llength $ends] == 0 || $unparsed > 0} {
    puts "FAIL $level: [llength $ends] endpoints read, $unparsed lines unparsed"
    exit 1
}

# WORST PATH OF EACH CLASS
# Names are matched exactly: brackets in bus bits are escaped.
proc pin_or_port {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach pattern [list $escaped $name] {
        set port [get_ports -quiet $pattern]
        if {[llength $port]} {
            return $port
        }
    }
    set pin [get_pins -quiet $escaped]
    if {[llength $pin]} {
        return $pin
    }
    # A macro's bus pin keeps its index unescaped.
    if {![regexp {^(.*)/([^/]+)$} $name -> cell bit]} {
        error "no pin or port $name"
    }
    return [get_pins "[string map {[ \\[ ] \\]} $cell]/$bit"]
}

proc path_detail {text} {
    set section launch_clock
    set launch 0
    set capture 0
    set cells 0
    set wire 0.0
    set logic 0.0
    set repair 0
    set clock_seen 0
    foreach line [split $text "\n"] {
        if {[regexp {external delay} $line]} {
            continue
        }
        if {[regexp {data arrival time} $line]} {
            set section capture_clock
            set clock_seen 0
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(\s+\((\S+)\))?} $line -> delay time pin - cell]} {
            if {$section eq "launch_clock"} {
                if {[regexp {/(CLK|CLKB)$} $pin]} {
                    set launch $time
                    set section data
                }
            } elseif {$section eq "data"} {
                if {[regexp {/(Y|Q|QN|CON|SN|GCLK)$} $pin] || [regexp {^dpd_lane|^dpd_txphy} $cell]} {
                    incr cells
                    set logic [expr {$logic + $delay}]
                    if {[regexp {(^|/)(rebuffer|split|wire|max_length|clone|input|output|hold|place|remap)[0-9]+/} $pin]} {
                        incr repair
                    }
                } else {
                    set wire [expr {$wire + $delay}]
                }
            } elseif {$section eq "capture_clock"} {
                if {[regexp {/(CLK|CLKB)$} $pin] || [regexp {^u_phy/} $pin]} {
                    set capture $time
                }
            }
        } elseif {$section eq "capture_clock" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> - edge]} {
            set capture_edge $edge
        }
    }
    # A path bounded by set_max_delay alone has no capture edge, and no skew is read.
    if {![info exists capture_edge]} {
        if {![regexp {max_delay|data required time} $text]} {
            return {}
        }
        return [list $cells $logic $wire NaN $repair]
    }
    # An output port's external delay counts from the ideal edge.
    if {$capture == 0} {
        set capture $capture_edge
    }
    # The capture time counts from the capture edge; skew is capture latency less launch latency.
    set skew [expr {($capture - $capture_edge) - $launch}]
    return [list $cells $logic $wire $skew $repair]
}

set report [open $out/classes_$level.txt w]
puts $report [format "# %s, slow corner, functional mode, dsp_clk %s ps; slack, logic, wire and skew in ps" \
    $level $dsp_period]
puts $report [format "%-22s %9s %6s %9s %9s  %5s %7s %7s %7s %6s  %s -> %s" class worst_ps ends under_50 tns_ps \
    depth logic wire skew repair start end]
set classes [lsort -unique [lmap item $ends {lindex $item 0}]]
set failed 0
foreach class $classes {
    set members [lsort -real -index 3 [lsearch -all -inline -exact -index 0 $ends $class]]
    lassign [lindex $members 0] - start end worst
    set tns 0.0
    set near 0
    foreach member $members {
        set slack [lindex $member 3]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
        }
        if {$slack < 50} {
            incr near
        }
    }
    # The worst path to the endpoint is the class's worst path.
    set file $out/path_$level.tmp
    report_checks -path_delay max -to [pin_or_port $end] -format full_clock_expanded -fields {input_pins} \
        -digits 4 > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    file delete $file
    set detail [path_detail $text]
    if {[llength $detail] != 5} {
        puts "FAIL $level: no path detail for $class ($start -> $end)"
        puts $text
        set failed 1
        continue
    }
    lassign $detail depth logic wire skew repair
    set skew [expr {$skew eq "NaN" ? "bound" : [format %.1f $skew]}]
    puts $report [format "%-22s %9.1f %6d %9d %9.1f  %5d %7.1f %7.1f %7s %6d  %s -> %s" $class \
        $worst [llength $members] $near $tns $depth $logic $wire $skew $repair $start $end]
}
close $report

# WORST PATHS
set paths [open $out/paths_$level.txt w]
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 4
}
puts $paths $text
close $paths
puts "[expr {$failed ? "FAIL" : "DONE"}] $level: [llength $ends] endpoints in [llength $classes] classes, $out/classes_$level.txt"
exit $failed
