# Bank 3 is pushed 5 um past the east edge of the core.
set block [ord::get_db_block]
set bank [$block findInst {u_bank_buffer.g_bank\[3\].u_sram.u_macro}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 5000}] $y
