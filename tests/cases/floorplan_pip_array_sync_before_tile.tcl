# Moves the request's synchronizer first stage to the end of the stretch of chain 0 that enters the
# first tile, so that the chain leaves the top from it (as in run A7, where it fed tile 1).
set block [ord::get_db_block]
set sync [$block findInst u_request_sync.first_stage\$_DFF_P_]
if {$sync eq "NULL"} {
  error "case: no u_request_sync.first_stage"
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles [list $inst [[$inst getBBox] xMin]]
  }
}
set tile [lindex [lsort -integer -index 1 $tiles] 0 0]
set tile_input [$tile findITerm "scan_in\[0\]"]
set stretch_end [$tile_input getNet]

# take the flop out of its place in the chain: its successor's scan input joins its predecessor
set sync_input [$sync findITerm SI]
set before [$sync_input getNet]
set sync_output [$sync findITerm QN]
foreach iterm [[$sync_output getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $before
  }
}
$sync_input disconnect

# put it last before the tile
$sync_input connect $stretch_end
$tile_input disconnect
$tile_input connect [$sync_output getNet]
