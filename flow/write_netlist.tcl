read_db $::env(DB)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUT)
