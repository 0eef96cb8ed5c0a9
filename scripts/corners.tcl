# Slow and fast corners with the platform's own library lists
# LVT, RVT and SLVT, without the SRAM-Vt and placeholder flop views

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                    OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
