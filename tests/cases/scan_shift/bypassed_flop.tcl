# One flop's scan input is moved to the scan input of the flop before it,
# so that flop drops out of its chain
set candidates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr candidates
    if {$candidates == 1000} {
        set bypassed [$driver getInst]
        $scan_input disconnect
        $scan_input connect [[$bypassed findITerm SI] getNet]
        puts "bypassed_flop: [$bypassed getName] dropped ahead of [$inst getName]"
        break
    }
}
