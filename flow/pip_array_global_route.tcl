# The top's global route: the global route stage (flow/global_route.tcl), with the top's legalizing
# and repair (flow/pip_array_repair.tcl).
source flow/pip_array_repair.tcl

# Hold repair at global route, except on the egress (GLOBAL_ROUTE_HOLD = 1)
# The clock tree stage repairs setup only (REPAIR_HOLD = 0, flow/pip_array_repair.tcl). Here setup
# is repaired on the global route's wires, and hold on the placement's estimate, save at the
# registers that GLOBAL_ROUTE_HOLD_EXCEPT names, whose hold paths are set false while the repair runs
# and restored after it. On the global route's wires, the first try at this stage printed no progress
# past its first of 4,720 endpoints in eight minutes, and was stopped. The repair takes
# GLOBAL_ROUTE_HOLD_PER_PASS endpoints a pass; with the default of one, it found 7,497 endpoints on
# the tree of trial A8 and had not ended after an hour. Trial H1 on that tree, on the
# placement's estimate: with 1,000 a pass the repair met hold at SS and FF in 86 s with 9,831 cells,
# but put the east zone at 73.5%, and global routing had not ended after 17 minutes; without the
# egress registers (trial H2) it took 57 s, left their 986 endpoints at FF (worst -50.7 ps), put the
# east zone at 61.7%, and the global route that followed took 3 minutes, after which the egress
# registers' endpoints were the only ones left (1,028 of 1,029 at FF). The repair's cells are then
# legalized and every net routed afresh: in the stage's incremental global route that follows, the
# legalizer crashed in the router's callback (signal 11 in GlobalRouter::addDirtyNet) when the
# repair was followed only by the placement's estimate being dropped for the global route's.
# The router keeps the name of its congestion report from the last call that gave one, and a later
# call without it wrote to a name made of freed memory (ODB-0269): each call names its report, and
# this one's name is held in a global variable.
set ::repair_congestion_report $::env(FLOW_BUILD)/global_route/congestion_repair.rpt

# clock gate enables from input ports
# A hold cell ahead of a port's input buffer also delayed the response clock gates' enables behind
# it, whose clock comes about 164 ps before the mean arrival that the port budgets count from, and 9
# of them missed setup by up to 12.6 ps (run A12). Each such enable gets a buffer of its own on the
# port's net, and the nets from the port to the enable are kept from the hold repair. Only buffers
# are followed back from the enable, so that its polarity stays.
proc enable_nets {} {
  set block [ord::get_db_block]
  set kept {}
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [$gate findITerm ENA]
    set net [$enable getNet]
    set port_net ""
    set chain {}
    set shared 0
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
      lappend chain $net
      if {[llength [$net getBTerms]]} {
        set port_net $net
        break
      }
      if {[llength [$net getITerms]] > 2} {
        set shared 1
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inputs {}
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
    if {$port_net eq ""} {
      continue
    }
    if {!$shared} {
      lappend kept {*}$chain
      continue
    }
    set name [$gate getName]_enable
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(GLOBAL_ROUTE_ENABLE_BUFFER)] $name]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set enable_net [odb::dbNet_create $block ${name}_net]
    $enable disconnect
    $enable connect $enable_net
    [$buffer findITerm Y] connect $enable_net
    [$buffer findITerm A] connect $port_net
    lappend kept $port_net $enable_net
    incr count
  }
  global_connect
  puts "global_route: $count clock gate enables on buffers of their own from their ports"
  return [lsort -unique $kept]
}

# input port buffers as delay cells
# Before repair, 2,440 endpoints at FF missed hold from an input port (run A17), each by up to 70 ps,
# and the repair put a delay cell on each side of the port's buffer: at the corners beside the east
# zone, 179 of the north band's hold cells delayed tile 7's instruction inputs and 128 of the south
# band's its engine responses (run A21). A port buffer on a path that misses hold becomes the delay
# cell GLOBAL_ROUTE_PORT_DELAY_CELL, where setup at the buffer keeps GLOBAL_ROUTE_PORT_DELAY_SETUP
# (ps), so that the delay stands where the buffer stood; the repair adds what is still missing. The
# ports whose nets reach a clock gate's enable are left out.
proc port_delay_cells {kept} {
  set block [ord::get_db_block]
  set cell $::env(GLOBAL_ROUTE_PORT_DELAY_CELL)
  set floor $::env(GLOBAL_ROUTE_PORT_DELAY_SETUP)
  set swapped 0
  set kept_back 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $kept} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    set hold [get_property $pin slack_min]
    if {$hold >= 0} {
      continue
    }
    replace_cell [$inst getName] $cell
    if {[get_property $pin slack_max] < $floor || [get_property $pin slack_min] <= $hold} {
      replace_cell [$inst getName] $master
      incr kept_back
      continue
    }
    incr swapped
  }
  puts "global_route: $swapped input port buffers turned into $cell, $kept_back kept for setup"
}

if {$::env(GLOBAL_ROUTE_HOLD)} {
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      stock_repair_timing -setup {*}$args
    }
    if {![info exists ::enable_nets]} {
      set ::enable_nets [enable_nets]
      port_delay_cells $::enable_nets
    }
    foreach net $::enable_nets {
      $net setDoNotTouch 1
    }
    set held {}
    # The registers' scan inputs are repaired: their chains cross from one clock tree to another
    # only a few times (flow/pip_array_scan_stitch.tcl).
    if {[llength $::env(GLOBAL_ROUTE_HOLD_EXCEPT)]} {
      foreach pin [get_pins -of_objects [get_cells $::env(GLOBAL_ROUTE_HOLD_EXCEPT)] -filter "direction == input"] {
        if {![string match */SI [get_full_name $pin]]} {
          lappend held $pin
        }
      }
      set_false_path -hold -to $held
    }
    estimate_parasitics -placement
    stock_repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_repairs_per_pass $::env(GLOBAL_ROUTE_HOLD_PER_PASS)
    if {[llength $held]} {
      unset_path_exceptions -hold -to $held
    }
    foreach net $::enable_nets {
      $net setDoNotTouch 0
    }
    detailed_placement
    global_route -congestion_report_file $::repair_congestion_report {*}$::env(GLOBAL_ROUTE_OPTIONS)
    estimate_parasitics -global_routing
  }
}
source flow/global_route.tcl
