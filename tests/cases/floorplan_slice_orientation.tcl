# Bank 0 is turned to R0, so its pins face the core edge.
set bank [$block findInst {u_bank_buffer.g_bank\[0\].u_sram.u_macro}]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$location
