# SLVT views for the top's Vt swaps and the stages after them
#
# The platform's flavours (flow/common/platform.tcl) stay LVT and RVT for synthesis, placement and
# repair. Only the Vt swap stage (vt_swap.tcl) puts SLVT cells in, so it and the final stage read
# their LEF and Liberty views here. The LEF goes into a database that holds no SLVT library yet.
proc read_slvt_views {} {
  global lef_dir lib_dir corner_tag
  set library asap7sc7p5t_28_SL_1x_220121a
  if {[[ord::get_db] findLib $library] eq "NULL"} {
    read_lef -library $lef_dir/$library.lef
  }
  foreach corner {slow fast} {
    set tag $corner_tag($corner)
    foreach file [list asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
                    asap7sc7p5t_OA_SLVT_${tag}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_SLVT_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/$file
    }
  }
}
