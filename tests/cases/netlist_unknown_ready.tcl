# The top's req_ready register loses its data input, so it stays unknown after
# reset and the four-state check must fail.
set port_net [[$block findBTerm req_ready] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
while {![string match *DF* [[$driver getMaster] getName]]} {
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal]} {
          set driver [$source getInst]
        }
      }
      break
    }
  }
}
set data [$driver findITerm D]
$data disconnect
$data connect [odb::dbNet_create $block case_floating_ready]
puts "case: [$driver getName] D left floating"
