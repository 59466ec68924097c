proc vt_name {flavour} {
  return [dict get {L LVT R RVT SL SLVT} $flavour]
}

proc stdcell_libs {corner} {
  global platform vt_flavours
  set files {}
  foreach flavour $vt_flavours {
    set vt [vt_name $flavour]
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_libs {} {
  global platform macro_masters
  set files {}
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc design_lefs {} {
  global platform vt_flavours macro_masters
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $vt_flavours {
    lappend files $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform/lef/$master.lef
  }
  return $files
}

proc stdcell_gds {} {
  global platform vt_flavours
  return [lmap flavour $vt_flavours {set path $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
}
