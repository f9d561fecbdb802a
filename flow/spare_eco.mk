# ---------------------------------------------------------------------------
# spare_eco.mk   metal-only functional ECO on spare cells
# ---------------------------------------------------------------------------

include tools/spare_eco.mk

# A change is applied to the routed layout of each revision: the consumer's
# into SPARE_ECO_DIR, the automotive one's into SPARE_AUTO_DIR.
SPARE_CHANGE    ?= trial
SPARE_SOURCE    ?= $(PNR_DIR)/6_final.odb
SPARE_SDC       ?= $(CONSUMER_SDC)
SPARE_REPORTS    = $(SPARE_ECO_DIR)/reports
SPARE_LOGS       = $(SPARE_ECO_DIR)/logs
SPARE_PATCH      = eco/$(SPARE_CHANGE)/rtl.patch
SPARE_EDITS      = eco/$(SPARE_CHANGE)/edits.txt
SPARE_EQ_DIR     = $(SPARE_ECO_DIR)/eq

# The change is a patch that is applied to a copy of rtl/.
SPARE_ECO_DIR   ?= $(BUILD)/spare_eco
SPARE_AUTO_DIR  ?= $(BUILD)/spare_eco_auto
SPARE_RTL_DIR    = $(SPARE_ECO_DIR)/rtl
SPARE_RTL_LIST   = $(SPARE_RTL_DIR)/files.f
SPARE_SYNTH_DIR  = $(SPARE_ECO_DIR)/synth
SPARE_DESIGN     = $(SPARE_ECO_DIR)/design.json

.PHONY: spare_eco spare_eco_auto spare_eco_rtl spare_eco_synth spare_eco_plan spare_eco_equiv \
        spare_eco_design spare_eco_signoff spare_eco_picture

# ---------------------------------------------------------------------------
# Changed RTL and its synthesis
# ---------------------------------------------------------------------------

spare_eco_rtl: $(SPARE_RTL_LIST)

# The sub-makes name the copy as RTL_LIST, so the RTL is named here by its
# path.
$(SPARE_RTL_LIST): $(RTL_LIST) $(wildcard rtl/*.sv) $(SPARE_PATCH)
	rm -rf $(SPARE_RTL_DIR)
	mkdir -p $(SPARE_RTL_DIR)
	cp rtl/*.sv $(SPARE_RTL_DIR)/
	patch --no-backup-if-mismatch --forward -s -p1 -d $(SPARE_ECO_DIR) -i $(abspath $(SPARE_PATCH))
	sed -e 's@^rtl/@$(SPARE_RTL_DIR)/@' $(RTL_LIST) > $@.new
	mv -f $@.new $@

$(SPARE_DESIGN): $(DESIGN_JSON) $(SPARE_RTL_LIST)
	sed -e 's@"rtl/@"$(SPARE_RTL_DIR)/@' $(DESIGN_JSON) > $@.new
	mv -f $@.new $@

# The same synthesis as the release, on the changed RTL
spare_eco_synth: $(SPARE_RTL_LIST)
	$(MAKE) --no-print-directory synth RTL_LIST=$(SPARE_RTL_LIST) SYNTH_DIR=$(SPARE_SYNTH_DIR) THREADS=$(THREADS)

spare_eco_design: $(SPARE_DESIGN)

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------

SPARE_VARS   = $(KIT_VARS) ROUTE_ADJUSTMENT ROUTE_TIME_LIMIT RCX_RULES FILL_CELLS SPARE_CHANGE \
               SPARE_ROUTE_OPTIONS SPARE_WIRING_CHECK
SPARE_INPUTS = $(SPARE_SOURCE) $(SPARE_EDITS) flow/spare_eco.tcl tools/pnr.mk tools/spare_eco.mk \
               $(sort $(SPARE_SDC) $(CONSUMER_SDC))

export SPARE_CHANGE SPARE_SOURCE SPARE_ECO_DIR SPARE_REPORTS SPARE_EDITS SPARE_SDC SPARE_ROUTE_OPTIONS \
       SPARE_WIRING_CHECK

spare_eco: $(SPARE_ECO_DIR)/6_final.gds

# The automotive revision takes the same edits on its own routed base, timed
# with its own constraints. The ECO stage's folder is named here by its path,
# so the sub-make keeps every stamp of the base.
spare_eco_auto:
	$(MAKE) --no-print-directory spare_eco SPARE_SOURCE=$(ECO_DIR)/6_final.odb SPARE_ECO_DIR=$(SPARE_AUTO_DIR) \
	    SPARE_SDC=$(ECO_SDC) THREADS=$(THREADS)

$(SPARE_ECO_DIR)/6_final.sum: $(SPARE_INPUTS) pnr_force
	$(call write_stamp,$(SPARE_INPUTS),$(SPARE_VARS))

$(SPARE_ECO_DIR)/6_final.odb: $(SPARE_ECO_DIR)/6_final.sum
	@mkdir -p $(SPARE_REPORTS) $(SPARE_LOGS)
	$(call pnr_run,flow/spare_eco.tcl,$(SPARE_LOGS)/6_spare_eco.log) > /dev/null \
	  || { grep "^spare_eco\|ERROR" $(SPARE_LOGS)/6_spare_eco.log | tail -n 40; exit 1; }
	grep "^spare_eco" $(SPARE_LOGS)/6_spare_eco.log

$(SPARE_ECO_DIR)/6_final.def $(SPARE_ECO_DIR)/6_final.v: $(SPARE_ECO_DIR)/6_final.odb

# The choice of spare cells alone, on the database as it is
spare_eco_plan:
	@mkdir -p $(SPARE_REPORTS) $(SPARE_LOGS)
	SPARE_PLAN_ONLY=1 $(call pnr_run,flow/spare_eco.tcl,$(SPARE_LOGS)/spare_eco_plan.log) > /dev/null \
	  || { grep "^spare_eco\|ERROR" $(SPARE_LOGS)/spare_eco_plan.log | tail -n 40; exit 1; }
	grep "^spare_eco" $(SPARE_LOGS)/spare_eco_plan.log

$(SPARE_ECO_DIR)/6_final_gds.sum: $(SPARE_ECO_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS) pnr_force
	$(call write_stamp,$(SPARE_ECO_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS),$(GDS_VARS))

# The same merge as the consumer GDS
$(SPARE_ECO_DIR)/6_final.gds: $(SPARE_ECO_DIR)/6_final_gds.sum
	python3 flow/gds.py --def $(SPARE_ECO_DIR)/6_final.def --top $(MODULE) \
	    --tech $(LAYOUT_TECH) --map $(LAYER_MAP) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) --out $@.new > $(SPARE_LOGS)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(SPARE_LOGS)/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	tail -n 1 $(SPARE_LOGS)/6_final_gds.log

# The routed picture of the changed layout, drawn as the consumer's
spare_eco_picture: $(SPARE_ECO_DIR)/6_final.def
	PICTURE_DEF=$(SPARE_ECO_DIR)/6_final.def PICTURE_PNG=$(SPARE_ECO_DIR)/6_final_full.png \
	    $(call picture_run,flow/picture.tcl,$(SPARE_LOGS)/final_picture.log)
	convert $(SPARE_ECO_DIR)/6_final_full.png -colors 64 PNG8:$(SPARE_ECO_DIR)/6_final.png

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The ECO netlist against the changed RTL, with the hints of its synthesis.
# SPARE_EQ_NETLIST may name that synthesis instead.
SPARE_EQ_NETLIST ?= $(SPARE_ECO_DIR)/6_final.v

spare_eco_equiv: $(SPARE_RTL_LIST)
	$(MAKE) --no-print-directory equiv RTL_LIST=$(SPARE_RTL_LIST) SYNTH_DIR=$(SPARE_SYNTH_DIR) \
	    NETLIST=$(SPARE_EQ_NETLIST) EQ_DIR=$(SPARE_EQ_DIR) THREADS=$(THREADS)

# ---------------------------------------------------------------------------
# Sign-off of a change that is not shipped
# ---------------------------------------------------------------------------

# The stage, the changed synthesis and the proof, then the checks that a
# metal-only change must pass, and the spare-cell check with the spares
# that the stage took.
SPARE_SIGNOFF_OUT    ?= $(BUILD)/signoff/$(TOP)_$(SPARE_CHANGE)
SPARE_SIGNOFF_CHECKS ?= frozen,equiv,rtl,timing,drc,lvs
SPARE_USED            = $(shell awk 'NR > 1 {print $$4}' $(1)/reports/spare_choice.txt 2>/dev/null)

spare_eco_signoff:
	$(MAKE) --no-print-directory spare_eco spare_eco_synth spare_eco_design spare_eco_equiv THREADS=$(THREADS)
	$(MAKE) --no-print-directory spares OWN_SPARES_FINAL=$(SPARE_ECO_DIR)/6_final.def \
	    OWN_SPARES_USED="$$(awk 'NR > 1 {print $$4}' $(SPARE_REPORTS)/spare_choice.txt | tr '\n' ' ')"
	@mkdir -p $(dir $(SPARE_SIGNOFF_OUT))
	signoff run signoff/$(TOP)_$(SPARE_CHANGE).toml --only $(SPARE_SIGNOFF_CHECKS) --out $(SPARE_SIGNOFF_OUT) \
	    -j $(THREADS) > $(SPARE_SIGNOFF_OUT).log 2>&1 || { grep "^FAIL\|^SIGNOFF" $(SPARE_SIGNOFF_OUT).log; exit 1; }
	grep "^PASS\|^FAIL\|^SIGNOFF" $(SPARE_SIGNOFF_OUT).log
