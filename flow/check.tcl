source flow/platform.tcl

read_db $::env(FLOW_BUILD)/global_place/global_place.odb
setup_design
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
utl::redirectStringBegin
check_setup -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {[string trim $log] ne ""} {
  error "check_setup is not clean"
}

# supplies
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open] <= 20} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$open} {
  error "$open supply pins are not connected"
}
# The cells are not yet in rows, so the grid is checked on its own shapes.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "check: constraints, endpoints and supplies clean"
