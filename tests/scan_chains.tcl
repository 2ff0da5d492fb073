lassign $argv top chain_list out_dir
set netlists [lrange $argv 3 end]

# CELLS ON A CHAIN
# A scan flop inverts from SI to QN. Any cell but these fails the trace.
set flop_pattern {SDF*}
set buffer_patterns {BUF* HB*}
set inverter_patterns {INV*}
set skipped_patterns {FILLER* TAPCELL* DECAP*}
set leaf_outputs {Y Q QN GCLK CON SN}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc plain_name {name} {
    return [string trim [string trimleft [string trim $name] "\\"]]
}

# NETLIST READING
set modules {}
proc read_netlist {file} {
    global modules range direction assigned instances cell connection skipped_patterns
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
            set module ""
            set statement $rest
        }
        if {$statement eq ""} {
            continue
        }
        if {[matches $skipped_patterns $statement]} {
            continue
        }
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
            set module $name
            lappend modules $module
            set instances($module) {}
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$} $statement \
                -> kind msb lsb names]} {
            foreach name [split $names ","] {
                set name [plain_name $name]
                if {$msb ne ""} {
                    set range($module,$name) [list $msb $lsb]
                }
                if {$kind ne "wire"} {
                    set direction($module,$name) $kind
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            foreach bit [net_bits $module $left] source [net_bits $module $right] {
                set assigned($module,$bit) $source
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins]} {
            set name [plain_name $name]
            lappend instances($module) $name
            set cell($module,$name) $master
            set connection($module,$name) {}
            foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
                lappend connection($module,$name) $pin [string trim $expression]
            }
            continue
        }
        puts "NOTE statement not read in $module: [string range $statement 0 60]"
    }
}

# Bits of a connection or assignment, most significant first
proc net_bits {module expression} {
    global range
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ","] {
            lappend bits {*}[net_bits $module $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)'[bBhHdDoO]} $expression -> width]} {
        return [lrepeat $width constant]
    }
    if {[regexp {^\d+$} $expression]} {
        return [list constant]
    }
    if {[regexp {^(\\\S+|[^\s\[]+)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$} $expression -> name high low]} {
        set name [plain_name $name]
        if {$low eq ""} {
            return [list "$name\[$high\]"]
        }
        return [expand $name $high $low]
    }
    set name [plain_name $expression]
    if {[info exists range($module,$name)]} {
        return [expand $name {*}$range($module,$name)]
    }
    return [list $name]
}

proc expand {name high low} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {$index != $low + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

foreach netlist $netlists {
    read_netlist $netlist
}
if {[lsearch -exact $modules $top] < 0} {
    puts "FAIL module $top is in none of the netlists"
    exit 1
}

# DRIVERS
# A port bit of an instance of a module that was read is indexed by its position in the port.
proc port_bits {module port} {
    global range
    if {[info exists range($module,$port)]} {
        return [expand $port {*}$range($module,$port)]
    }
    return [list $port]
}

foreach module $modules {
    foreach name $instances($module) {
        set master $cell($module,$name)
        set is_module [expr {[lsearch -exact $modules $master] >= 0}]
        foreach {pin expression} $connection($module,$name) {
            if {$is_module} {
                if {![info exists direction($master,$pin)] || $direction($master,$pin) ne "output"} {
                    continue
                }
                set inner [port_bits $master $pin]
            } elseif {[lsearch -exact $leaf_outputs $pin] >= 0} {
                set inner [list $pin]
            } else {
                continue
            }
            foreach bit [net_bits $module $expression] port_bit $inner {
                if {$bit ne "" && $bit ne "constant"} {
                    set driver($module,$bit) [list $name $port_bit]
                }
            }
        }
    }
}

# Net bit on a pin of an instance, or on a port bit of an instance of a module that was read
proc pin_net {module name pin_bit} {
    global connection cell
    regexp {^([^\[]+)} $pin_bit -> pin
    set master $cell($module,$name)
    foreach {connected expression} $connection($module,$name) {
        if {$connected eq $pin} {
            set bits [net_bits $module $expression]
            set index [lsearch -exact [port_bits $master $pin] $pin_bit]
            if {$index < 0} {
                set index 0
            }
            return [lindex $bits $index]
        }
    }
    return ""
}

proc base_name {bit} {
    regexp {^([^\[]+)} $bit -> base
    return $base
}

# CHAIN TRACE
# Backward from scan_out[k] to scan_in[k], one driver at a time, into and out of instances of modules read.
proc trace_chain {chain} {
    global top modules cell assigned driver direction flop_pattern buffer_patterns inverter_patterns
    set module $top
    set bit "scan_out\[$chain\]"
    set stack {}
    set flops {}
    set inversions 0
    set buffers 0
    set inverters 0
    for {set step 0} {$step < 1000000} {incr step} {
        if {$bit eq "constant" || $bit eq ""} {
            return [list error "reaches a constant or an open pin in $module"]
        }
        if {[info exists assigned($module,$bit)]} {
            set bit $assigned($module,$bit)
            continue
        }
        set base [base_name $bit]
        if {[info exists direction($module,$base)] && $direction($module,$base) eq "input"} {
            if {$stack eq ""} {
                if {$bit ne "scan_in\[$chain\]"} {
                    return [list error "starts at input $bit, not scan_in\[$chain\]"]
                }
                return [list ok [lreverse $flops] $inversions $buffers $inverters]
            }
            lassign [lindex $stack end] module name
            set stack [lrange $stack 0 end-1]
            set bit [pin_net $module $name $bit]
            continue
        }
        if {![info exists driver($module,$bit)]} {
            return [list error "net $bit in $module has no driver that was read"]
        }
        lassign $driver($module,$bit) name pin_bit
        set master $cell($module,$name)
        set path [join [concat [lmap level $stack {lindex $level 1}] [list $name]] /]
        if {[lsearch -exact $modules $master] >= 0} {
            lappend stack [list $module $name]
            set module $master
            set bit $pin_bit
            continue
        }
        if {[string match $flop_pattern $master]} {
            if {[lsearch -exact $flops $path] >= 0} {
                return [list error "loops at $path"]
            }
            lappend flops $path
            if {$pin_bit eq "QN"} {
                incr inversions
            }
            set bit [pin_net $module $name SI]
        } elseif {[matches $buffer_patterns $master]} {
            incr buffers
            set bit [pin_net $module $name A]
        } elseif {[matches $inverter_patterns $master]} {
            incr inverters
            incr inversions
            set bit [pin_net $module $name A]
        } else {
            return [list error "passes through $master $path, which is no buffer, inverter or scan flop"]
        }
    }
    return [list error "has no end after $step steps"]
}

# Scan flops under a module, instances of modules read included, the spare flops apart, which no chain
# takes
proc flop_count {module {spares 0}} {
    global instances cell modules flop_pattern
    set count 0
    foreach name $instances($module) {
        set master $cell($module,$name)
        if {[string match $flop_pattern $master]} {
            if {[string match spare_* $name] == $spares} {
                incr count
            }
        } elseif {[lsearch -exact $modules $master] >= 0} {
            incr count [flop_count $master $spares]
        }
    }
    return $count
}

# CHAINS
set chains {}
foreach item [split $chain_list ","] {
    if {[regexp {^(\d+)-(\d+)$} $item -> first last]} {
        for {set chain $first} {$chain <= $last} {incr chain} {
            lappend chains $chain
        }
    } else {
        lappend chains $item
    }
}

file mkdir $out_dir
set table [open $out_dir/chains.txt w]
puts $table "ports [llength [port_bits $top scan_out]]"
set failed 0
set traced 0
foreach chain $chains {
    set result [trace_chain $chain]
    if {[lindex $result 0] ne "ok"} {
        puts "FAIL chain $chain: [lindex $result 1]"
        set failed 1
        continue
    }
    lassign $result - flops inversions buffers inverters
    set length [llength $flops]
    set inverts [expr {$inversions % 2}]
    incr traced $length
    puts $table "$chain $length $inverts"
    set list [open $out_dir/chain_$chain.txt w]
    puts $list [join $flops "\n"]
    close $list
    puts [format "chain %d: %d flops, %s, %d buffers and %d inverters between them" $chain $length \
        [expr {$inverts ? "inverting" : "not inverting"}] $buffers $inverters]
}
close $table

# Chains that cover every scan port must hold every scan flop
set total [flop_count $top]
puts "$traced of $total scan flops under $top on the chains traced, [flop_count $top 1] spare flops apart"
set ports [llength [port_bits $top scan_out]]
if {!$failed && [llength $chains] == $ports && $traced != $total} {
    puts "FAIL [expr {$total - $traced}] scan flops are on no chain"
    set failed 1
}
exit $failed
