# ------------------------------------------------------------------
# llrf_core_l4.toml   sign-off configuration of the four-lane llrf_core
# ------------------------------------------------------------------

include = "signoff/llrf_core_l4.limits.toml"
design  = "design_l4.json"

# 64,000 cells and twelve macros take the decks and the netlist
# simulations several times longer than a small block
patience = 3

# ------------------------------------------------------------------
# Build results
# ------------------------------------------------------------------

# An earlier stage can stand in for a partial run: -D stage=5_1_grt,
# and another build folder: -D build=FOLDER
[vars]
stage = "6_final"
build = "build/llrf_core_l4"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------

# Coefficient words over the whole range and operation in test mode,
# which the main testbench does not reach
[[extra_bench]]
top      = "llrf_extra_tb"
files    = ["model/llrf_model.sv", "tb/llrf_extra_tb.sv"]
plusargs = ["+test=coef_range", "+test=test_mode_reset"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# Lockup latches between the clk and pclk parts of a chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latch where a chain passes from clk to pclk"

# Every access is a 32-bit word
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits of word-only APB accesses, ignored by the interface"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Flat top of the workload run. The taps stand where the chip's
# TopMetal2 straps cross the block, as the floorplan stage prints them.
[power]
workload    = "test=workload"
from_ns     = "flat_start_ns"
to_ns       = "flat_end_ns"
sources.VDD = [["TopMetal1", 379.18, 393.24], ["TopMetal1", 1135.18, 393.24], ["TopMetal1", 1891.18, 393.24], ["TopMetal1", 379.18, 1209.72], ["TopMetal1", 1135.18, 1209.72], ["TopMetal1", 1891.18, 1209.72]]
sources.VSS = [["TopMetal1", 398.08, 423.24], ["TopMetal1", 1154.08, 423.24], ["TopMetal1", 1910.08, 423.24], ["TopMetal1", 398.08, 1239.72], ["TopMetal1", 1154.08, 1239.72], ["TopMetal1", 1910.08, 1239.72]]

# ------------------------------------------------------------------
# Crossings between clk and pclk, and the resets
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.alive_ack", "u_apb.commit_req", "u_apb.snap_req", "u_apb.tbl_req", "u_bridge.snap_ack", "u_bridge.tbl_ack", "u_shadow.cfg_valid", "u_shadow.commit_ack", "u_shadow.reload_req"]
reason = "request and acknowledge levels of the commit, snapshot and table handshakes, the acknowledge of a core reset, and the status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_rst.release_n", "u_core_rst.stage"]
modes  = ["func"]
reason = "core reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_rst.release_n", "u_apb_rst.stage"]
modes  = ["func"]
reason = "APB reset, asserted at once and released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.core_alive"]
reason = "the core's out-of-reset flag, a level, into the CORE_RESET synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_apb", "u_apb.learn_en", "u_apb.commit_learn"]
to     = ["u_shadow.cfg", "u_shadow.learn_held"]
reason = "configuration registers, held by the APB side while a handshake is open, copied on the first edge of the synchronized commit request, and counted if the request stays up three more cycles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.tbl_we", "u_apb.tbl_wdata", "u_apb.tbl_sel", "u_apb.tbl_addr"]
reason = "table access fields, held from the request until the acknowledge, taken on the synchronized table request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.tbl_rdata"]
reason = "table read data, held from the acknowledge until the request drops, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.snap_data"]
reason = "snapshot of EVENTS, PASS_CYCLES and PULSE_COUNT, held from the acknowledge until the request drops, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_shadow.commit_ok"]
reason = "commit answer, set before the acknowledge rises and held until it falls, taken on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["u_seq.state"]
to     = ["u_apb.u_learn_active.stage", "u_apb.u_pulse_active.stage"]
reason = "pulse and pass flags decoded from the two-bit pulse state ahead of their synchronizers; every transition holds the decoded flag steady or moves it once, so it cannot glitch (IDLE 00, PULSE 01, LEARN 10: PULSE to LEARN passes 00 or 11, where both flags are 0)"

[[crossing]]
scheme = "other"
from   = ["u_apb_rst.release_n"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the last flop of a chain reaches scan_out, which only the tester reads, in scan_shift mode; in the four-lane placement the chain of pclk flops ends on the APB reset synchronizer's output"
