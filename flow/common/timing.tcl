# constraints, wire models and barred cells for a loaded design; a stage that times more than one
# mode names them in timing_modes, as pairs of mode and constraint file
if {[info exists ::timing_modes]} {
  foreach {mode sdc} $::timing_modes {
    read_sdc -mode $mode $sdc
  }
} else {
  read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQNx1*}
