# ------------------------------------------------------------------
# cts.tcl   pclk insertion delay and repair after the clock tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage $build_dir/4_1_tree.odb
set block [ord::get_db_block]

set_routing_layers -signal [join $plan(signal_layers) -] -clock Metal3-Metal5
estimate_parasitics -placement

# ------------------------------------------------------------------
# Delay chains of the free-running branch and the trunk
# ------------------------------------------------------------------

# The tree builder balances the registers and gates that stay on the
# free-running clk branch against the trunk gate's tree with chains of
# sg13g2_buf_4 delay cells, one cell to a level. Four such chains of 16
# to 22 cells, about 2 ns each, ran in every cycle (run T2), and the
# trunk's own tree balances its gates the same way. Each run of three
# or more buffers that drive one buffer each, ahead of every gate but
# the trunk gate, is rebuilt from delay cells, longest first, until the
# mean latency of the registers behind it is back within 50 ps of what
# it was at the slow corner.
proc chain_link {inst} {
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
      return $load
    }
  }
  return ""
}

proc registers_behind {inst} {
  set pins {}
  set front [list [[$inst findITerm X] getNet]]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[$load findITerm SCD] ne "NULL"} {
          lappend pins [string map {\\ {}} [$load getName]/[[$iterm getMTerm] getName]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

proc mean_pin_latency {names corner} {
  set latencies [dict get [::clock_arrival::latencies] clk]
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[string map {\\ {}} [get_full_name $pin]] in $names && [dict exists $corners $corner]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register latency behind a clock delay chain"
  }
  return [expr {1e9 * $sum / $count}]
}

set chains {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst getName] eq "u_trunk_gate/u_cell"} {
        lappend next [[$inst findITerm GCLK] getNet]
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set run [list $inst]
      while {[set load [chain_link [lindex $run end]]] ne ""} {
        lappend run $load
      }
      if {[llength $run] >= 4} {
        lappend chains $run
      }
      set output [[[lindex $run end] findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set front $next
}

proc delay_insert {last master name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input [[$last findITerm A] getNet]
  [$last findITerm A] disconnect
  [$last findITerm A] connect $net
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list $cell $net $input]
}

set chain_cells 0
foreach run $chains {
  set last   [lindex $run end]
  set source [[[lindex $run 0] findITerm A] getNet]
  set sinks  [registers_behind $last]
  set target [mean_pin_latency $sinks slow]

  [$last findITerm A] disconnect
  [$last findITerm A] connect $source
  foreach inst [lrange $run 0 end-1] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  set latency [mean_pin_latency $sinks slow]

  lassign [$last getLocation] x y
  set added 0
  # A delay cell gives about 0.6 ns at the slow corner: all but the last
  # go in at once
  set bulk [expr {int(($target - $latency) / 0.6) - 1}]
  if {$bulk > 0} {
    for {set index 0} {$index < $bulk} {incr index} {
      delay_insert $last sg13g2_dlygate4sd3_1 [$last getName]_delay_$added $x $y
      incr added
    }
    estimate_parasitics -placement
    set latency [mean_pin_latency $sinks slow]
  }
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$target - $latency > 0.05} {
      lassign [delay_insert $last $master [$last getName]_delay_$added $x $y] cell net input
      estimate_parasitics -placement
      set after [mean_pin_latency $sinks slow]
      if {$after - $target > 0.05} {
        [$last findITerm A] disconnect
        [$last findITerm A] connect $input
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      set latency $after
      incr added
    }
  }
  puts [format "Delay chain: %d buffers ahead of %s replaced by %d delay cells, latency %.3f ns for %.3f" \
    [expr {[llength $run] - 1}] [$last getName] $added $latency $target]
  incr chain_cells [expr {[llength $run] - 1 - $added}]
}
puts "Delay chains: [llength $chains], $chain_cells cells fewer"

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The tree builder balances each macro's clock pin against the bank's
# registers with a chain of five to seven buf_4 cells behind the bank
# gate. The macro was then clocked 0.47 ns after its launch registers at
# the slow corner and 0.13 ns at the fast one, on top of a hold
# requirement of 0.69 to 0.75 ns (slow) and 0.28 to 0.29 ns (fast) at
# its address and data pins, and every one of those pins took hold
# cells (run SH-2L). The chain is removed, so the macro's leaf buffer
# hangs on the gate's root net and the macro is clocked ahead of its
# launch registers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set sram_chain_cells 0
set sram_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set leaf [net_driver [[$inst findITerm A_CLK] getNet]]
  if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
    error "the clock pin of [$inst getName] has no buffer ahead of it"
  }
  set chain {}
  set input [[$leaf findITerm A] getNet]
  while {[set driver [net_driver $input]] ne "NULL" && [string match delaybuf_* [$driver getName]]
         && [llength [$input getITerms]] == 2} {
    lappend chain $driver
    set input [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $input
  foreach cell $chain {
    set net [[$cell findITerm X] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  incr sram_chain_cells [llength $chain]
  incr sram_macros
}
puts "SRAM clock pins: $sram_chain_cells delay buffers removed ahead of $sram_macros macros"
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

source $flow_dir/port_skew.tcl

# ------------------------------------------------------------------
# pclk insertion delay
# ------------------------------------------------------------------

# In scan shift one tester clock drives clk and pclk, and every path
# between the domains is a same-clock path. The pclk tree, 899 flops in
# one region, arrived 0.8 to 0.9 ns before the clk tree at the slow
# corner, which took 2,343 hold cells at the clock tree (run F3) and
# left -1.06 ns where none were added (run S2). Delay cells at the pclk
# port bring its mean register latency to 0.3 ns after that of the core
# ends of the crossings, cfg_shadow and host_bridge, at the slow corner
# (about 0.12 ns at the fast one). Those units sit behind their own
# clock gates and arrive about 0.4 ns after the mean of all clk
# registers: balanced to that mean, the configuration copy took 866
# hold cells (run CT-P2a). Balanced to the crossing registers exactly,
# it still took 680 (run G1), because its 797 registers take their data
# straight from cfg_apb registers, which launched up to 0.16 ns before
# them at the fast corner. The fewer paths the other way, into the APB
# side's synchronizers, take the hold cells instead. In func the two
# clocks are asynchronous and pclk's port budgets count from its own
# mean arrival, so nothing there depends on this delay. Each cell is
# tried from the longest down and kept if it overshoots by less than
# 50 ps.
proc mean_latency {clock corner {units {}}} {
  global plan
  set sum   0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[llength $units] > 0 && [lindex [split [get_full_name $pin] /] 0] ni $units} {
      continue
    }
    if {[[[$pin instance] cell] name] ne $plan(sram) && [dict exists $corners $corner]} {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
  }
  return [expr {1e9 * $sum / $count}]
}

proc pclk_delay_insert {master name} {
  set block [ord::get_db_block]
  set root  [$block findNet pclk]
  set loads [$root getITerms]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net

  # At the port, in front of a buf_8 that drives the port's own wire to
  # the tree's roots, about 900 um away: a delay cell there drove that
  # wire at 1.6 ns of slew and added 0.7 ns of latency from the clock-tree
  # estimate to global route (run G2b)
  set box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return [list $inst $net $loads]
}

proc pclk_delay_remove {inserted} {
  lassign $inserted inst net loads
  set root [[ord::get_db_block] findNet pclk]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

pclk_delay_insert sg13g2_buf_8 pclk_drive
set pclk_delays 0
set crossing_units {u_shadow u_bridge}
set pclk_offset    0.30
set shortfall [expr {[mean_latency clk slow $crossing_units] + $pclk_offset - [mean_latency pclk slow]}]
puts [format "pclk delay: crossing registers on clk %.3f ns, pclk %.3f ns at the slow corner" \
  [mean_latency clk slow $crossing_units] [mean_latency pclk slow]]
foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while {$shortfall > 0.05} {
    set inserted [pclk_delay_insert $master pclk_delay_$pclk_delays]
    estimate_parasitics -placement
    set after [expr {[mean_latency clk slow $crossing_units] + $pclk_offset - [mean_latency pclk slow]}]
    if {$after < -0.05} {
      pclk_delay_remove $inserted
      estimate_parasitics -placement
      break
    }
    puts [format "pclk delay: %s added, %.3f ns short" $master $after]
    set shortfall $after
    incr pclk_delays
  }
}
foreach corner {slow fast} {
  puts [format "pclk delay: %d cells, mean latency of clk %.3f ns, its crossing registers %.3f ns, pclk %.3f ns at the %s corner" \
    $pclk_delays [mean_latency clk $corner] [mean_latency clk $corner $crossing_units] [mean_latency pclk $corner] $corner]
}
global_connect
detailed_placement

estimate_parasitics -placement
read_port_budgets
source $flow_dir/hold_view.tcl

report_clock_skew -setup
report_clock_skew -hold

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Sign-off reads slew and load at maximum RC (1.12 times nominal) with
# its own via resistances. On the first routed layout, repair without
# margins left 58 slews and 150 loads over their limits there, and a
# reset tree of buf_1 cells at 2 ns slew that cost 0.9 ns of setup.
# Repair buffers start at buf_2: the buf_1 trees that repair built drove
# 100 to 330 fF at 0.7 to 2 ns slew, on the core reset (run S1) and on
# the APB decode (this stage, before this line)
set_dont_use sg13g2_buf_1
repair_design -slew_margin 25 -cap_margin 25

# With a setup margin of 0.05 ns from here on, repair stopped at zero on
# sign-off's extraction, and release 1.0 closed at +0.041 ns on a Booth
# operand register whose fanout buffers switched its partial-product
# gates at 0.7 to 0.9 ns. The margin of 0.20 ns keeps 0.15 ns at sign-off.
repair_timing -setup -setup_margin 0.20 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3

source $flow_dir/cell_report.tcl
write_db $build_dir/4_cts.odb
