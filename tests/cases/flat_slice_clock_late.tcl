# The wire into slice 3's clock pin is given 100 ps in place of its
# extracted delay, as if the top's branch to it had lost its last buffers,
# so the slice's registers are clocked well behind the top's own.
set driver [get_pins -of_objects [get_nets -of_objects [get_pins u_slice3/clk]] -filter "direction == output"]
foreach load [get_pins -of_objects [get_nets u_slice3/clk]] {
  set_assigned_delay -net -from $driver -to $load 100
}
puts "case: 100 ps on the wire from [get_full_name $driver] into u_slice3/clk"
