# ==============================================================================
# tapcell.tcl : row cutting under macros and blockages
# ==============================================================================
# The kit's cells carry their own well ties, so rows are only cut where a macro
# stands. Halos are placement blockages on the sides without pins, set by the
# macro placement script. Row pieces that lie wholly inside a hard blockage,
# such as the slots between memories, are removed, since no grid strap need
# reach them.
#
# Rows stop two sites short of each macro's side. Cut flush, fill cells stood
# 0.06 um from a memory's inner Metal1 (rule M1.b, 162 markers). The rows
# along a macro's top and bottom edges stay, as its read registers stand there.

cut_rows -halo_width_x 0.96 -halo_width_y 0

set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
        [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "tapcell.tcl: $removed row pieces inside blockages removed"
