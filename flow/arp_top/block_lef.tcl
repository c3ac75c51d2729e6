read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# supply pins on the M8 and M9 straps, where the chip's bumps land
# the grid's own supply pins are stubs at the strap ends and the row rails, which a chip
# floorplan can't feed, so they are replaced in this session only and the database is not written
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni {M8 M9}} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr straps
        }
    }
    if {$straps == 0} {
        error "block abstract: $name has no strap on M8 or M9"
    }
    puts "block abstract: $name pins on $straps straps"
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
