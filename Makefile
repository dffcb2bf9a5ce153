# ------------------------------------------------------------------
# Makefile   synthesis, placement and checks of llrf_core
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_CORES  ?= 7
PYTHON_EXE ?= python3
export NUM_CORES

# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

# CONFIG=llrf_core is the two-lane block, CONFIG=llrf_core_l4 the
# four-lane derivative. Each has its design file, floorplan settings,
# sign-off configuration and build folder. The lane count comes from the
# define LLRF_N_LANES of the design file, else the RTL's default of 2.
CONFIG ?= llrf_core
ifeq ($(CONFIG),llrf_core)
  DESIGN       := design.json
  PLAN         := flow/plan.tcl
else ifeq ($(CONFIG),llrf_core_l4)
  DESIGN       := design_l4.json
  PLAN         := flow/plan.tcl flow/plan_l4.tcl
else
  $(error CONFIG must be llrf_core or llrf_core_l4, not $(CONFIG))
endif
N_LANES        := $(shell $(PYTHON_EXE) -c 'import json; d = [x.split("=")[1] for x in json.load(open("$(DESIGN)")).get("defines", []) if x.startswith("LLRF_N_LANES=")]; print(d[0] if d else 2)')
SIGNOFF_CONFIG := signoff/$(CONFIG).toml
PLAN_FILE      := $(lastword $(PLAN))
export CONFIG PLAN_FILE

BUILD    ?= build/$(CONFIG)
export BUILD
LOGS     := $(BUILD)/logs
ORFS     := $(CURDIR)/$(BUILD)/orfs
RESULTS  := $(ORFS)/results/ihp-sg13g2/llrf_core/base
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
SIGNOFF  := signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)
TIME     := /usr/bin/time -f 'Elapsed %e s, peak memory %M kB'

RTL      := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
COMMON   := flow/setup.tcl $(PLAN) constraints/llrf_core.sdc

.PHONY: all synth floorplan place cts grt route eco final gds views ci ci-flow check-floorplan test-check-floorplan images final-image FORCE

all: views check-floorplan

synth:     $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_2_route.odb
eco:       $(BUILD)/5_4_eco.odb
final:     $(BUILD)/6_final.odb
gds:       $(BUILD)/6_final.gds

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never on a date
# alone. The stamp is rewritten only when its content differs, so make
# sees a new date on it exactly then.
stamp = @mkdir -p $(@D) $(LOGS); \
	{ echo "N_LANES=$(N_LANES)"; sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
stamp_with = @mkdir -p $(@D) $(LOGS); \
	{ echo "N_LANES=$(N_LANES)"; echo "$(2)"; sha256sum $(1); } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(DESIGN) $(RTL) constraints/llrf_core.sdc flow/config.mk flow/synth.tcl)

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/floorplan.tcl $(COMMON))

$(BUILD)/3_global_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/global_place.tcl flow/scan_chains.tcl $(COMMON))

$(BUILD)/3_place.stamp: $(BUILD)/3_global_place.odb FORCE
	$(call stamp,$(BUILD)/3_global_place.odb flow/place.tcl $(COMMON))

$(BUILD)/4_1_tree.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb flow/clock_tree.tcl $(COMMON))

$(BUILD)/4_cts.stamp: $(BUILD)/4_1_tree.odb FORCE
	$(call stamp,$(BUILD)/4_1_tree.odb flow/cts.tcl flow/port_skew.tcl flow/clock_report.tcl flow/cell_report.tcl flow/hold_view.tcl $(COMMON))

$(BUILD)/5_1_grt.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb flow/global_route.tcl flow/cell_report.tcl flow/hold_view.tcl $(COMMON))

$(BUILD)/5_2_route.stamp: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb flow/detail_route.tcl flow/hold_view.tcl $(COMMON))

# ECO_VIEW=func leaves the hold checks of scan shift out of the ECO.
# ECO_SETTINGS give the units per branch of an input port's buffer tree,
# the repair margin on sign-off's extraction, and the share of a slew or
# load limit above which a driver that repair leaves gets a buffer at its
# pin (specification, section 19).
ECO_SETTINGS := ECO_PORT_BRANCH_UNITS=8 ECO_REPAIR_MARGIN=0.2 ECO_DRIVE_SHARE=0.8
ECO_VIEW ?= shift
export ECO_VIEW

$(BUILD)/5_3_eco.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp_with,$(BUILD)/5_2_route.odb flow/eco.tcl flow/hold_view.tcl $(SIGNOFF_CONFIG) $(COMMON),ECO_VIEW=$(ECO_VIEW) $(ECO_SETTINGS))

# The second round repairs what the first one's new nets hid from it,
# on sign-off's extraction of the first round's database
$(BUILD)/5_4_eco.stamp: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp_with,$(BUILD)/5_3_eco.odb flow/eco.tcl flow/hold_view.tcl $(SIGNOFF_CONFIG) $(COMMON),ECO_VIEW=$(ECO_VIEW) $(ECO_SETTINGS))

$(BUILD)/6_final.stamp: $(BUILD)/5_4_eco.odb FORCE
	$(call stamp,$(BUILD)/5_4_eco.odb flow/final.tcl flow/clock_report.tcl flow/sram_report.tcl flow/cell_report.tcl $(COMMON))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Synthesis in ORFS, which starts afresh so that its own date checks
# cannot skip a step
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.stamp
	rm -rf $(ORFS)
	$(TIME) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS) \
	  N_LANES=$(N_LANES) NUM_CORES=$(NUM_CORES) synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(RESULTS)/1_synth.odb $@
	cp $(ORFS)/reports/ihp-sg13g2/llrf_core/base/synth_stat.txt $(LOGS)/1_synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(TIME) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_global_place.odb: $(BUILD)/3_global_place.stamp
	$(TIME) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global_place.log

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(TIME) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

$(BUILD)/4_1_tree.odb: $(BUILD)/4_1_tree.stamp
	$(TIME) $(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.stamp
	$(TIME) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(TIME) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# The ECO repairs on sign-off's own parasitics of the routed database,
# in two rounds
eco_round = rm -rf $(BUILD)/$(2)_parasitics; \
	$(SIGNOFF) --only parasitics -D stage=$(1) -D build=$(BUILD) --out $(BUILD)/$(2)_parasitics \
	  2>&1 | tee $(LOGS)/$(2)_parasitics.log && \
	$(ECO_SETTINGS) ECO_IN=$(1) ECO_OUT=$(2) $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(2).log

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(call eco_round,5_2_route,5_3_eco)

$(BUILD)/5_4_eco.odb: $(BUILD)/5_4_eco.stamp
	$(call eco_round,5_3_eco,5_4_eco)

# Database, DEF, netlist, SDC and SPEF of the final layout
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(TIME) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# The layer file finds its LEFs from the DEF's folder. The SRAM's LEF
# declares its bit-cell kit cells, which the DEF never places and the
# macro's GDS holds under its own hierarchy: they may stay empty.
KLAYOUT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_INPUTS  := $(KLAYOUT_DIR)/gds/sg13g2_stdcell.gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(CURDIR)/$(BUILD) \
	  --lef-files $(CURDIR)/$(BUILD)/klayout_tech.lef $(KLAYOUT_DIR)/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  --map-files $(KLAYOUT_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_.*' \
	$(TIME) klayout -zz -rd design_name=llrf_core -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(KLAYOUT_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# FINAL is the prefix of the final database, GDS, netlist and SPEF.
# Pointed at another run's files, which have no rule here, it lets
# make take them as they are and rebuild no stage.
FINAL        ?= $(BUILD)/6_final
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Sign-off times slow with maximum RC, typical with nominal and fast
# with minimum RC. The flow's extraction is the nominal one, and the
# other two scale its capacitance by 1.12 and 0.88 through the unit
# line, as sign-off's own parasitics do.
views: $(FINAL).gds $(FINAL).odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	cp $(FINAL).gds $(VIEWS)/$(CONFIG).gds
	cp $(FINAL).v $(VIEWS)/$(CONFIG).v
	grep -qx '\*C_UNIT 1 PF' $(FINAL).spef || { echo "$(FINAL).spef: no *C_UNIT 1 PF line to scale"; exit 1; }
	cp $(FINAL).spef $(VIEWS)/$(CONFIG)_typ_1p20V_25C.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(FINAL).spef > $(VIEWS)/$(CONFIG)_slow_1p08V_125C.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(FINAL).spef > $(VIEWS)/$(CONFIG)_fast_1p32V_m40C.spef
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_DB=$(FINAL).odb VIEWS=$(VIEWS) VIEW_NAME=$(CONFIG) \
	  $(TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log || exit 1; \
	done
	for mode in func scan_shift; do \
	  VIEW_MODE=$$mode VIEW_DB=$(FINAL).odb VIEWS=$(VIEWS) VIEW_NAME=$(CONFIG) \
	  $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$$mode.log || exit 1; \
	done
	@ls -l $(VIEWS)

# The views as the chip will read them: LEF against GDS, Liberty of
# each corner against sign-off's port timing at that corner, netlist
# and SPEF against the database. SIGNOFF_OUT names a sign-off run on
# the same database. Run after make views.
CHECK_VIEWS = $(PYTHON_EXE) scripts/check_views.py --name $(CONFIG) --views $(VIEWS) --db $(FINAL).odb --signoff $(SIGNOFF_OUT)

.PHONY: check-views test-check-views

check-views:
	@mkdir -p $(LOGS)
	$(TIME) $(CHECK_VIEWS) 2>&1 | tee $(LOGS)/check_views.log

# A LEF with adc_data[5] moved off the edge must fail, and for that
# reason alone
test-check-views:
	@mkdir -p $(LOGS)
	sed -f tests/cases/lef_pin_moved.sed $(VIEWS)/$(CONFIG).lef > $(BUILD)/$(CONFIG)_pin_moved.lef
	@if cmp -s $(VIEWS)/$(CONFIG).lef $(BUILD)/$(CONFIG)_pin_moved.lef; then \
	  echo "lef_pin_moved.sed moved no pin of $(VIEWS)/$(CONFIG).lef"; exit 1; fi
	@if $(CHECK_VIEWS) --lef $(BUILD)/$(CONFIG)_pin_moved.lef > $(LOGS)/check_views_bad.log 2>&1; then \
	  echo "check-views passed a LEF with adc_data[5] moved"; exit 1; fi
	@grep -q "^MISS  lef pin adc_data\[5\]: Metal2 .* is no GDS pin shape" $(LOGS)/check_views_bad.log && \
	  test "$$(grep -c '^MISS' $(LOGS)/check_views_bad.log)" -eq 1 || \
	  { echo "check-views failed, but not on the moved adc_data[5] alone"; cat $(LOGS)/check_views_bad.log; exit 1; }
	@grep "^MISS" $(LOGS)/check_views_bad.log
	@echo "check-views rejects a LEF with adc_data[5] moved"

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# The flow through global placement, as CI runs it
ci-flow: $(BUILD)/3_global_place.odb
	DB=$(BUILD)/3_global_place.odb $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log

# Floorplan and scan targets, on the placed design unless CHECK_DB
# names another stage
CHECK_DB ?= $(BUILD)/3_place.odb
CHECK    := FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DB)
	PLAN=$(PLAN_FILE) $(CHECK) 2>&1 | tee $(LOGS)/check_floorplan.log

# The settings with the clock pin on the north edge must fail, and for
# that reason alone
test-check-floorplan: $(CHECK_DB)
	@if PLAN=tests/cases/plan_clk_north.tcl $(CHECK) > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed settings with clk on the north edge"; exit 1; fi
	@grep -q "MISS  settings: clk on the north edge" $(LOGS)/check_floorplan_bad.log || \
	  { echo "check-floorplan failed, but not on the misplaced clk pin"; cat $(LOGS)/check_floorplan_bad.log; exit 1; }
	@echo "check-floorplan rejects clk on the north edge"

# ------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------

# Scan shift through every chain of a stage database, and reset of
# the synthesized netlist in four states
SIM_DB   ?= $(BUILD)/6_final.odb
SIM_WORK := $(BUILD)/sim
SCAN_SIM := SCAN_REPORT=$(LOGS)/3_global_place.log THREADS=$(NUM_CORES) scripts/scan_shift_sim.sh

.PHONY: scan-sim xprop-sim test-scan-sim test-xprop-sim

scan-sim: $(SIM_DB)
	@mkdir -p $(LOGS)
	$(SCAN_SIM) $(SIM_DB) $(SIM_WORK)/scan 2>&1 | tee $(LOGS)/scan_sim.log

xprop-sim: $(BUILD)/1_synth.odb
	@mkdir -p $(LOGS)
	scripts/xprop_sim.sh $(BUILD)/1_synth.v $(SIM_WORK)/xprop 2>&1 | tee $(LOGS)/xprop_sim.log

# Scan connections swapped between chains 1 and 6 must fail the shift,
# and for that reason
test-scan-sim: $(SIM_DB)
	@mkdir -p $(LOGS)
	@if $(SCAN_SIM) $(SIM_DB) $(SIM_WORK)/scan_swapped tests/cases/scan_chains_swapped.tcl \
	  > $(LOGS)/scan_sim_bad.log 2>&1; then \
	  echo "scan-sim passed chains with swapped scan connections"; exit 1; fi
	@grep -q "MISS  scan_out\[1\] returns the pattern of scan_in\[6\]" $(LOGS)/scan_sim_bad.log || \
	  { echo "scan-sim failed, but not on the swapped chains"; cat $(LOGS)/scan_sim_bad.log; exit 1; }
	@echo "scan-sim rejects swapped scan connections"

# The diag_data[0] flop without its reset must show as unknown
test-xprop-sim: $(BUILD)/1_synth.odb
	@mkdir -p $(LOGS)
	@if scripts/xprop_sim.sh $(BUILD)/1_synth.v $(SIM_WORK)/xprop_reset_off tests/cases/xprop_reset_off.sed \
	  > $(LOGS)/xprop_sim_bad.log 2>&1; then \
	  echo "xprop-sim passed diag_data[0] without reset"; exit 1; fi
	@grep -q "MISS  diag_data = .*x unknown" $(LOGS)/xprop_sim_bad.log || \
	  { echo "xprop-sim failed, but not on diag_data"; cat $(LOGS)/xprop_sim_bad.log; exit 1; }
	@echo "xprop-sim rejects diag_data[0] without reset"

# ------------------------------------------------------------------
# Power, IR drop and clock gating
# ------------------------------------------------------------------

# Power and IR drop of the routed database with its SPEF. An earlier
# stage can stand in, with POWER_SPEF empty for placement parasitics.
POWER_DB    ?= $(BUILD)/6_final.odb
POWER_SPEF  ?= $(BUILD)/6_final.spef
POWER_OUT   := $(BUILD)/power
IR_OUT      := $(BUILD)/ir
CLOCK_PORTS := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN)"))["clocks"]))')
POWER       := $(PYTHON_EXE) scripts/power_windows.py --db $(POWER_DB) --spef "$(POWER_SPEF)" \
               --sdc constraints/func.sdc --out $(POWER_OUT) --jobs $(NUM_CORES)
IR           = DB=$(POWER_DB) SPEF="$(POWER_SPEF)" SDC=constraints/func.sdc ACTIVITY=$(POWER_OUT) \
               OUT=$(2) TAPS=$(1) $(TIME) $(OPENROAD) scripts/ir_windows.tcl
CLOCK_POWER  = DB=$(POWER_DB) SPEF="$(POWER_SPEF)" SDC=$(1) ACTIVITY=$(POWER_OUT) OUT=$(2) \
               CLOCK_PORTS="$(CLOCK_PORTS)" $(TIME) $(OPENROAD) scripts/clock_power.tcl
GATED        = DB=$(1) $(OPENROAD) scripts/gated_flops.tcl

.PHONY: power-windows clock-power ir-windows power-report gated-flops
.PHONY: test-power-windows test-clock-power test-ir-windows test-ir-taps test-gated-flops

# Flat-top, partial and idle power from the bench's workload runs
power-windows: $(POWER_DB)
	@mkdir -p $(LOGS)
	$(TIME) $(POWER) 2>&1 | tee $(LOGS)/power_windows.log

# Clock network power by tree level and static drop of each rail, in
# each window, with the activity that power-windows leaves in $(POWER_OUT)
clock-power: $(POWER_DB)
	@mkdir -p $(LOGS)
	$(call CLOCK_POWER,constraints/func.sdc,$(POWER_OUT)) 2>&1 | tee $(LOGS)/clock_power.log

ir-windows: $(POWER_DB)
	@mkdir -p $(LOGS)
	$(call IR,$(SIGNOFF_CONFIG),$(IR_OUT)) 2>&1 | tee $(LOGS)/ir_windows.log

# Power and IR reports of the hand-off, in $(POWER_OUT) and $(IR_OUT),
# with their summary for a run record. Every step whose inputs exist
# runs, and any failure fails the target.
POWER_SUMMARY := $(BUILD)/power_summary.txt
POWER_PARTS   := $(POWER_OUT)/summary.txt $(POWER_OUT)/clock_summary.txt $(IR_OUT)/summary.txt
POWER_LOGS    := $(LOGS)/power_windows.log $(LOGS)/clock_power.log $(LOGS)/ir_windows.log

power-report: $(POWER_DB)
	@mkdir -p $(LOGS)
	rm -f $(POWER_PARTS) $(POWER_LOGS) $(POWER_SUMMARY)
	status=0; \
	$(TIME) $(POWER) 2>&1 | tee $(LOGS)/power_windows.log || status=1; \
	if [ -f $(POWER_OUT)/summary.txt ]; then \
	  $(call CLOCK_POWER,constraints/func.sdc,$(POWER_OUT)) 2>&1 | tee $(LOGS)/clock_power.log || status=1; \
	  $(call IR,$(SIGNOFF_CONFIG),$(IR_OUT)) 2>&1 | tee $(LOGS)/ir_windows.log || status=1; \
	fi; \
	{ echo "Power and IR drop of $(notdir $(POWER_DB))"; \
	  for part in $(POWER_PARTS); do echo; cat $$part || status=1; done; \
	  echo; grep -h -E "^(PASS|FAIL) [a-z]|^Elapsed" $(POWER_LOGS); } > $(POWER_SUMMARY); \
	echo "Summary in $(POWER_SUMMARY)"; \
	exit $$status

gated-flops: $(CHECK_DB)
	@mkdir -p $(LOGS)
	$(call GATED,$(CHECK_DB)) 2>&1 | tee $(LOGS)/gated_flops.log

# Each must fail on its bad input, and for that reason alone
test-power-windows: $(POWER_DB)
	@mkdir -p $(LOGS)
	@if $(POWER) --settings tests/cases/power_windows_swapped.toml > $(LOGS)/power_windows_bad.log 2>&1; then \
	  echo "power-windows passed an idle window with swapped edges"; exit 1; fi
	@grep -q "FAIL power windows: the idle window ends at" $(LOGS)/power_windows_bad.log || \
	  { echo "power-windows failed, but not on the swapped idle window"; cat $(LOGS)/power_windows_bad.log; exit 1; }
	@echo "power-windows rejects an idle window with swapped edges"

# A clock on adc_valid puts cells into the clock network that no tree
# from the clock ports reaches
test-clock-power: $(POWER_DB)
	@mkdir -p $(LOGS)
	@if $(call CLOCK_POWER,tests/cases/func_adc_valid_clock.sdc,$(BUILD)/clock_power_bad) \
	  > $(LOGS)/clock_power_bad.log 2>&1; then \
	  echo "clock-power passed a clock network beyond the trees of the clock ports"; exit 1; fi
	@grep -q "FAIL clock power: the level rows add up to" $(LOGS)/clock_power_bad.log || \
	  { echo "clock-power failed, but not on the sum of its level rows"; cat $(LOGS)/clock_power_bad.log; exit 1; }
	@echo "clock-power rejects level rows that miss part of the clock network"

test-ir-windows: $(POWER_DB)
	@mkdir -p $(LOGS)
	@if $(call IR,tests/cases/supply_taps_crossed.toml,$(IR_OUT)) > $(LOGS)/ir_windows_bad.log 2>&1; then \
	  echo "ir-windows passed VDD taps on the VSS straps"; exit 1; fi
	@grep -q "FAIL ir windows: tap at .* is on no TopMetal1 strap of VDD" $(LOGS)/ir_windows_bad.log || \
	  { echo "ir-windows failed, but not on the misplaced VDD taps"; cat $(LOGS)/ir_windows_bad.log; exit 1; }
	@echo "ir-windows rejects VDD taps on the VSS straps"

# A VDD tap given twice is counted twice, and the taps then carry more
# than the rail
test-ir-taps: $(POWER_DB)
	@mkdir -p $(LOGS)
	@if $(call IR,tests/cases/supply_taps_repeated.toml,$(BUILD)/ir_taps_bad) > $(LOGS)/ir_taps_bad.log 2>&1; then \
	  echo "ir-windows passed a VDD tap given twice"; exit 1; fi
	@grep -q "FAIL ir windows: the VDD taps carry .* mA in the flat window" $(LOGS)/ir_taps_bad.log || \
	  { echo "ir-windows failed, but not on the tap currents"; cat $(LOGS)/ir_taps_bad.log; exit 1; }
	@echo "ir-windows rejects tap currents that do not add up to the rail current"

test-gated-flops: $(CHECK_DB)
	@mkdir -p $(LOGS)
	DB=$(CHECK_DB) OUT=$(BUILD)/clock_gates_bypassed.odb $(OPENROAD) tests/cases/clock_gates_bypassed.tcl \
	  > $(LOGS)/gated_flops_bad.log 2>&1
	@if $(call GATED,$(BUILD)/clock_gates_bypassed.odb) >> $(LOGS)/gated_flops_bad.log 2>&1; then \
	  echo "gated-flops passed a database without clock gates"; exit 1; fi
	@grep -q "FAIL gated flops: 0 of" $(LOGS)/gated_flops_bad.log || \
	  { echo "gated-flops failed, but not on the missing clock gates"; cat $(LOGS)/gated_flops_bad.log; exit 1; }
	@echo "gated-flops rejects a database without clock gates"

# Worst SRAM read and SRAM input hold of each table, on the final
# database with the parasitics of the last complete sign-off run
SIGNOFF_OUT ?= build/signoff/$(CONFIG)

.PHONY: sram-timing
sram-timing: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	SPEF_DIR=$(SIGNOFF_OUT)/parasitics $(OPENROAD) scripts/sram_timing.tcl 2>&1 | tee $(LOGS)/sram_timing.log

# Worst slew and load of every pin as a share of its Liberty limit, at
# the slow and fast corners, with the parasitics of the sign-off run
# in SIGNOFF_OUT; the specification's bar is 90%
ELECTRICAL_SHARE = DB=$(BUILD)/6_final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics SHARE=$(1) \
                   $(OPENROAD) scripts/electrical_share.tcl

.PHONY: electrical-share test-electrical-share
electrical-share: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	$(call ELECTRICAL_SHARE,0.9) 2>&1 | tee $(LOGS)/electrical_share.log

# A bar of 50% must fail, on the slow corner's slew or load
test-electrical-share: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@if $(call ELECTRICAL_SHARE,0.5) > $(LOGS)/electrical_share_bad.log 2>&1; then \
	  echo "electrical-share passed a bar of 50%"; exit 1; fi
	@grep -q "^FAIL max .* at the slow corner: worst .* bar 50%" $(LOGS)/electrical_share_bad.log || \
	  { echo "electrical-share failed, but not on the bar"; cat $(LOGS)/electrical_share_bad.log; exit 1; }
	@echo "electrical-share rejects a bar of 50%"

# Cells that the flow added, by step and by cause (setup, hold, slew,
# load, ports, tree levels, antenna), from the database in DB (default
# the final one), which is only read
.PHONY: added-cells
added-cells:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/added_cells.tcl 2>&1 | tee $(LOGS)/added_cells.log

# Hold cells of the database in DB (default the final one) by cause:
# SRAM inputs, port inputs, scan paths, gated-branch skew, other
.PHONY: hold-cells test-hold-cells
hold-cells:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/hold_cells.tcl 2>&1 | tee $(LOGS)/hold_cells.log

# A hold cell with its output cut must leave cells untraced
test-hold-cells:
	@mkdir -p $(LOGS)
	DB=$(or $(DB),$(BUILD)/6_final.odb) OUT=$(BUILD)/hold_output_cut.odb $(OPENROAD) tests/cases/hold_output_cut.tcl \
	  > $(LOGS)/hold_cells_bad.log 2>&1
	@if DB=$(BUILD)/hold_output_cut.odb $(OPENROAD) scripts/hold_cells.tcl >> $(LOGS)/hold_cells_bad.log 2>&1; then \
	  echo "hold-cells passed a database with a hold cell's output cut"; exit 1; fi
	@grep -q "hold cells untraced" $(LOGS)/hold_cells_bad.log || \
	  { echo "hold-cells failed, but not on the cut hold cell"; cat $(LOGS)/hold_cells_bad.log; exit 1; }
	@echo "hold-cells rejects a database with a hold cell's output cut"

# Nets over the antenna rule on the first detailed route, as routed and
# with the global-route stage's diodes taken off, unless DB names another
# routed database
.PHONY: antenna-diodes
antenna-diodes:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/antenna_diodes.tcl 2>&1 | tee $(LOGS)/antenna_diodes.log

# Buffers of the clk network ahead of every clock gate, and the sinks
# they reach, from the clock-tree database unless DB names another
.PHONY: clock-trunk
clock-trunk:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/clock_trunk.tcl 2>&1 | tee $(LOGS)/clock_trunk.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

OWN_CHECKS := check-floorplan test-check-floorplan scan-sim test-scan-sim xprop-sim test-xprop-sim \
              power-report test-power-windows test-clock-power test-ir-windows test-ir-taps \
              gated-flops test-gated-flops electrical-share test-electrical-share

.PHONY: signoff own-checks

own-checks:
	$(MAKE) -k $(OWN_CHECKS) CHECK_DB=$(BUILD)/6_final.odb SIM_DB=$(BUILD)/6_final.odb

# Every result from a clean checkout to GDS, then the sign-off command
# and the project's own checks. Both always run, and either fails it.
# Without CONFIG on the command line both configurations are built and
# judged side by side, each with NUM_CORES threads.
.PHONY: signoff-config signoff-llrf_core signoff-llrf_core_l4

ifeq ($(origin CONFIG),file)
signoff:
	@status=0; \
	$(MAKE) -j 2 -k signoff-llrf_core signoff-llrf_core_l4 || status=1; \
	exit $$status
else
signoff: signoff-config
endif

signoff-llrf_core signoff-llrf_core_l4: signoff-%:
	$(MAKE) signoff-config CONFIG=$* 2>&1 | tee build/signoff_$*.log

signoff-config: $(BUILD)/6_final.gds
	@status=0; \
	$(SIGNOFF) --record 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) own-checks 2>&1 | tee $(LOGS)/own_checks.log || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Sources, bench and mutants of both configurations, side by side with
# the flow of the two-lane block through global placement, its checks,
# constraints on its placed database and floorplan targets. Each of the
# three runs has its own thread count, which add up to 15.
CI_SOURCE_JOBS := 5
CI_FLOW_JOBS   := 5

.PHONY: ci-sources-llrf_core ci-sources-llrf_core_l4 ci-layout

ci:
	$(MAKE) -j 3 --output-sync=target ci-sources-llrf_core ci-sources-llrf_core_l4 ci-layout
	@echo "5 passed, 0 failed"

ci-sources-llrf_core ci-sources-llrf_core_l4: ci-sources-%:
	signoff run signoff/$*.toml -j $(CI_SOURCE_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff_ci_$*

ci-layout:
	$(MAKE) ci-flow CONFIG=llrf_core BUILD=build/llrf_core NUM_CORES=$(CI_FLOW_JOBS)
	signoff run signoff/llrf_core.toml -j $(CI_FLOW_JOBS) --early build/llrf_core/3_global_place.odb --out build/signoff_early
	$(MAKE) check-floorplan test-check-floorplan CONFIG=llrf_core BUILD=build/llrf_core CHECK_DB=build/llrf_core/3_global_place.odb NUM_CORES=$(CI_FLOW_JOBS)

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

images: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	DB=$(BUILD)/2_floorplan.odb BOXES=$(BUILD)/2_floorplan.boxes $(OPENROAD) flow/layout_image.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/2_floorplan.boxes $(BUILD)/2_floorplan.png straps
	DB=$(BUILD)/3_place.odb BOXES=$(BUILD)/3_place.boxes $(OPENROAD) flow/layout_image.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/3_place.boxes $(BUILD)/3_place.png

# Picture of the final layout, from its GDS
final-image: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/layout_png.py $(BUILD)/6_final.gds $(KLAYOUT_DIR)/sg13g2.lyp $(BUILD)/6_final.png

# README picture, drawn by flow/readme_image.py from the database in DB
# (default the final one). The database is only read, never a
# prerequisite, so no flow stage is rebuilt. ImageMagick sets the text.
.PHONY: readme-image
readme-image:
	DB=$(abspath $(or $(DB),$(BUILD)/6_final.odb)) PNG=doc/images/$(CONFIG)_layout.png \
	  openroad -python -exit -no_init flow/readme_image.py

FORCE:
