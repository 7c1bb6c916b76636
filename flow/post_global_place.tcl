# After global placement

# Queue arrays released
# The arrays' cells are fixed for global placement alone. Repair may size
# their flops up (SDFHx2 is one site wider than SDFHx1), and a fixed cell
# that grows overlaps its neighbour, which detailed placement refuses
# (DPL-0033, on the three-read packer's netlist). Released, they are
# legalized with the other cells.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_recbuf.queue_bank*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 305 "$released queue array cells released after global placement"

source flow/scan_stitch.tcl
