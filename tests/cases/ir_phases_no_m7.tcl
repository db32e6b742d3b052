# the top's M7 straps are left out, so nothing joins the tile's M6 straps to the mesh above
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
