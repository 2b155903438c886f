# Bank 0's chip enable loses its driver, so the map must fail to find its
# controller.
set macro [$block findInst {u_bank_buffer.g_bank\[0\].u_sram.u_macro}]
set enable [$macro findITerm ce_in]
$enable disconnect
$enable connect [odb::dbNet_create $block case_floating_enable]
