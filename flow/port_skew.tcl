# ------------------------------------------------------------------
# port_skew.tcl   clock latency of the registers on port paths
# ------------------------------------------------------------------

# Sourced by cts.tcl after the tree's delay chains are rebuilt, with
# the block in $block and placement parasitics estimated.

# Sign-off holds the registers on port paths within 0.5 ns of the mean
# latency of the clock's registers at every corner. The tree builder
# hangs shallow gated subtrees at the end of shared balancing chains on
# the trunk: the ADC root gate shared the release gate's six buffers,
# and its 84 sample registers were clocked at up to 4.86 ns against the
# mean of 4.18 ns at the slow corner (run T8: 0.679 ns). A root gate
# whose port registers sit more than 0.15 ns above that mean on average
# is moved up its own clock path to the tap that brings the farthest
# port register nearest the mean. The registers behind it move
# together, so the unit's own paths keep their timing; its paths to
# other units get the hold repair of the clock-tree stage.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# The clock gate nearest the trunk gate on a register's clock path
proc root_gate {inst} {
  set root ""
  set iterm [$inst findITerm CLK]
  while {[set driver [clock_driver $iterm]] ne ""} {
    if {[$driver getName] eq "u_trunk_gate/u_cell"} {
      return $root
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      set root $driver
      set iterm [$driver findITerm CLK]
    } else {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      break
    }
  }
  return ""
}

# Registers that a data port's paths end at or start from, found on the
# netlist through combinational cells. A register is a cell with a CLK
# pin other than a clock gate; macros end a path.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set front {}
  foreach pattern {adc_data* adc_valid trig_pulse scan_in*} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set seen {}
  set front {}
  foreach pattern {dac_data* dac_valid diag_data* diag_valid scan_out*} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
      }
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

# {register latency} at a corner, for the clk registers named
proc register_latencies {names corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $names $inst] && [dict exists $corners $corner]} {
      dict set found $inst [expr {1e9 * [dict get $corners $corner]}]
    }
  }
  return $found
}

# The mean latency of every clk register at a corner, the one that the
# port budgets count from, and the farthest port register from it
proc port_spread {names corner} {
  lassign [::clock_arrival::measure clk] clock pins means
  set mean [expr {1e9 * [dict get $means $corner]}]
  set spread 0.0
  set ::port_farthest ""
  dict for {name value} [register_latencies $names $corner] {
    if {abs($value - $mean) > $spread} {
      set spread [expr {abs($value - $mean)}]
      set ::port_farthest $name
    }
  }
  return [list $mean $spread]
}

proc move_clock_input {gate net} {
  set iterm [$gate findITerm CLK]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  return $old
}

set port_names {}
foreach name [port_registers] {
  dict set port_names $name 1
}
set port_groups {}
foreach name [dict keys $port_names] {
  set inst [$block findInst $name]
  set gate [root_gate $inst]
  if {$gate ne ""} {
    dict lappend port_groups [$gate getName] $name
  }
}
if {[dict size $port_groups] == 0} {
  error "no port register behind a root gate"
}

foreach corner {slow fast} {
  lassign [port_spread $port_names $corner] mean spread
  puts [format "Port registers: %d, farthest %.3f ns from the mean latency %.3f ns at the %s corner" \
    [dict size $port_names] $spread $mean $corner]
}
# Groups of eight and more, the port buses; the others are single
# chain heads and ends on the scan ports
set latencies [register_latencies $port_names slow]
lassign [port_spread $port_names slow] mean spread
set late {}
dict for {gate_name members} $port_groups {
  set values {}
  foreach member $members {
    if {[dict exists $latencies $member]} {
      lappend values [dict get $latencies $member]
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Port registers behind %s: %d, mean %.3f ns" $gate_name [llength $values] $group_mean]
  if {[llength $values] >= 8 && $group_mean - $mean > 0.15} {
    lappend late [list [expr {$group_mean - $mean}] $gate_name]
  }
}
foreach entry [lsort -real -decreasing -index 0 $late] {
  set gate_name [lindex $entry 1]
  lassign [port_spread $port_names slow] mean spread

  # Taps: the input net of each buffer on the gate's path to the trunk
  set gate [$block findInst $gate_name]
  set taps {}
  set iterm [$gate findITerm CLK]
  while {[set driver [clock_driver $iterm]] ne "" && [$driver getName] ne "u_trunk_gate/u_cell"
         && [regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
    set iterm [$driver findITerm A]
    lappend taps [$iterm getNet]
  }
  set original [[$gate findITerm CLK] getNet]
  set best $original
  set best_spread $spread
  foreach tap $taps {
    move_clock_input $gate $tap
    lassign [port_spread $port_names slow] tap_mean tap_spread
    puts [format "  tap %s: farthest port register %.3f ns from the mean %.3f ns" [$tap getName] $tap_spread $tap_mean]
    if {$tap_spread < $best_spread - 0.02} {
      set best $tap
      set best_spread $tap_spread
    } elseif {$tap_spread > $best_spread + 0.2} {
      break
    }
  }
  move_clock_input $gate $best
  puts [format "Port registers: %s clocked from %s (was %s), farthest %.3f ns from the mean for %.3f at the slow corner" \
    $gate_name [$best getName] [$original getName] $best_spread $spread]
}
foreach corner {slow fast} {
  lassign [port_spread $port_names $corner] mean spread
  puts [format "Port registers: farthest %.3f ns from the mean latency %.3f ns at the %s corner, %s" \
    $spread $mean $corner $::port_farthest]
}

