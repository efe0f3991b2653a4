# Routing demand in the channels between the SRAMs, from a global routing result

source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CHANNEL_DB)
set output_dir $::env(CHANNEL_OUT)
file mkdir $output_dir

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The database must hold the router's own results, or every figure below
# would read as an empty channel.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "channels: $database has no global routing grid"
}
set routed_nets 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    error "channels: $database has no global routes"
}
puts "channels: $routed_nets nets with routes in $database"

write_guides $output_dir/routes.guide

set layers [list]
for {set level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]} \
    {$level <= [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

set dump [open $output_dir/layout.txt w]
puts $dump "units [$block getDefUnits]"
set core [$block getCoreArea]
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    puts $dump "adjustment $layer $adjustment"
}

# Layers and their tracks
foreach layer $layers {
    set name [$layer getName]
    puts $dump "layer $name [$layer getDirection] [$layer getPitch]"
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        puts $dump "tracks $name [$tracks getGridY]"
    } else {
        puts $dump "tracks $name [$tracks getGridX]"
    }
}

# Keep-outs
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $dump "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Macros and their signal pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $dump "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin [$iterm getBBox]
        set connected [expr {[$iterm getNet] ne "NULL"}]
        puts $dump "pin [$inst getName] [$mterm getName] [[$shape getTechLayer] getName] $connected\
            [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
    }
}

# Cell sizes, also of the fill cells that come after routing
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        puts $dump "master [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
    }
}

# Standard cells as routed
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $dump "cell [$inst getName] [$master getName] [$master getType]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $dump

# Gcell capacity and use
# The grid's use of a gcell includes the tracks taken by obstructions and
# by the layer adjustments, so only capacity less use (the free tracks) is
# the router's own figure. Wires are counted from the guides instead.
set dump [open $output_dir/gcells.txt w]
puts $dump "x [$grid getGridX]"
puts $dump "y [$grid getGridY]"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer $layers {
    set name [$layer getName]
    for {set column 0} {$column < $columns} {incr column} {
        set line [list $name $column]
        for {set row 0} {$row < $rows} {incr row} {
            lappend line [expr {int([$grid getCapacity $layer $column $row])}] \
                [expr {int([$grid getUsage $layer $column $row])}]
        }
        puts $dump $line
    }
}
close $dump

exec python3 [file join [file dirname [info script]] channel_usage.py] $output_dir $::env(CHANNEL_UNIT_DEF) \
    >@ stdout 2>@ stderr
