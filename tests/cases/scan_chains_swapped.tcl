# ------------------------------------------------------------------
# scan_chains_swapped.tcl   two scan connections swapped between chains
# ------------------------------------------------------------------

# Scan data pin fed by a net, looked for through buffer trees and the
# delay cells of hold repair
proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        return $iterm
      }
      if {$pin eq "A" && ([string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master])} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Flop at a given position of a chain, counted from its scan input
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set iterm [scan_load $net]
    if {$iterm eq ""} {
      error "chain $chain ends before flop $position"
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && [incr count] == $position} {
      return $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
}

# Flop 400 of chain 1 takes its scan data from chain 6, and flop 500
# of chain 6 from chain 1
set first  [[chain_flop 1 400] findITerm SCD]
set second [[chain_flop 6 500] findITerm SCD]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Edit: scan inputs of [[$first getInst] getName] and [[$second getInst] getName] swapped"
