# LIBRARIES OF A CORNER
# The top's flow times the slow and fast corners only, so a corner that its settings lack is listed here
# from the kit, with the SRAM's one view and the partition's view of that corner.
proc corner_libraries {corner} {
    global libs platform
    if {[dict exists $libs $corner]} {
        return [dict get $libs $corner]
    }
    set code [dict get {slow SS fast FF typical TT} $corner]
    set found {}
    foreach vt {LVT RVT SLVT} {
        lappend found $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        lappend found $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        lappend found $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        lappend found $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        lappend found $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    if {[info exists ::sram_lib]} {
        lappend found $::sram_lib $::port_views/rob_port_$corner.lib
    }
    return $found
}
