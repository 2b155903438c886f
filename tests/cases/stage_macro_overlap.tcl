# Bank 1 is moved onto bank 0.
set block [ord::get_db_block]
set bank0 [$block findInst {u_bank_buffer.g_bank\[0\].u_sram.u_macro}]
set bank1 [$block findInst {u_bank_buffer.g_bank\[1\].u_sram.u_macro}]
$bank1 setPlacementStatus PLACED
$bank1 setOrient [$bank0 getOrient]
$bank1 setLocation {*}[$bank0 getLocation]
