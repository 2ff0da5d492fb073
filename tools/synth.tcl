set top ""
set out ""
set sdc ""
set boxes {}
set defines {}
set resets {}
set extra_libs {}
set vts {LVT RVT}
set gate_bits 0
set activity ""
set activity_scope ""
set power_weight 0
set files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        switch -- $key {
            top      { set top $value }
            out      { set out $value }
            sdc      { set sdc $value }
            blackbox { lappend boxes $value }
            define   { lappend defines $value }
            reset    { lappend resets $value }
            lib      { lappend extra_libs $value }
            vt       { set vts [split $value ,] }
            gate_bits { set gate_bits $value }
            activity { set activity $value }
            scope    { set activity_scope $value }
            power    { set power_weight $value }
            default  { error "synth.tcl: unknown word $word" }
        }
    } else {
        lappend files $word
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $files]} {
    error "synth.tcl: needs top=, out=, sdc= and RTL files"
}

set_thread_count 4

# LIBRARIES
# The slow corner alone sets the netlist. Standard cells come first because the first library sets the time
# unit (ps), and the fakeram views of the project's four SRAMs, which are in ns, come last.
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend libs $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs {*}$extra_libs
foreach ram {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libs $libdir/$ram.lib
}

# BARRED CELLS
# DFFHQx4 has no scan twin, so every register is mapped to DFFHQN, which the flow swaps for SDFH. Scan cells
# come in only by that swap. The small xp cells are barred as the platform does, to ease routing.
set barred {*DFFHQx4* *DFFLQx4* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $barred {*}$libs

# DESIGN
set rtl_options [list -top $top]
foreach box $boxes { lappend rtl_options -blackbox $box }
foreach define $defines { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$files
if {[llength $resets]} {
    set_reset_inputs $resets
}

# REGISTERS
# Registers keep their names and are neither joined nor dropped when equal or constant, so that the RTL check
# of sign-off and equivalence can pair them. Stored values keep their polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Enables of three bits or more become ICGx1 clock gates. Their SE pin is tied low here and joined to scan_en
# when the flow inserts scan. Without gate_bits a gate takes as many registers as its drive allows (six);
# with it a gate may take more, and the clock tree builder buffers behind it.
if {$gate_bits > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 3 -max_bits $gate_bits -free_trees
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 3
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# With a dump of the ports at work, power=W prices switching against area by that activity.
file mkdir $out
set power_options {}
if {$activity ne ""} {
    read_activity -scope $activity_scope -clock clk $activity
    set power_options [list -power $power_weight]
}
synthesize -stages $out/stages {*}$power_options
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out/synth.v
