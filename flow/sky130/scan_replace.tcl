# Scan flops in place of every flip-flop, before the floorplan is measured
# OpenROAD's scan_replace picks sdfrbp and sedfxbp for plain flops, which are
# larger and slower than needed. Each flop takes the scan twin of its own
# family and drive instead (dfrtp_2 becomes sdfrtp_2, edfxtp_1 sedfxtp_1).
# SCE joins scan_en here and SCD stays open until the chains are stitched
# after global placement.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace.tcl: port scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+)_([0-9]+)$} $name -> enable family drive]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${enable}${family}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${enable}${family}_1]
    }
    if {$twin eq "NULL"} {
        utl::warn FLW 901 "no scan twin for [$inst getName] ($name)"
        incr kept
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    $scan setDoNotTouch $dont_touch
    incr swapped
}

if {$kept > 0} {
    error "scan_replace.tcl: $kept flip-flops have no scan twin"
}
utl::info FLW 902 "scan_replace.tcl: $swapped flip-flops replaced by scan flip-flops"
