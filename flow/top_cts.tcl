set top_corners {slow fast}
source flow/top_libraries.tcl
source flow/top_reports.tcl

set build $::env(TOP_BUILD)
read_db $build/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *SDF* ICG*}

set block [ord::get_db_block]
set report $build/cts.rpt
file delete $report

# HELPERS
# A clock buffer made by hand, its input on a net and its output on a new net. It is placed at its
# target, and legalized with the rest before it is fixed.
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    place_inst -name $name -location [list $x $y] -status PLACED
    return $output
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

# Row origin nearest a height, so that hand-placed buffers stand in a row.
proc row_y {y} {
    expr {68.04 + round(($y - 68.04) / 0.27) * 0.27}
}

# SPARE FLOPS OFF THE TREE
source flow/spare_clocks.tcl
set spare_flops [spare_flops_detach]

# DSP CLOCK SINKS
# The mux behind the PHY's dsp_clk pin drives every dsp_clk sink. The lanes, the SRAMs and the enc_clk port
# come off its net, so that the tree builder sees the top's own registers and clock gates alone.
set phy [phy_instance]
set phy_pin [$phy findITerm dsp_clk]
foreach iterm [[$phy_pin getNet] getITerms] {
    if {[$iterm getInst] ne $phy} {
        set mux [$iterm getInst]
    }
}
set dsp_net [[$mux findITerm Y] getNet]
set lane_pins {}
set sram_pins {}
set top_pins {}
set encoder_pins {}
foreach iterm [$dsp_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$inst eq $mux} {
        continue
    } elseif {[$master getName] eq $lane_cell} {
        lappend lane_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match ICG* [$master getName]]} {
        lappend encoder_pins $iterm
    } else {
        lappend top_pins $iterm
    }
}
foreach iterm [concat $lane_pins $sram_pins $encoder_pins] {
    $iterm disconnect
}
puts "dsp_clk sinks: [llength $lane_pins] lanes, [llength $sram_pins] SRAMs, [llength $top_pins] registers and\
    gates, [llength $encoder_pins] to enc_clk"

# PRE-TREE
# The lanes' constraints take their clk pins to be reached at most 150 ps after the PHY's pin at SS, which
# leaves about 110 ps for some 160 um of wire behind the mux. The pre-tree and the mux are therefore built
# of SLVT cells, the fastest of the kit.
set pretree_cell BUFx16f_ASAP7_75t_SL
$mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]

# The root buffer stands beside the mux, above the PHY's pin. It drives two branch buffers in the strip
# between the halo and the lanes, each midway between the clk pins of two lanes (middle of their south
# edges), and the trunk, which rises up the middle channel between u_lane1 and u_lane2 to the top strip.
# Both branches are alike, so the four clk pins are clocked together.
lassign [$phy_pin getAvgXY] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set lane_x {}
foreach iterm $lane_pins {
    lassign [$iterm getAvgXY] found x y
    dict set lane_x [[$iterm getInst] getName] [ord::dbu_to_microns $x]
}
set lanes [lsort -dictionary [dict keys $lane_x]]
set root_net [clock_buffer clkpre_root $pretree_cell $dsp_net [expr {$pin_x - 0.4}] [row_y 68.6]]

set west_x [expr {([dict get $lane_x [lindex $lanes 0]] + [dict get $lane_x [lindex $lanes 1]]) / 2}]
set east_x [expr {([dict get $lane_x [lindex $lanes 2]] + [dict get $lane_x [lindex $lanes 3]]) / 2}]
set west_net [clock_buffer clkpre_west $pretree_cell $root_net [expr {$west_x - 0.4}] [row_y 76.0]]
set east_net [clock_buffer clkpre_east $pretree_cell $root_net [expr {$east_x - 0.4}] [row_y 76.0]]
foreach iterm $lane_pins {
    if {[[$iterm getInst] getName] in [lrange $lanes 0 1]} {
        $iterm connect $west_net
    } else {
        $iterm connect $east_net
    }
}

# The trunk's middle and head stand in the channel. The head sits in the 8 um band between the lanes
# and the SRAM row, under the sample buffer, and drives the top's own tree.
set channel_x [expr {([dict get $lane_x [lindex $lanes 1]] + [dict get $lane_x [lindex $lanes 2]]) / 2}]
set lane_box [[$block findInst [lindex $lanes 1]] getBBox]
set lane_bottom [ord::dbu_to_microns [$lane_box yMin]]
set lane_top [ord::dbu_to_microns [$lane_box yMax]]
set sram_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set sram_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
}
set trunk_net [clock_buffer clkpre_trunk_middle $pretree_cell $root_net [expr {$channel_x - 0.4}] \
    [row_y [expr {($lane_bottom + $lane_top) / 2}]]]
set head_net [clock_buffer clkpre_trunk_head $pretree_cell $trunk_net [expr {$channel_x - 0.4}] \
    [row_y [expr {($lane_top + $sram_bottom) / 2 - 0.6}]]]
move_pins $top_pins $head_net

detailed_placement
foreach name {clkpre_root clkpre_west clkpre_east clkpre_trunk_middle clkpre_trunk_head} {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "pre-tree %s at (%.3f, %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# TOP TREES
# Trees are built below the trunk's head, below the hclk mux and below every clock gate, which the builder
# balances against the rest. Without this list it would start from scan_clk and buffer the pre-tree anew.
# LVT cells below an SLVT root keep the top's registers some 50 ps ahead of the lanes' registers, so that
# the delays below can bring them to the lanes exactly.
set hclk_mux ""
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        set hclk_mux [$iterm getInst]
    }
}
set tree_nets [list [$head_net getName] [[[$hclk_mux findITerm Y] getNet] getName] \
    [[[$block findBTerm scan_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_SL
clock_tree_synthesis -clk_nets $tree_nets -max_skew 20 -apply_ndr none
report_cts -out_file $build/cts_tree.rpt

# SPARE FLOPS ON THE LEAVES
# Repair leaves them alone from here on, as it does the other spares.
spare_flops_attach $spare_flops
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# SRAMS
# Each SRAM is hung on the register tree through a buffer at its clock pin, fed from the net ahead of the
# nearest leaf buffer, so that the SRAM sees its edge with the registers around it.
proc leaf_buffers {head} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_leaf_*[$head getName] [$inst getName]]} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc nearest {insts x y} {
    set best ""
    set best_distance 1e12
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set leaves [leaf_buffers $head_net]
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set leaf [nearest $leaves $x $y]
    set feed [[$leaf findITerm A] getNet]
    set name clkbuf_sram_[regsub -all {\W} [[$iterm getInst] getName] _]
    set net [clock_buffer $name BUFx8_ASAP7_75t_R $feed [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $iterm connect $net
    puts "sram clock: [[$iterm getInst] getName] beside [$leaf getName]"
}

# INGRESS REGISTERS
# The ingress registers have no clock gate, so the tree clocks them about 50 ps ahead of the mean of the
# top's registers, most of which stand behind gates, and sign-off holds port registers to 5% of the period
# from that mean. On each leaf net a buffer in front of them brings them later. It drives up to 50
# registers, so it is a BUFx8 to keep their clock transition under 60 ps at TT.
set ingress_pattern [top_prefix]u_ingress*
set ingress_leaves {}
foreach leaf $leaves {
    set pins {}
    set x 0
    set y 0
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[string match $ingress_pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins $iterm
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
    }
    if {![llength $pins]} {
        continue
    }
    lappend ingress_leaves $leaf
    set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
    set net [clock_buffer clkbuf_ingress_[$leaf getName] BUFx8_ASAP7_75t_R [[$leaf findITerm Y] getNet] $x $y]
    move_pins $pins $net
}
puts "ingress registers: behind [llength $ingress_leaves] leaf buffers"

# ENC_CLK
# The port buffer of enc_clk is fed from the ingress leaf nearest to the port through a buffer of its own,
# which stands beside the port buffer and stands in for the delay buffer of the ingress registers. It is
# an SLVT cell because the port buffer's own delay comes on top.
set port_box [[lindex [[$block findBTerm enc_clk] getBPins] 0] getBBox]
set leaf [nearest $ingress_leaves [$port_box xMin] [$port_box yMin]]
lassign [[[lindex $encoder_pins 0] getInst] getLocation] x y
set feed [clock_buffer clkbuf_enc_clk BUFx4_ASAP7_75t_SL [[$leaf findITerm Y] getNet] \
    [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 0.27}]]
foreach iterm $encoder_pins {
    $iterm connect $feed
}
puts "enc_clk: fed from [$feed getName]"

detailed_placement
check_placement

# BUDGETS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the constraints are read again now that the tree
# gives one.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
read_constraints

# BALANCE WITH THE LANES
# The top's registers are brought to within 12 ps of the lanes' mean at SS by delay buffers of about
# 22 ps between the trunk's middle and its head. The tree's own latency moves by some 40 ps between
# placements, and this takes it up. The fast corner follows and is reported.
set lane_views [dict create slow $::env(LANE_LIB) fast $::env(LANE_LIB_FAST)]
set delay_net $trunk_net
for {set step 1} {$step <= 12} {incr step} {
    set gap [expr {[lane_target slow] - [mean_clock_arrival dsp_clk slow]}]
    puts [format "balance: the top's registers are %.1f ps ahead of the lanes' at SS" $gap]
    if {$gap < 12} {
        break
    }
    set head [$block findInst clkpre_trunk_head]
    lassign [$head getLocation] x y
    set delay_net [clock_buffer clkpre_trunk_delay$step BUFx12f_ASAP7_75t_R $delay_net \
        [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 0.27 * 2 * $step}]]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $delay_net
    detailed_placement
    read_constraints
}

# BALANCE THE TREES IN TEST MODE
# In test mode scan_clk reaches the hclk tree straight from its port, and the dsp_clk tree through the
# pre-tree and the delays above, some 300 ps later. Paths between the trees, and the tester's port
# timing against the mean of both, would then need that much hold delay each. Buffers ahead of the hclk
# mux's scan_clk input bring the hclk tree to the top's dsp_clk registers at SS instead. The first
# buffer gives the step, the rest go in at once, and the last one is kept only if it narrows the gap.
proc scan_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || ![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        if {[regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    expr {$total / $count}
}

proc test_mode_gap {} {
    expr {[scan_arrival dsp_clk slow] - [scan_arrival hclk slow]}
}

set scan_input [$hclk_mux findITerm B1]
lassign [$hclk_mux getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
set scan_delays 0
proc add_scan_delay {} {
    global scan_input scan_delays mux_x mux_y
    incr scan_delays
    set input [$scan_input getNet]
    $scan_input disconnect
    set net [clock_buffer clkscan_hclk_delay$scan_delays BUFx12f_ASAP7_75t_R $input $mux_x \
        [expr {$mux_y - 0.27 * $scan_delays}]]
    $scan_input connect $net
}

set gap [test_mode_gap]
puts [format "test mode: the hclk tree is %.1f ps ahead of the dsp_clk registers at SS" $gap]
add_scan_delay
detailed_placement
read_constraints
set step [expr {$gap - [test_mode_gap]}]
set count [expr {int(round($gap / $step)) - 1}]
for {set index 0} {$index < $count} {incr index} {
    add_scan_delay
}
detailed_placement
read_constraints
set gap [test_mode_gap]
while {$gap > $step / 2 && $scan_delays < 24} {
    add_scan_delay
    detailed_placement
    read_constraints
    set gap [test_mode_gap]
}
puts [format "test mode: %d buffers of %.1f ps, the hclk tree %.1f ps ahead at SS" $scan_delays $step $gap]

foreach inst [$block getInsts] {
    if {[regexp {^(clkpre_|clkscan_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
report_insertion cts_built $report

write_db $build/cts_built.odb

# REPAIR
# Hold gets 10 ps in hand at both corners, for extraction and flat timing. The drops to the PHY are left
# alone: their hold rests on the pre-tree's arrival at the lanes' clk pins. Most of the hold delay goes to
# the input ports, whose budgets count from the mean clock arrival with no credit for the tree that the
# reference register and the capturing one share. The kit's delay cells, barred elsewhere with the other
# small cells, serve here at about a third of the buffers.
repair_design
repair_timing -setup -setup_margin 10
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -hold_missed_only -max_buffer_percent 80

# Flat timing reads the ports against the mean of every register, the lanes' included, and the register
# nearest that mean was reached 17 ps earlier than the top's own at FF. The inputs timed on dsp_clk and
# on scan_clk are repaired once more as if their data came 25 ps earlier (35 ps on scan_clk, whose
# flat reference is earlier still).
set ingress_ports [get_ports {in_l*_data* in_l*_valid in_sof}]
set shift_ports [get_ports {in_l*_data* in_l*_valid in_sof scan_in* hsel haddr* htrans* hwrite hsize* hburst*
    hprot* hmastlock hwdata* hready}]
set_input_delay {*}[at_mean_arrival dsp_clk] -min -25 $ingress_ports
set_input_delay {*}[at_mean_arrival scan_clk] -min -35 -add_delay $shift_ports
repair_timing -hold -hold_margin 10 -hold_missed_only -max_buffer_percent 80
set_dont_use {HB*xp67_ASAP7_75t_R}
read_constraints
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_corners cts {slow fast} $report
report_insertion cts $report
report_cells cts $report
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $build/cts.odb
write_def $build/cts.def
