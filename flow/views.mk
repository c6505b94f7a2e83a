# ============================================================================
# views.mk  Hand-off views of the routed block
# ============================================================================

THREADS   ?= 4
BUILD_DIR ?= build/mrp
LAYOUT    ?= 6_ecoclk

VIEWS_DIR    := $(BUILD_DIR)/views
HANDOFF_DB   := $(BUILD_DIR)/$(LAYOUT).odb
SIGNOFF_SPEF ?= build/signoff/mrp/parasitics
VIEW_ROAD    := openroad -exit -no_init -threads $(THREADS)
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift

VIEW_FILES := $(VIEWS_DIR)/mrp.lef $(VIEWS_DIR)/mrp.v $(VIEWS_DIR)/mrp_physical.v \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mrp_$(mode).sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mrp_$(corner).lib $(VIEWS_DIR)/mrp_$(corner).spef) \
              $(VIEWS_DIR)/mrp.gds $(VIEWS_DIR)/pin_order.csv

export BUILD_DIR THREADS

# The Makefile's stage log and time, for a run of this file alone
ifeq ($(origin stage),undefined)
LOGS ?= $(BUILD_DIR)/logs
define stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi
endef
endif

.PHONY: views check-views mean-arrivals hold-correlation sram-paths

views: $(HANDOFF_DB) $(BUILD_DIR)/$(LAYOUT).gds $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Views from the database
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/mrp.lef $(VIEWS_DIR)/mrp.v $(VIEWS_DIR)/mrp_physical.v &: $(HANDOFF_DB) flow/handoff.tcl
	$(call stage,views_abstract,HANDOFF_DB=$(HANDOFF_DB) $(VIEW_ROAD) flow/handoff.tcl)

$(VIEWS_DIR)/pin_order.csv: $(HANDOFF_DB) scripts/pin_order.tcl
	$(call stage,views_pin_order,PIN_ORDER_DB=$(HANDOFF_DB) PIN_ORDER_CSV=$@ $(VIEW_ROAD) scripts/pin_order.tcl)

# The committed pin order is compared with this one in the sign-off run
signoff: $(VIEWS_DIR)/pin_order.csv

$(VIEWS_DIR)/mrp.gds: $(BUILD_DIR)/$(LAYOUT).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Views on the sign-off parasitics
# ----------------------------------------------------------------------------

$(SIGNOFF_SPEF)/%.spef:
	@echo "No sign-off parasitics $@: run make signoff first"; exit 1

$(VIEWS_DIR)/mrp_%.spef: $(SIGNOFF_SPEF)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/mrp_%.sdc: $(HANDOFF_DB) constraints/mrp_%.sdc flow/handoff_sdc.tcl flow/handoff_libraries.tcl \
                         $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef
	$(call stage,views_sdc_$*,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_MODE=$* HANDOFF_SPEF_DIR=$(SIGNOFF_SPEF) \
	  $(VIEW_ROAD) flow/handoff_sdc.tcl)

# Each corner in a session of its own
$(VIEWS_DIR)/mrp_%.lib: $(HANDOFF_DB) $(SIGNOFF_SPEF)/%.spef constraints/mrp_func.sdc flow/handoff_model.tcl \
                         flow/handoff_libraries.tcl
	$(call stage,views_model_$*,HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CORNER=$* HANDOFF_SPEF=$(SIGNOFF_SPEF)/$*.spef \
	  $(VIEW_ROAD) flow/handoff_model.tcl)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(BUILD_DIR)/$(LAYOUT).def

# The clock arrival at the port budgets' reference registers of clk and
# axi_clk at each corner, for the integration notes, each corner in a
# session of its own on its sign-off extraction
mean-arrivals: $(HANDOFF_DB) $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_SPEF)/$(corner).spef)
	@for corner in $(VIEW_CORNERS); do \
	  MEAN_DB=$(HANDOFF_DB) MEAN_CORNER=$$corner MEAN_SPEF=$(SIGNOFF_SPEF)/$$corner.spef \
	    $(VIEW_ROAD) scripts/mean_arrival.tcl > $(BUILD_DIR)/logs/mean_arrival_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/mean_arrival_$$corner.log; exit 1; }; \
	  grep "^Mean arrival" $(BUILD_DIR)/logs/mean_arrival_$$corner.log; \
	done

# FF hold slack of every endpoint in four sessions: on the hold sessions'
# database (5_1_held, its guides), on the final global route (5_1_final, its
# guides), after the hold sessions on that route (5_1_grt, its guides) and
# on the routed layout (its sign-off extraction). The tables show how much
# hold the final global route takes, what the last sessions give back and
# what the extraction takes.
hold-correlation: $(BUILD_DIR)/5_1_held.odb $(BUILD_DIR)/5_1_grt.odb $(HANDOFF_DB) $(SIGNOFF_SPEF)/FF.spef
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for layout in 5_1_held 5_1_final 5_1_grt $(LAYOUT); do \
	  if [ $$layout = $(LAYOUT) ]; then spef=$(SIGNOFF_SPEF)/FF.spef; else spef=; fi; \
	  CORRELATION_DB=$(BUILD_DIR)/$$layout.odb CORRELATION_SPEF=$$spef \
	  CORRELATION_REPORT=$(BUILD_DIR)/reports/hold_FF_$$layout.txt \
	    $(VIEW_ROAD) scripts/hold_correlation.tcl > $(BUILD_DIR)/logs/hold_correlation_$$layout.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/hold_correlation_$$layout.log; exit 1; }; \
	done
	python3 scripts/hold_correlation.py $(BUILD_DIR)/reports/hold_FF_5_1_held.txt $(BUILD_DIR)/reports/hold_FF_5_1_final.txt
	python3 scripts/hold_correlation.py $(BUILD_DIR)/reports/hold_FF_5_1_final.txt $(BUILD_DIR)/reports/hold_FF_5_1_grt.txt
	python3 scripts/hold_correlation.py $(BUILD_DIR)/reports/hold_FF_5_1_grt.txt $(BUILD_DIR)/reports/hold_FF_$(LAYOUT).txt

# The worst SRAM paths at each corner in each mode, each in a session of its
# own on the corner's sign-off extraction: the macros have a typical view
# only, so these figures are estimates and are given apart
sram-paths: $(HANDOFF_DB) $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_SPEF)/$(corner).spef)
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	  SRAM_DB=$(HANDOFF_DB) SRAM_CORNER=$$corner SRAM_MODE=$$mode SRAM_SPEF=$(SIGNOFF_SPEF)/$$corner.spef \
	  SRAM_REPORT=$(BUILD_DIR)/reports/sram_paths_$${corner}_$$mode.txt \
	    $(VIEW_ROAD) scripts/sram_paths.tcl > $(BUILD_DIR)/logs/sram_paths_$${corner}_$$mode.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/logs/sram_paths_$${corner}_$$mode.log; exit 1; }; \
	  grep -v "^#" $(BUILD_DIR)/reports/sram_paths_$${corner}_$$mode.txt; \
	done; done
