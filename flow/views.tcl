set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# slow corner alone, or the slow and fast corners where hold is repaired
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$options [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  read_liberty {*}$options $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty {*}$options $platform/lib/NLDM/fakeregfile_64x64.lib
}

# quarter-size cells crowd the pins, and the x4 flops have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

source $platform/setRC.tcl
