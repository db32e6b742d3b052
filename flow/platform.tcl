# corners
# The kit's slow and fast views differ in a few arcs of XOR and half-adder cells, and give timing
# groups from output ports; both only warn.
suppress_message STA 1111
suppress_message STA 1212

# A session may load one corner alone (FLOW_CORNERS), as a block's timing views need. The views of
# hardened blocks (FLOW_MACRO_LIBS_SS and _FF) follow the kit's.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  set libs $::env(FLOW_LIB_$suffix)
  if {[info exists ::env(FLOW_MACRO_LIBS_$suffix)]} {
    lappend libs {*}$::env(FLOW_MACRO_LIBS_$suffix)
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# Barred cells, wire parasitics and routing layers, once the design is loaded. The kit's clock
# estimate is an average wire at 51 ohm/um; the tree runs on M5 at 19, so clock nets take that
# layer's values.
proc setup_design {} {
  foreach pattern $::env(FLOW_DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
  source $::env(FLOW_RC)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_LAYER_ADJUSTMENT)
}

# Each corner reads the parasitics for itself. Read once without -corner, the fast corner's nets
# keep the slow corner's pin capacitances: on run R1b's final database its clock then arrived 7 ps
# early on average, and hold at ff read 4.7 ps better than sign-off on the paths from the tiles'
# outputs into the egress.
proc read_spef_per_corner {file} {
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}

# Reads the constraints and stops on any warning, so that a name that matches nothing is an error.
proc read_constraints {file} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  if {[regexp -line {^\[WARNING STA-.*$} $log warning]} {
    error "$file: $warning"
  }
}
