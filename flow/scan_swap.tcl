set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold; both store the data on QN, so the netlist
# keeps its polarity. Flops with a set or clear have no scan twin and stay out of the chains. The masters
# differ in their pins, which swapMaster refuses, so each flop is made anew under its own name.

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan swap: $swapped flops"

# CLOCK GATES
# Inferred clock gates come with SE tied low. Shift mode must open every gate, so SE follows scan_en. The tie
# cell goes when the chains are stitched.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable_pin [$inst findITerm SE]
        $enable_pin disconnect
        $enable_pin connect $scan_enable
        incr gates
    }
}
puts "scan swap: $gates clock gates opened by scan_en"
