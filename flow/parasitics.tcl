# Wire and via parasitics

# Price each routing layer for global-route estimates
# Resistance is sign-off's per micron of routed wire, which is the extraction rules' own. Capacitance is the fit of
# sign-off's net totals to the length that the global routes give each layer, over both levels of release 1.0.
set_layer_rc -layer M1 -resistance 7.04175e-2 -capacitance 1e-10 ;# the kit's, no signal is routed on M1
set_layer_rc -layer M2 -resistance 2.97e-2 -capacitance 0.152 ;# sign-off 29.7 ohm/um, 0.152 fF/um (kit 46.2, 0.185)
set_layer_rc -layer M3 -resistance 3.13e-2 -capacitance 0.153 ;# sign-off 31.3 ohm/um, 0.153 fF/um (kit 36.3, 0.154)
set_layer_rc -layer M4 -resistance 1.80e-2 -capacitance 0.150 ;# sign-off 18.0 ohm/um, 0.150 fF/um (kit 20.3, 0.189)
set_layer_rc -layer M5 -resistance 1.90e-2 -capacitance 0.143 ;# sign-off 19.0 ohm/um, 0.143 fF/um (kit 19.3, 0.172)
set_layer_rc -layer M6 -resistance 1.187e-2 -capacitance 0.151 ;# sign-off 11.87 ohm/um, 0.151 fF/um (kit 11.86, 0.176)
set_layer_rc -layer M7 -resistance 1.251e-2 -capacitance 0.132 ;# sign-off 12.51 ohm/um, 0.132 fF/um (kit 12.53, 0.147)

# Price the power mesh layers for the drop estimate
set_layer_rc -layer M8 -resistance 8.4e-3 ;# kept for the drop estimate, no signal is routed on M8
set_layer_rc -layer M9 -resistance 8.9e-3 ;# kept for the drop estimate, no signal is routed on M9

# Price each via of a global route
# A cut adds more to sign-off's net resistance than the ohms that sign-off sets for it, and these are the added ohms.
set_layer_rc -via V1 -resistance 1.79e-2 ;# sign-off adds 17.9 ohm a cut and sets 17.2
set_layer_rc -via V2 -resistance 1.805e-2 ;# sign-off adds 18.05 ohm a cut and sets 17.2
set_layer_rc -via V3 -resistance 1.785e-2 ;# sign-off adds 17.85 ohm a cut and sets 17.2
set_layer_rc -via V4 -resistance 1.24e-2 ;# sign-off adds 12.4 ohm a cut and sets 11.8
set_layer_rc -via V5 -resistance 1.23e-2 ;# sign-off adds 12.3 ohm a cut and sets 11.8
set_layer_rc -via V6 -resistance 8.75e-3 ;# sign-off adds 8.75 ohm a cut and sets 8.2
set_layer_rc -via V7 -resistance 8.2e-3 ;# no signal cut, sign-off sets 8.2
set_layer_rc -via V8 -resistance 6.3e-3 ;# power mesh only, sign-off sets 6.3

# Price placement estimates by level
# Each value is sign-off's total over the Steiner length of the same nets in the routed release 1.0 layout, with
# resistance taken from the driver to each sink, so the via stacks at the pins are spread over the length. The layout
# tool prices clock nets by the layers of the tree instead, so the clock values serve other tools.
switch $::level {
  lpm_replica {
    set_wire_rc -signal -resistance 3.28e-2 -capacitance 0.168 ;# sign-off 32.8 ohm/um, 0.168 fF/um (kit 32.3, 0.173)
    set_wire_rc -clock -resistance 4.11e-2 -capacitance 0.132 ;# sign-off 41.1 ohm/um, 0.132 fF/um (M5's 19.3, 0.172)
  }
  elgafar_lpm {
    set_wire_rc -signal -resistance 2.94e-2 -capacitance 0.150 ;# sign-off 29.4 ohm/um, 0.150 fF/um (kit 32.3, 0.173)
    set_wire_rc -clock -resistance 3.48e-2 -capacitance 0.121 ;# sign-off 34.8 ohm/um, 0.121 fF/um (kit 51.4, 0.145)
  }
  default {
    error "no wire parasitics for level $::level"
  }
}

# Set the cut resistances of the final extraction
# The extraction reads each cut's ohms from the database, where the via prices above have put their own. Sign-off's
# extraction sets 17.2, 11.8, 8.2 and 6.3 ohms, and counts a cut for more than the layout extraction does with the
# same ohms. These values make the ohms that a cut adds equal in both extractions.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  [$tech findLayer V1] setResistance 17.65 ;# adds 17.89 ohm against sign-off's 17.88 (replica) and 17.91 (top)
  [$tech findLayer V2] setResistance 17.95 ;# adds 18.06 ohm against sign-off's 18.07 and 18.04
  [$tech findLayer V3] setResistance 17.83 ;# adds 17.88 ohm against sign-off's 17.92 and 17.81
  [$tech findLayer V4] setResistance 12.41 ;# adds 12.41 ohm against sign-off's 12.42 and 12.39
  [$tech findLayer V5] setResistance 12.32 ;# adds 12.30 ohm against sign-off's 12.29 (top only)
  [$tech findLayer V6] setResistance 8.7 ;# adds 8.70 ohm against sign-off's 8.74 (top only)
  [$tech findLayer V7] setResistance 8.2 ;# no signal cut, as sign-off sets
  [$tech findLayer V8] setResistance 6.3 ;# no signal cut, as sign-off sets
  [$tech findLayer V9] setResistance 6.3 ;# no signal cut, as sign-off sets
}
