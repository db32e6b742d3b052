# clock arrivals at SS, read by the clock tree and ECO stages
namespace eval top_tree {
  variable clock core_clk
  variable scene ss
}

# the arrival in ps of the clock's rising edge at a pin, at SS, or nothing
proc top_tree::arrival {pin} {
  variable clock
  variable scene
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {1e12 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc top_tree::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc top_tree::sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
