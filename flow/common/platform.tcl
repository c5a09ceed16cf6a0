# ASAP7 views: three threshold voltages at the slow corner, and the register files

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

# The first library sets the units, so the register files come last.
foreach vt $vt_flavors {
  foreach pattern {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                   OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                   SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $vt]
  }
}
foreach macro $register_files {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
