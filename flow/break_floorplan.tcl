# Broken copy for the floorplan check

source [file join [file dirname [info script]] settings.tcl]
read_db $::env(FLOW_DIR)/5_scan_stitch.odb
set block [ord::get_db_block]

# Turn the first SRAM and drop its keep-out
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] eq $inst} { odb::dbBlockage_destroy $blockage }
    }
    puts "turned [$inst getName] and removed its keep-out"
    break
}

write_db $::env(FLOW_DIR)/broken.odb
