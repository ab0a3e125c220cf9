# Give each cut layer the resistance of the platform's setRC.tcl (set_layer_rc -via, in kilohms),
# since the technology LEF gives the cuts none and extraction reads the layer's own value. Sign-off's
# extraction sets the same figures, so the ECO's parasitics then agree with sign-off's. A cut layer
# that the file leaves out (V0, and V9 above the signal layers) keeps the LEF's zero.
proc set_via_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::env(SET_RC_TCL)]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
      set tech_layer [$tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        close $channel
        error "eco: $::env(SET_RC_TCL) names a cut layer $layer that the technology does not have"
      }
      $tech_layer setResistance [expr {$value * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "eco: $::env(SET_RC_TCL) gives no via resistance"
  }
  puts "eco: $count cut layers given the platform's via resistances"
}
