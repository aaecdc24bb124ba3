# Standard-cell and SRAM libraries of one corner

# Name the versions that the flow reads. The kit also holds a 250407 SIMPLE library at FF RVT, which a
# glob would read after the 211120 one, and whose delays would then stand in for it.
proc corner_libraries {platform corner} {
  set libraries {}
  foreach vt {L R SL} {
    foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                     SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $pattern $vt $corner]
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib
  return $libraries
}
