# Net names at the top.
#
# A net named like an instance (the clock tree step named its own nets after their drivers) comes
# out of extraction with its loads unannotated when the timer reads the SPEF back: the SPEF is well
# formed, but in run A7 the loads of 26 such clock nets went unread, in the flow, in the flat checks
# and in sign-off. Each such net takes _net after its name; returns how many there were.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {![$net rename ${name}_net]} {
        error "net $name could not take the name ${name}_net"
      }
      incr renamed
    }
  }
  return $renamed
}
