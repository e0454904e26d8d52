# The kit's libraries of one corner (SS, TT or FF), as sign-off lists them, with
# the sequential ones taken from folder when one is given. The register-file
# macro has a typical view only, which serves at every corner.
proc handoff_kit_libraries {corner {folder ""}} {
    set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set file asap7sc7p5t_[format $name $vt $corner]
            lappend files [expr {$folder ne "" && [string match SEQ_* $name] ? "$folder/$file" : "$kit/$file"}]
        }
    }
    lappend files $kit/fakeregfile_128x64.lib
    return $files
}
