# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap every flip-flop for its scan twin
# ----------------------------------------------------------------------------

# Runs before the power grid, since scan_replace stops on this kit once the
# grid exists. The scan twin has two pins more, so swapMaster refuses it and
# each flop is rebuilt under its own name with the same connections.

set db    [ord::get_db]
set block [ord::get_db_block]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    utl::error FLW 921 "Port scan_en is missing or unconnected."
}
set scan_enable [$scan_port getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    $scan_flop setPlacementStatus $status
    incr swapped
}

# Every register must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master_name] || [string match {sg13g2_dl[hl]*} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
}
if {[llength $plain] > 0} {
    utl::error FLW 922 "[llength $plain] registers have no scan twin, such as [lindex $plain 0]."
}
utl::info FLW 923 "$swapped flip-flops replaced by scan flops."
