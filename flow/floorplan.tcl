source flow/platform.tcl

set out $::env(FLOW_BUILD)/floorplan

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(FLOW_MACRO_LEFS)]} {
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}
read_verilog $::env(FLOW_BUILD)/synth/synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(FLOW_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# A level with blocks draws its own outline (FLOORPLAN_OUTLINE); a block is sized for its utilization.
if {[info exists ::env(FLOORPLAN_OUTLINE)]} {
  source $::env(FLOORPLAN_OUTLINE)
} else {
  # scanned cell area
  # Every plain flop becomes an SDFHx1 of its flavour in placement, so it is counted at that size here.
  set scanned 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx1_(ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
      set master [$db findMaster SDFHx1_$suffix]
    }
    set scanned [expr {$scanned + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # outline
  # The aspect is the die's, margins included. Its width is the nearest multiple of
  # FLOORPLAN_WIDTH_STEP, which holds whole sites, and the core's height the next whole row above.
  set core_area [expr {$::env(FLOORPLAN_GROWTH) * $scanned / $::env(FLOORPLAN_UTILIZATION)}]
  set aspect $::env(FLOORPLAN_ASPECT)
  set margin_x [expr {round($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
  set margin_y [expr {round($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
  set linear [expr {2 * $aspect * $margin_x - 2 * $margin_y}]
  set width [expr {(sqrt($linear * $linear + 4 * $aspect * $core_area) - $linear) / (2 * $aspect)}]
  set step $::env(FLOORPLAN_WIDTH_STEP)
  set width [expr {round(($width + 2 * $margin_x) / $step) * $step - 2 * $margin_x}]
  set height [expr {ceil(($aspect * ($width + 2 * $margin_x) - 2 * $margin_y) / $row_height) * $row_height}]
  initialize_floorplan -site $::env(FLOW_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  puts [format "floorplan: scanned cell area %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
    $scanned $width $height [expr {$width * $height}] \
    [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
}

source $::env(FLOW_TRACKS)
setup_design

# well taps: the narrowest cell of that class, kept FLOORPLAN_HALO (x and y) clear of blocks
set tap ""
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE_WELLTAP" || ![string match *_$::env(FLOW_PRIMARY_TAG) [$master getName]]} {
      continue
    }
    if {$tap eq "" || [$master getWidth] < [$tap getWidth]} {
      set tap $master
    }
  }
}
set tap [$tap getName]
set halo {}
if {[info exists ::env(FLOORPLAN_HALO)]} {
  lassign $::env(FLOORPLAN_HALO) halo_x halo_y
  set halo [list -halo_width_x $halo_x -halo_width_y $halo_y]
}
tapcell -distance $::env(FLOORPLAN_TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap {*}$halo

# pins
source $::env(FLOORPLAN_PINS)

write_db $out/floorplan.odb
