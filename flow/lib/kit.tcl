# KIT
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# The first Vt named gives the flops, ties, taps and clock buffers
set kit_vts {LVT RVT SLVT}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. SDF* come from the scan swap
# and ICG* from the clock_gate wrapper, never from mapping.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Corners: Liberty corner tag and supply
set kit_corners {ss ff}
set kit_corner_tag(ss) SS
set kit_corner_tag(ff) FF
set kit_corner_tag(tt) TT
set kit_corner_volts(ss) 0.63
set kit_corner_volts(ff) 0.77
set kit_corner_volts(tt) 0.70

proc kit_vt_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc kit_cell {name} {
  global kit_vts
  return ${name}_ASAP7_75t_[kit_vt_suffix [lindex $kit_vts 0]]
}

proc kit_cell_lefs {} {
  global kit_dir kit_vts
  set lefs {}
  foreach vt $kit_vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_[kit_vt_suffix $vt]_1x_220121a.lef
  }
  return $lefs
}

proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

# ABC can't read compressed Liberty, so the cell libraries are expanded once into the build
# cache. Each file is written under a temporary name first because two blocks may build at once.
proc kit_expand {file} {
  if {[file extension $file] ne ".gz"} {
    return $file
  }
  set cache $::env(FLOW_CACHE)/liberty
  set plain $cache/[file rootname [file tail $file]]
  if {![file exists $plain]} {
    file mkdir $cache
    set partial $plain.[pid]
    exec gzip -dc $file > $partial
    file rename -force $partial $plain
  }
  return $plain
}

# The kit's releases of each group, as the platform names them
proc kit_cell_liberty {corner} {
  global kit_lib_dir kit_vts kit_corner_tag
  set tag $kit_corner_tag($corner)
  set files {}
  foreach vt $kit_vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files [kit_expand $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release]
    }
  }
  return $files
}
