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
.PHONY: synth equiv lint ci signoff signoff_auto FORCE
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

# The whole build from synthesis to GDS and the views, then the sign-off
# command and the own checks. Each stage is redone only when its inputs
# changed, so on a clean checkout this rebuilds everything.
SIGNOFF_OUT ?= $(BUILD)/signoff/npdfe

signoff:
	$(MAKE) synth gds final_picture views THREADS=$(THREADS)
	signoff run signoff/npdfe.toml --out $(SIGNOFF_OUT) -j $(THREADS)
	$(MAKE) own_checks OWN_SIGNOFF_DIRS=$(SIGNOFF_OUT) THREADS=$(THREADS)

# The automotive revision: the consumer layout as above, its ECO, the
# sign-off command on the ECO and the own checks on the ECO layout.
SIGNOFF_AUTO_OUT ?= $(BUILD)/signoff/npdfe_auto

signoff_auto:
	$(MAKE) synth gds THREADS=$(THREADS)
	$(MAKE) eco views_auto THREADS=$(THREADS)
	signoff run signoff/npdfe_auto.toml --out $(SIGNOFF_AUTO_OUT) -j $(THREADS)
	$(MAKE) own_checks_auto ECO_SIGNOFF_OUT=$(SIGNOFF_AUTO_OUT) THREADS=$(THREADS)
