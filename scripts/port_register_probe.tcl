# ------------------------------------------------------------------
# port_register_probe.tcl   port registers near resized registers
# ------------------------------------------------------------------

# A report on the routed database in DB with sign-off's parasitics in
# SPEF_DIR: the port registers' clock latency at the slow corner, and
# the registers whose output load is over SHARE of the 300 fF limit,
# which the ECO of run L4-4 resized, with the port registers on the
# same leaf clock nets.
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_stage $::env(DB)
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_port_budgets
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 0.7}]
set block [ord::get_db_block]

# Procedures of the clock-tree stage's port-register step
set channel [open $flow_dir/port_skew.tcl]
set text [read $channel]
close $channel
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "proc *" $command]} {
      eval $command
    }
    set command ""
  }
}

# ------------------------------------------------------------------
# Latencies
# ------------------------------------------------------------------

set slow [sta::find_scene slow]
proc latency {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"] arrival_max_rise]
}
set ports {}
foreach name [dict keys [port_registers]] {
  lappend ports [$block findInst $name]
}
set sum 0.0
set count 0
# The mean is that of the clk flops, the apb_regs flops being on pclk
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match u_apb/* [$inst getName]]} {
    set sum [expr {$sum + [latency $inst]}]
    incr count
  }
}
set mean [expr {$sum / $count}]
set worst 0.0
foreach inst $ports {
  set worst [expr {max($worst, abs([latency $inst] - $mean))}]
}
puts [format "Port registers: %d, farthest %.3f ns from the mean latency %.3f ns of %d clk flops" \
  [llength $ports] $worst $mean $count]

# ------------------------------------------------------------------
# Registers over the load share, and their leaf nets
# ------------------------------------------------------------------

set loaded {}
set leaves [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_sdfrbpq_1"] -filter "lib_pin_name == Q"] {
  if {[[get_nets -of_objects $pin] capacitance $slow max] > $share * 0.3e-12} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend loaded $inst
    dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
  }
}
set near {}
foreach inst $ports {
  if {[dict exists $leaves [[[$inst findITerm CLK] getNet] getName]]} {
    lappend near $inst
  }
}
puts [format "Registers over %.0f%% of 300 fF: %d, on %d leaf clock nets, with %d of the port registers" \
  [expr {100 * $share}] [llength $loaded] [dict size $leaves] [llength $near]]
