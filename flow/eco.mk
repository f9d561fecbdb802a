# ---------------------------------------------------------------------------
# eco.mk   automotive revision as an ECO on the consumer layout
# ---------------------------------------------------------------------------

include tools/eco.mk

ECO_DIR     ?= $(BUILD)/eco
ECO_REPORTS  = $(ECO_DIR)/reports
ECO_LOGS     = $(ECO_DIR)/logs
ECO_SDC      = $(AUTO_SDC)

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Hold is repaired 20 ps past the automotive uncertainty, because the
# ECO's extraction read the consumer layout's hold within 3 ps of sign-off
# and the new cells' wires are extracted only after routing. Transition is
# repaired 5 % inside the 0.75 ns limit. Setup only has to stay at zero or
# above.
ECO_HOLD_MARGIN  = 0.02
ECO_SLEW_MARGIN  = 5
ECO_SETUP_MARGIN = 0.0

# Hold ends under this slack are listed before and after, by class
ECO_HOLD_REPORT  = 0.6

# ---------------------------------------------------------------------------
# Limits of the change
# ---------------------------------------------------------------------------

# Hold cells are those that hold repair inserts, named hold<N>, and every
# delay cell, into which it also resizes port and repair buffers.
ECO_BUDGET_PCT     = 3
ECO_HOLD_SHARE_PCT = 8
ECO_HOLD_NAMES     = hold[0-9]*
ECO_HOLD_MASTERS   = sg13g2_dlygate*
ECO_FILL           = sg13g2_fill* sg13g2_decap*

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------

ECO_VARS   = $(KIT_VARS) ROUTE_ADJUSTMENT ROUTE_TIME_LIMIT ANTENNA_DIODE ANTENNA_MARGIN RCX_RULES \
             FILL_CELLS ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_REPORT \
             ECO_HOLD_OPTIONS ECO_SETUP_OPTIONS
ECO_INPUTS = $(PNR_DIR)/6_final.odb flow/eco.tcl tools/pnr.mk tools/eco.mk $(ECO_SDC) $(CONSUMER_SDC) \
             $(filter-out $(ECO_SDC) $(CONSUMER_SDC),constraints/npdfe_auto.sdc constraints/npdfe.sdc)

export ECO_DIR ECO_REPORTS ECO_SDC ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_REPORT \
       ECO_HOLD_OPTIONS ECO_SETUP_OPTIONS

.PHONY: eco eco_count own_checks_auto

eco: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.sum: $(ECO_INPUTS) pnr_force
	$(call write_stamp,$(ECO_INPUTS),$(ECO_VARS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sum
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_SOURCE_DIR=$(PNR_DIR) $(call pnr_run,flow/eco.tcl,$(ECO_LOGS)/6_eco.log)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final_gds.sum: $(ECO_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS) pnr_force
	$(call write_stamp,$(ECO_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS),$(GDS_VARS))

# The same merge as the consumer GDS
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final_gds.sum
	python3 flow/gds.py --def $(ECO_DIR)/6_final.def --top $(MODULE) \
	    --tech $(LAYOUT_TECH) --map $(LAYER_MAP) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) --out $@.new > $(ECO_LOGS)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	tail -n 1 $(ECO_LOGS)/6_final_gds.log

# ---------------------------------------------------------------------------
# Stop on a negative endpoint
# ---------------------------------------------------------------------------

# The stage keeps its database only with setup WNS at zero or above. This
# target runs it once more with one output bounded far below its path, and
# passes only when the stage stops on that endpoint.
ECO_SEED_DIR ?= $(BUILD)/eco_seed

.PHONY: eco_stop_check

eco_stop_check: $(PNR_DIR)/6_final.odb
	@rm -rf $(ECO_SEED_DIR)
	@mkdir -p $(ECO_SEED_DIR)
	@printf '%s\n' 'source $(AUTO_SDC)' \
	    '# Seeded miss: out_data[0] bounded to 1.0 ns against its 3.4 ns output delay' \
	    'if {$$::SIGNOFF_MODE eq "func"} { set_max_delay 1.0 -to [get_ports {out_data[0]}] }' \
	    > $(ECO_SEED_DIR)/seed.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_SEED_DIR)/6_final.odb \
	    ECO_DIR=$(ECO_SEED_DIR) ECO_SDC=$(ECO_SEED_DIR)/seed.sdc > $(ECO_SEED_DIR)/make.log 2>&1; then \
	  echo "eco_stop_check: FAIL, the stage kept a database with the seeded negative endpoint"; exit 1; \
	fi
	@grep -h "eco: setup WNS" $(ECO_SEED_DIR)/logs/6_eco.log
	@if grep -q "eco: .*setup WNS is -" $(ECO_SEED_DIR)/logs/6_eco.log \
	    && [ ! -f $(ECO_SEED_DIR)/6_final.odb ]; then \
	  echo "eco_stop_check: PASS, the stage stopped on the seeded negative endpoint"; \
	else \
	  echo "eco_stop_check: FAIL, the stage did not stop on setup"; tail -n 5 $(ECO_SEED_DIR)/logs/6_eco.log; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Change count
# ---------------------------------------------------------------------------

ECO_COUNT_CONSUMER ?= $(PNR_DIR)/6_final.def
ECO_COUNT_DEF      ?= $(ECO_DIR)/6_final.def

eco_count:
	python3 checks/eco_count.py --consumer $(ECO_COUNT_CONSUMER) --eco $(ECO_COUNT_DEF) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --fill $(foreach fill,$(ECO_FILL),'$(fill)') \
	    --hold-names '$(ECO_HOLD_NAMES)' --hold-masters '$(ECO_HOLD_MASTERS)' \
	    --hold-before $(ECO_REPORTS)/eco_hold_consumer.txt --hold-after $(ECO_REPORTS)/eco_hold_eco.txt \
	    --hold-margin $(ECO_HOLD_MARGIN) \
	    --budget-pct $(ECO_BUDGET_PCT) --hold-share-pct $(ECO_HOLD_SHARE_PCT)

# ---------------------------------------------------------------------------
# Own checks on the ECO layout
# ---------------------------------------------------------------------------

# The checks of own.mk, run on an automotive layout folder with the
# automotive constraints and the extraction of the automotive sign-off, then
# the change count.
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_auto
ECO_OWN_DIR     ?= $(BUILD)/own_checks_auto
ECO_OWN_PNR_DIR ?= $(ECO_DIR)

own_checks_auto:
	@status=0; \
	for check in scan_shift xcheck utilization clock_tree clock_gates idle_power auto_count spares; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_PNR_DIR=$(ECO_OWN_PNR_DIR) \
	    OWN_DIR=$(ECO_OWN_DIR) OWN_REVISION=automotive SDC=$(ECO_SDC) SDC_FILE=$(ECO_SDC) \
	    OWN_SIGNOFF_DIRS=$(ECO_SIGNOFF_OUT) || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_count || status=1; \
	exit $$status
