# ---------------------------------------------------------------------------
# Makefile   build and check entry points of npdfe
# ---------------------------------------------------------------------------

TOP      := npdfe
THREADS  ?= 8
BUILD    := build
RTL_LIST := rtl/files.f
RTL      := $(shell sed -e 's@//.*@@' -e 's/#.*//' $(RTL_LIST) 2>/dev/null)
SDC      := constraints/npdfe.sdc

SYNTH_DIR := $(BUILD)/synth
EQ_DIR    ?= $(BUILD)/eq

include tools/tools.mk
-include tools/pnr.mk
-include flow/stages.mk
-include flow/eco.mk
-include checks/own.mk

# The flow's include may name its last netlist first.
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

.DEFAULT_GOAL := synth
.PHONY: synth equiv lint ci signoff FORCE
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# the stamp holds their hashes and is rewritten only when these differ.
# $(1): input files, $(2): settings and versions that also count
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_VIEWS),$(SYNTH_TOOL_VERSION))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call SYNTH_RUN,$(SYNTH_DIR))

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

equiv: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(RTL_LIST) $(RTL) $(NETLIST) $(SYNTH_DIR)/$(TOP).v $(EQUIV_JOB) tools/tools.mk,$(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $@ $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	$(call EQUIV_REFERENCE,$(EQ_DIR)/in/reference.v) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	$(call EQUIV_NETLIST,$(NETLIST),$(EQ_DIR)/in/netlist.v)
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	$(call EQUIV_RUN,$(EQ_DIR))
	touch $@

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

lint:
	$(LINT_RUN)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) bash tests/run_ci.sh

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Both revisions from synthesis to GDS and their views, the consumer's
# layout first and then the ECO on it. The two sign-off runs go side by
# side, each on half of the threads, and the own checks of each follow.
# Each stage is redone only when its inputs changed, so on a clean checkout
# this rebuilds everything. SIGNOFF_FLAGS passes --release or --record.
SIGNOFF_OUT      ?= $(BUILD)/signoff/npdfe
SIGNOFF_AUTO_OUT ?= $(BUILD)/signoff/npdfe_auto
SIGNOFF_JOBS     ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FLAGS    ?=

signoff:
	$(MAKE) synth gds final_picture views eco views_auto THREADS=$(THREADS)
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_AUTO_OUT))
	@status=0; \
	signoff run signoff/npdfe.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT).log 2>&1 & consumer=$$!; \
	signoff run signoff/npdfe_auto.toml --out $(SIGNOFF_AUTO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_AUTO_OUT).log 2>&1 & automotive=$$!; \
	wait $$consumer || status=1; \
	wait $$automotive || status=1; \
	grep -h "^FAIL\|^ *fail \|^SIGNOFF" $(SIGNOFF_OUT).log $(SIGNOFF_AUTO_OUT).log; \
	$(MAKE) own_checks OWN_SIGNOFF_DIRS=$(SIGNOFF_OUT) THREADS=$(THREADS) || status=1; \
	$(MAKE) own_checks_auto ECO_SIGNOFF_OUT=$(SIGNOFF_AUTO_OUT) THREADS=$(THREADS) || status=1; \
	exit $$status
