# ============================================================================
# Makefile  Flow, sign-off and CI targets of the mrp block
# ============================================================================

THREADS   ?= 4
BUILD_DIR ?= build/mrp
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF   := signoff run signoff/mrp.toml -j $(THREADS)
OPENROAD  := openroad -exit -no_init -threads $(THREADS)
YOSYS     := yosys

export BUILD_DIR THREADS RTL_FILES

# Outline trials and a quicker global placement, from the command line
$(foreach name,DIE_WIDTH DIE_HEIGHT TIMING_DRIVEN,$(if $($(name)),$(eval export $(name))))

SETTINGS := flow/settings.tcl
LOGS     := $(BUILD_DIR)/logs
STAMPS   := $(BUILD_DIR)/stamps

# A stage's log and wall time; the log's end is shown when it fails
define stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi
endef

# Stages follow the content of their inputs, not their dates, so that a new
# checkout over a kept build folder reruns only what changed. A stage reads
# the settings up to its own section, which ends where the next one starts.
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(3); awk '$$$$0 == "# $(2)" {exit} {print}' $(SETTINGS) | sha256sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEWS := flow/views.tcl

$(eval $(call content_stamp,1_synth,Floorplan,flow/synth.tcl design.json $(RTL_FILES)))
$(eval $(call content_stamp,2_floorplan,Placement,flow/floorplan.tcl flow/channels.tcl $(VIEWS)))
$(eval $(call content_stamp,3_place,Clock tree,flow/place.tcl flow/scan_swap.tcl flow/channels.tcl constraints/mrp_func.sdc $(VIEWS)))
$(eval $(call content_stamp,4_cts,Routing,flow/cts.tcl flow/hold.tcl flow/clock_taps.tcl flow/channels.tcl constraints/mrp_func.sdc $(VIEWS)))
$(eval $(call content_stamp,5_1_grt,END,flow/grt.tcl flow/repair_placed.tcl flow/hold.tcl flow/repair.tcl flow/clock_taps.tcl constraints/mrp_shift.sdc flow/channels.tcl constraints/mrp_func.sdc $(VIEWS)))
$(eval $(call content_stamp,5_2_route,END,flow/route.tcl flow/short_edge_keepout.tcl $(VIEWS)))
$(eval $(call content_stamp,6_final,END,flow/final.tcl constraints/mrp_func.sdc $(VIEWS)))

.PHONY: synth floorplan global place cts grt route final eco ecoclk eco2 early bench ci check-floorplan check-deck clean FORCE \
        latency reset-xstate scan-flush slvt-share outline-check idle-power own-checks signoff

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
final: $(BUILD_DIR)/6_final.odb
eco: $(BUILD_DIR)/6_eco.gds
ecoclk: $(BUILD_DIR)/6_ecoclk.gds
eco2: $(BUILD_DIR)/6_eco2.gds

# The layout that sign-off and the own checks judge: the routed one after
# the clock ECO, or the routed one alone with LAYOUT=6_final, or the ECO
# round's with LAYOUT=6_eco
LAYOUT ?= 6_ecoclk

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth.sha
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/2_floorplan.sha
	$(call stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Global placement and the flow checks alone, as CI runs them
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/3_place.sha
	$(call stage,3_1_global,STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/3_place.sha
	$(call stage,3_place,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(STAMPS)/4_cts.sha
	$(call stage,4_cts,$(OPENROAD) flow/cts.tcl)
	$(call stage,4_hold,HOLD_INPUT=4_2_setup.odb HOLD_OUTPUT=4_cts.odb $(OPENROAD) flow/hold.tcl)

# Hold in each mode at each corner alone as sign-off times them, the fast
# corner last: before global routing, and again after the repairs on the
# global route, which resize cells on the paths that the first sessions
# had held, and once more after the final global route, which routes every
# net anew (run holdcorr-1: the least FF slack on the guides fell from
# +20.0 ps to +6.1 ps in that step). $(1) name prefix, $(2) input layout, $(3) output layout,
# $(4) the parasitics that the sessions time: placement, or global_route
# for the guides of the repair on the global route
HOLD_SESSIONS := shift:slow shift:fast func:slow func:fast

define hold_sessions
	@input=$(2); \
	for session in $(HOLD_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; name=$(1)_$${mode}_$${corner}; start=$$(date +%s); \
	  HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_MARGIN_VAR=grt_hold_margin_ps HOLD_PARASITICS=$(4) HOLD_INPUT=$$input HOLD_OUTPUT=$$name.odb \
	    $(OPENROAD) flow/hold.tcl > $(LOGS)/$$name.log 2>&1; status=$$?; \
	  echo "$$name: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$$name.log; exit $$status; fi; \
	  input=$$name.odb; \
	done; \
	cp $(BUILD_DIR)/$$input $(BUILD_DIR)/$(3)
endef

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(STAMPS)/5_1_grt.sha
	$(call stage,5_0_repaired,$(OPENROAD) flow/repair_placed.tcl)
	$(call hold_sessions,5_0_hold,5_0_repaired.odb,5_0_held.odb,placement)
	$(call stage,5_1_repair,GRT_STEP=repair $(OPENROAD) flow/grt.tcl)
	$(call hold_sessions,5_1_hold,5_1_repaired.odb,5_1_held.odb,global_route)
	$(call stage,5_1_grt,GRT_STEP=final GRT_INPUT=5_1_held.odb $(OPENROAD) flow/grt.tcl)
	$(call hold_sessions,5_1_final_hold,5_1_final.odb,5_1_grt.odb,global_route)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(STAMPS)/5_2_route.sha
	$(call stage,5_2_route,$(OPENROAD) flow/route.tcl)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_2_route.odb $(STAMPS)/6_final.sha
	$(call stage,6_final,$(OPENROAD) flow/final.tcl)

# ECO rounds. Each works on a routed layout with that layout's sign-off
# extraction at the slow and fast corners (a run of signoff --only
# parasitics; its verdict is not needed here, but the files are): the fixes
# of mode func at the slow corner, then hold in each mode at each corner
# alone as sign-off times them, the fast corner first, so that the slow
# sessions see what the fast ones added; then the whole block is routed
# again on the round's placement (flow/eco_route.tcl).
#   round 1: 6_final -> 6_eco_1 -> 6_eco, every route new
#   round 2: 6_eco -> 6_eco2_1 -> 6_eco2, the untouched clock nets along
#            their old guides, detours found by the routed wire too, port
#            registers found by the timer
ECO_HOLD_SESSIONS := func:fast shift:fast func:slow shift:slow

# $(1) output layout, $(2) input layout, $(3) folder of the sign-off
# extraction of the input, $(4) the round's options (flow/eco.tcl and
# flow/eco_route.tcl)
define eco_round
$(eval $(call content_stamp,$(1)_1,END,flow/eco.tcl flow/repair.tcl flow/channels.tcl flow/clock_taps.tcl constraints/mrp_func.sdc constraints/mrp_shift.sdc $(VIEWS)))
$(eval $(call content_stamp,$(1),END,flow/eco_route.tcl flow/short_edge_keepout.tcl $(VIEWS)))

$(3)/parasitics/SS.spef: $(BUILD_DIR)/$(2).odb
	-$(SIGNOFF) -D layout=$(2) --only parasitics --out $(3)
	test -s $(3)/parasitics/SS.spef && test -s $(3)/parasitics/FF.spef

$(BUILD_DIR)/$(1)_1.odb: $(BUILD_DIR)/$(2).odb $(3)/parasitics/SS.spef $(STAMPS)/$(1)_1.sha
	$$(call stage,$(1)_1_fix,$(4) ECO_SPEF_DIR=$(3)/parasitics ECO_STEP=fix ECO_INPUT=$(2).odb ECO_OUTPUT=$(1)_1_fix.odb $(OPENROAD) flow/eco.tcl)
	@input=$(1)_1_fix.odb; \
	for session in $(ECO_HOLD_SESSIONS); do \
	  mode=$$$${session%:*}; corner=$$$${session#*:}; name=$(1)_1_hold_$$$${mode}_$$$${corner}; start=$$$$(date +%s); \
	  $(4) ECO_SPEF_DIR=$(3)/parasitics ECO_STEP=hold ECO_MODE=$$$$mode ECO_CORNER=$$$$corner ECO_INPUT=$$$$input ECO_OUTPUT=$$$$name.odb \
	    $(OPENROAD) flow/eco.tcl > $(LOGS)/$$$$name.log 2>&1; status=$$$$?; \
	  echo "$$$$name: $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(LOGS)/times.txt; \
	  if [ $$$$status -ne 0 ]; then tail -30 $(LOGS)/$$$$name.log; exit $$$$status; fi; \
	  input=$$$$name.odb; \
	done; \
	cp $(BUILD_DIR)/$$$$input $$@

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1)_1.odb $(STAMPS)/$(1).sha
	$$(call stage,$(1),ECO_TOUCHED="$(BUILD_DIR)/$(1)_1_fix_touched.txt $(foreach session,$(ECO_HOLD_SESSIONS),$(BUILD_DIR)/$(1)_1_hold_$(subst :,_,$(session))_touched.txt)" \
	  ECO_ROUTE_INPUT=$(1)_1 ECO_ROUTE_OUTPUT=$(1) $(4) $(OPENROAD) flow/eco_route.tcl)
endef

# The clock ECO on the routed layout, without routing: the layout is
# extracted, flow/eco_clock_select.tcl chooses at SS the clock cells whose
# other threshold flavour brings the port registers within the target of
# their clock's mean latency, and the list is timed at TT and FF. A cell
# that takes hold or setup below its floor there goes on the avoid list,
# and the choice is made again without it, up to three times. The cells
# then take their flavours; they keep footprint and pins, so no wire
# changes. Each session's log ends with its result. The floors are 5 ps,
# or the layout's own slack where that is lower: route-12 had 10.4 ps of
# hold at FF, and a floor of 10 ps left the ECO 0.4 ps there (run eco-13).
ECO_SKEW_TARGET_PS ?= 40
ECO_HOLD_FLOOR_PS  ?= 5
ECO_SETUP_FLOOR_PS ?= 5
ECO_CLOCK_LIST     := $(BUILD_DIR)/eco_clock_vt.txt
ECO_CLOCK_AVOID    := $(BUILD_DIR)/eco_clock_avoid.txt
ECO_SELECT := ECO_INPUT=6_final ECO_SPEF=$(BUILD_DIR)/6_final.spef ECO_SELECT_LIST=$(ECO_CLOCK_LIST) \
              ECO_AVOID_LIST=$(ECO_CLOCK_AVOID) ECO_SKEW_TARGET_PS=$(ECO_SKEW_TARGET_PS) \
              ECO_HOLD_FLOOR_PS=$(ECO_HOLD_FLOOR_PS) ECO_SETUP_FLOOR_PS=$(ECO_SETUP_FLOOR_PS)

$(eval $(call content_stamp,6_ecoclk,END,flow/extract.tcl flow/eco_clock_select.tcl flow/eco_clock_vt.tcl flow/clock_taps.tcl flow/channels.tcl flow/handoff_libraries.tcl constraints/mrp_func.sdc $(VIEWS)))

$(BUILD_DIR)/6_ecoclk.odb: $(BUILD_DIR)/6_final.odb $(STAMPS)/6_ecoclk.sha
	$(call stage,6_ecoclk_extract,EXTRACT_INPUT=6_final EXTRACT_SPEF=$(BUILD_DIR)/6_final.spef $(OPENROAD) flow/extract.tcl)
	@rm -f $(ECO_CLOCK_LIST) $(ECO_CLOCK_AVOID); touch $(ECO_CLOCK_AVOID); \
	for attempt in 1 2 3; do \
	  for session in select_SS time_TT time_FF; do \
	    corner=$${session#*_}; apply=$$([ $${session%_*} = select ] && echo 1 || echo 0); \
	    name=6_ecoclk_$${session}_$$attempt; start=$$(date +%s); \
	    $(ECO_SELECT) ECO_CORNER=$$corner ECO_SELECT_APPLY=$$apply $(OPENROAD) flow/eco_clock_select.tcl \
	      > $(LOGS)/$$name.log 2>&1; status=$$?; \
	    echo "$$name: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	    if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$$name.log; exit $$status; fi; \
	    grep -h "^ECO clock\|^Avoid" $(LOGS)/$$name.log; \
	  done; \
	  if ! grep -q "^Avoid" $(LOGS)/6_ecoclk_time_TT_$$attempt.log $(LOGS)/6_ecoclk_time_FF_$$attempt.log; then \
	    break; \
	  fi; \
	  if [ $$attempt = 3 ]; then \
	    echo "6_ecoclk: the list still breaks a slack floor after three choices"; exit 1; \
	  fi; \
	done
	$(call stage,6_ecoclk,ECO_INPUT=6_final ECO_OUTPUT=6_ecoclk ECO_BUFFERS=$(ECO_CLOCK_LIST) $(OPENROAD) flow/eco_clock_vt.tcl)

$(eval $(call eco_round,6_eco,6_final,build/signoff/mrp.eco-spef,))
$(eval $(call eco_round,6_eco2,6_eco,build/signoff/mrp.eco2-spef,ECO_KEEP_CLOCK_GUIDES=1 ECO_WIDE_PORT_LIFT=1 ECO_WIRE_DETOUR=1 ECO_PORT_SKEW_LIMIT_PS=15))

# GDS from the final DEF with the platform's layer map. The technology file
# names its LEFs relative to the DEF's folder, or the vias are lost.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_FLAVOURS := L SL R
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach v,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach v,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(v)_220121a.gds)

$(BUILD_DIR)/klayout.lyt:
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR)

# The SRAM macros have no layout and stay empty cells
$(BUILD_DIR)/%.gds: $(BUILD_DIR)/%.odb $(BUILD_DIR)/klayout.lyt
	$(call stage,$*_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mrp \
	  -rd in_def=$(BUILD_DIR)/$*.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks take the databases as they are, and build them only if missing
EARLY_DB ?= $(BUILD_DIR)/3_place.odb

early:
	test -f $(EARLY_DB) || $(MAKE) $(EARLY_DB)
	$(SIGNOFF) --early $(EARLY_DB)

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/mrp.bench

PLACED_DB ?= $(BUILD_DIR)/3_place.odb

check-floorplan:
	test -f $(PLACED_DB) || $(MAKE) $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

FINAL_DB    ?= $(BUILD_DIR)/$(LAYOUT).odb
CHECK_ROAD  := openroad -exit -no_init -threads 4

latency:
	python3 scripts/latency_monitor.py --out $(BUILD_DIR)/checks/latency

reset-xstate:
	python3 scripts/reset_xstate.py --out $(BUILD_DIR)/checks/reset_xstate

slvt-share:
	SLVT_DB=$(FINAL_DB) $(CHECK_ROAD) scripts/slvt_share.tcl

outline-check:
	OUTLINE_DB=$(FINAL_DB) PLACED_DB=$(BUILD_DIR)/3_place.odb $(CHECK_ROAD) scripts/outline_check.tcl

# Sign-off power on the idle run, beside the whole run's report on the workload
idle-power:
	$(SIGNOFF) -D layout=$(LAYOUT) -D power_run=idle --only power --out build/signoff/mrp.idle
	python3 scripts/idle_power.py --workload build/signoff/mrp/report.json --idle build/signoff/mrp.idle/report.json

# Scan flush of a database's netlist, by default the final one
SCAN_DB    ?= $(FINAL_DB)
FLUSH_NAME := scan_flush_$(basename $(notdir $(SCAN_DB)))
FLUSH_DIR  := $(BUILD_DIR)/checks/$(FLUSH_NAME)
FLUSH_SIM  := tb/mrp_scan_flush_tb.sv $(FLUSH_DIR)/netlist.v $(FLUSH_DIR)/cells.v $(FLUSH_DIR)/clock_gates.v \
              sim/ICGx2_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram7_128x64.v
FLUSH_RUN  := $(FLUSH_DIR)/obj/Vmrp_scan_flush_tb +chains=$(FLUSH_DIR)/chains.hex +verilator+rand+reset+2

# Verilator has no unknown value, so the flush runs from two random starts
# in place of a check for X
scan-flush:
	test -f $(SCAN_DB)
	$(call stage,$(FLUSH_NAME)_netlist,SCAN_DB=$(SCAN_DB) SCAN_DIR=$(FLUSH_DIR) $(CHECK_ROAD) scripts/scan_flush.tcl)
	$(call stage,$(FLUSH_NAME)_cells,SCAN_DIR=$(FLUSH_DIR) $(YOSYS) -q -c scripts/scan_flush_cells.tcl)
	$(call stage,$(FLUSH_NAME)_build,verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal \
	  --top-module mrp_scan_flush_tb -Mdir $(FLUSH_DIR)/obj $(FLUSH_SIM))
	$(call stage,$(FLUSH_NAME)_run1,$(FLUSH_RUN) +verilator+seed+1)
	$(call stage,$(FLUSH_NAME)_run2,$(FLUSH_RUN) +verilator+seed+2)
	@grep -h "^SCAN FLUSH\|^flush:" $(LOGS)/$(FLUSH_NAME)_run1.log $(LOGS)/$(FLUSH_NAME)_run2.log

own-checks: latency reset-xstate scan-flush slvt-share outline-check idle-power

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result from the sources to GDS, the whole sign-off run and the own
# checks, on the layout after the clock ECO or on the one that LAYOUT names.
# The own checks run even when sign-off reports misses, and the target fails
# if any of them fails. SIGNOFF_ARGS=--record renews runs/signoff.csv with
# the figures of this run.
SIGNOFF_ARGS ?=

signoff: $(BUILD_DIR)/$(LAYOUT).gds
	$(SIGNOFF) -D layout=$(LAYOUT) $(SIGNOFF_ARGS); status=$$?; $(MAKE) own-checks && exit $$status

# The own deck that sign-off runs (signoff/rules/short_edge_gaps.drc), on
# drawn cases a little inside each rule, which it must mark, and exactly at
# it, which it must pass
check-deck:
	python3 tests/deck/short_edge_gaps.py $(BUILD_DIR)/checks/deck

# CI: the own deck's cases, the bench, mutants and coverage (from RTL freeze on), the flow through
# global placement with its checks, the early sign-off run on that database,
# and the floorplan targets
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/mrp.ci
	$(MAKE) check-deck
	$(MAKE) global TIMING_DRIVEN=0
	$(MAKE) early EARLY_DB=$(BUILD_DIR)/3_1_global.odb
	$(MAKE) check-floorplan PLACED_DB=$(BUILD_DIR)/3_1_global.odb

clean:
	rm -rf $(BUILD_DIR) build/signoff/mrp build/signoff/mrp.early build/signoff/mrp.bench build/signoff/mrp.ci \
	  build/signoff/mrp.idle build/signoff/mrp.eco-spef build/signoff/mrp.eco2-spef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk
