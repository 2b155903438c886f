# The BIST select register keeps its own net (u_mbist.active_q) through
# synthesis, but its flop may be named after another net that it drives.
# The case value goes on the flop's QN, found back through the buffers and
# inverters in between, so that every load of the register sees it.
proc hold_bist_select {net} {
  set value 1
  set pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  while {[regexp {^(INV|BUF)} [get_property [get_cells -of_objects $pin] ref_name] -> kind]} {
    if {$kind eq "INV"} {
      set value [expr {1 - $value}]
    }
    set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    set pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  set_case_analysis $value $pin
}
