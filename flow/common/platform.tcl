# ASAP7 views: three threshold voltages and the register files, at the slow
# corner or at each corner that CORNERS names (slow, typical, fast)

set platform_dir $::env(PLATFORM_DIR)
set vt_flavors {R L SL}
set register_files {fakeregfile_128x64 fakeregfile_64x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $register_files {
  read_lef $platform_dir/lef/$macro.lef
}

set corners slow
if { [info exists ::env(CORNERS)] } {
  set corners $::env(CORNERS)
}
set corner_option {}
if { [llength $corners] > 1 } {
  define_corners {*}$corners
}

# The first library sets the units, so the register files come last. They
# have a typical view only, which serves every corner.
foreach corner $corners {
  if { [llength $corners] > 1 } {
    set corner_option [list -corner $corner]
  }
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_flavors {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                     OA_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib
                     SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt $process]
    }
  }
  foreach macro $register_files {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
}
