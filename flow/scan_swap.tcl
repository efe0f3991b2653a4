# Scan flip-flops in place of plain ones, before placement

source [file join [file dirname [info script]] load.tcl]

open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# The router's database cannot change the master of a cell whose pins differ,
# so each flip-flop is rebuilt under its own name and wired pin by pin. The
# scan data pins stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced"

global_connect

save_stage scan_swap
