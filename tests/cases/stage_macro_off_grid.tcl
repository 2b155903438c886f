# Bank 5 is nudged by 10 nm, off the site grid.
set block [ord::get_db_block]
set bank [$block findInst {u_bank_buffer.g_bank\[5\].u_sram.u_macro}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 10}] $y
