# ASAP7 Liberty for one corner
proc read_asap7_liberty {corner macros} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF typical TT} $corner]

  # Standard cells first, so that the SDC is read in their ps and fF
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # The fakerams have a typical view only, which serves every corner
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# ASAP7 Liberty for the slow and fast corners in one session, for repair
proc read_asap7_corners {macros} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
