# Each chain's first flop is fed from the previous chain's last flop, so the
# last chain runs through all eight.
proc chain_end {port} {
  # The net of the last flop's QN, behind the port buffer.
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
}
for {set i 1} {$i < 8} {incr i} {
  set tail [chain_end [$block findBTerm "scan_out\[[expr {$i - 1}]\]"]]
  set buffer_out [[[lindex [[[$block findBTerm "scan_in\[$i\]"] getNet] getITerms] 0] getInst] findITerm Y]
  foreach iterm [[$buffer_out getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm connect $tail
    }
  }
}
