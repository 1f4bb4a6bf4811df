# ==============================================================================
# kit_libs.tcl : the kit's Liberty files of one corner, every Vt
# ==============================================================================

# The same files as the flow's corner lists, so that a view and a report
# time the cells as the flow did
proc kit_libs { tag } {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend libs $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libs
}
