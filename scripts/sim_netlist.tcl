source $::env(DESIGN_DIR)/setup.tcl

set database $::env(NETLIST_DB)
set kit $::env(KIT_DIR)
if {![file exists $database]} {
    puts "sim_netlist: missing database $database"
    exit 1
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/macros/$master.lef
}
read_db $database
set block [ord::get_db_block]

# A case under tests/cases/ can break the netlist here to show that the
# simulation fails.
if {[info exists ::env(NETLIST_CASE)]} {
    source $::env(NETLIST_CASE)
}

# NAME CLASHES
# The flow names some buffers after the nets they drive, and scan stitching
# leaves a tie net named after the scan output it no longer drives. Verilog
# keeps instances, nets and ports in one name space, so Icarus and Verilator
# refuse the first and the netlist writer ties other ports to the scan output
# through the second. Both are renamed in this copy only.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "sim_netlist: $renamed instances and nets renamed"

write_verilog $::env(NETLIST_FILE)
