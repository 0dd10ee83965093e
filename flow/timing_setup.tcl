# Timing setup of the hand-off views

# Liberty views that sign-off reads
# The kit's standard-cell Liberty (revision 0.1.4) gives each input pin a range of capacitance, and the
# timer loads late paths with the top of the range and early paths with its bottom. Sign-off reads the
# layout platform's copy (revision 0.1.3), whose ranges are single values, and with the kit's copy the
# worst setup path at slow read 0.2 ns worse than sign-off. The SRAMs keep the kit's views, which are
# those that sign-off reads, because the platform's give A_DOUT a load limit that no net can meet.
proc signoff_libraries {view} {
    global corner_views typical_views platform kit sram_masters
    lassign [dict get [dict merge $corner_views [list typ $typical_views]] $view] cells srams
    set files [list $platform/lib/sg13g2_stdcell_$cells.lib]
    foreach {role master} $sram_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
    return $files
}
