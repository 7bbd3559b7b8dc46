# ===========================================================================
# scan.tcl : swap plain flops for their scan twins
# ===========================================================================

# The flow's scan_replace fails on ASAP7, so each DFFHQNxN is rebuilt as
# SDFHxN by odb. D, CLK and QN keep their nets, SE takes the scan_en port and
# SI is tied low until the chains are stitched.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    utl::error FLW 101 "no scan_en net in $top"
}

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_inst   [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net    [odb::dbNet_create $block scan_si_low]
$tie_net setSigType SIGNAL
[$tie_inst findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_en
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
utl::info FLW 102 "scan flops: $swapped swapped, $left plain flops left"
if {$left > 0} {
    utl::error FLW 103 "$left flops have no scan twin"
}
