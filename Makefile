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

# The layouts of release 1.2 are release 1.1's with one change in the metal
# layers. Their base layers are built from the RTL of release 1.1, which is
# rtl/ with the change's patch taken out.
RELEASE_CHANGE := lock_lost
BASE_DIR       := $(BUILD)/base
BASE_RTL_LIST  := $(BASE_DIR)/files.f
BASE_SYNTH_DIR := $(BASE_DIR)/synth
BASE_PATCH     := eco/$(RELEASE_CHANGE)/rtl.patch
BASE_SUMS      := eco/$(RELEASE_CHANGE)/base.sha256
SYNTH_NETLIST  := $(BASE_SYNTH_DIR)/$(TOP).v

# The layouts of the release, and the views and checks that read them
RELEASE_DIR      := $(BUILD)/$(RELEASE_CHANGE)
RELEASE_AUTO_DIR := $(BUILD)/$(RELEASE_CHANGE)_auto
VIEW_PNR_DIR     := $(RELEASE_DIR)
AUTO_PNR_DIR     := $(RELEASE_AUTO_DIR)

include tools/tools.mk
include tools/mutant_proof.mk
-include tools/pnr.mk
-include flow/stages.mk
-include flow/eco.mk
-include flow/spare_eco.mk
-include checks/own.mk
-include checks/views.mk

# The flow's include may name its last netlist first.
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

.DEFAULT_GOAL := synth
.PHONY: synth equiv lint ci signoff mutant_proofs mutant_proof mutant_induction FORCE \
        base_rtl base_synth base_equiv base_layout_check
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
# Base of release 1.1
# ---------------------------------------------------------------------------

# The copy must equal the RTL of release 1.1 file by file, the file list
# included, or the base layers would not be those of that release.
base_rtl: $(BASE_RTL_LIST)

$(BASE_RTL_LIST): rtl/files.f $(RTL) $(BASE_PATCH) $(BASE_SUMS)
	rm -rf $(BASE_DIR)/rtl
	mkdir -p $(BASE_DIR)/rtl
	cp rtl/files.f $(RTL) $(BASE_DIR)/rtl/
	patch -R --no-backup-if-mismatch -s -p1 -d $(BASE_DIR) -i $(abspath $(BASE_PATCH))
	cd $(BASE_DIR)/rtl && sha256sum --quiet --strict -c $(abspath $(BASE_SUMS))
	test "$$(ls $(BASE_DIR)/rtl | sort)" = "$$(awk '{print $$2}' $(BASE_SUMS) | sort)"
	sed -e 's@^rtl/@$(BASE_DIR)/rtl/@' rtl/files.f > $@.new
	mv -f $@.new $@

base_synth: $(BASE_RTL_LIST)
	$(MAKE) --no-print-directory synth RTL_LIST=$(BASE_RTL_LIST) SYNTH_DIR=$(BASE_SYNTH_DIR) THREADS=$(THREADS)

# The sub-make that synthesizes the base has its own rule for the netlist.
ifneq ($(SYNTH_DIR),$(BASE_SYNTH_DIR))
$(BASE_SYNTH_DIR)/$(TOP).v: base_synth ;
endif

# The placed or routed base netlist against the RTL of release 1.1
base_equiv: $(BASE_RTL_LIST) $(BASE_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory equiv RTL_LIST=$(BASE_RTL_LIST) SYNTH_DIR=$(BASE_SYNTH_DIR) \
	    EQ_DIR=$(BASE_DIR)/eq NETLIST=$(NETLIST) THREADS=$(THREADS)

# The rebuilt base layouts must be release 1.1's, DEF for DEF, at the
# thread count of its release run.
BASE_LAYOUT_SUMS := eco/$(RELEASE_CHANGE)/base_layout.sha256

base_layout_check:
	sha256sum --strict -c $(BASE_LAYOUT_SUMS)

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
# Mutant proofs
# ---------------------------------------------------------------------------

# Survivors of the mutation check, each a patch in tests/mutants, proved
# equal to the RTL from reset on a patched copy. Anything short of a full
# proof fails.
MUTANTS    ?= 29 90
MUTANT_DIR := $(BUILD)/mutants

mutant_proofs:
	bash tests/mutants/prove.sh $(MUTANT_DIR) $(MUTANTS)

# Sequential equivalence of the copy against the RTL at one level. A level
# that the RTL lacks is a top in tests/mutants, read after the RTL by both.
mutant_proof:
	test -n "$(MUTANT_WORK)" && test -n "$(MUTANT_TOP)" && test -n "$(MUTANT_CLOCKS)" && test -n "$(MUTANT_RESETS)"
	rm -rf $(MUTANT_WORK)/in
	mkdir -p $(MUTANT_WORK)/in
	$(call MUTANT_REFERENCE,$(MUTANT_TOP),$(RTL_LIST) $(MUTANT_LEVEL),$(MUTANT_WORK)/in/reference.v) \
	  > $(MUTANT_WORK)/reference.log 2>&1 || { tail -n 20 $(MUTANT_WORK)/reference.log; exit 1; }
	cd $(MUTANT_WORK) && $(call MUTANT_GATES,$(MUTANT_TOP),$(RTL_LIST) $(abspath $(MUTANT_LEVEL)),in/mutant.gates.v,$(MUTANT_RESETS)) \
	  > gates.log 2>&1 || { tail -n 20 gates.log; exit 1; }
	$(call MUTANT_PROOF_RUN,$(MUTANT_WORK),$(MUTANT_TOP),$(MUTANT_CLOCKS),$(MUTANT_RESETS))

# Induction over the top with the mutated module beside the original on
# the same inputs. These units are left out and their outputs are free, so
# the proof holds whatever they do.
MUTANT_FREE  := npdfe_writer npdfe_sram_sp npdfe_sram_tp npdfe_ffe_bank npdfe_tap_update \
                npdfe_training npdfe_ahb npdfe_cdc
MUTANT_DEPTH := 3

MUTANT_READ = \
	read_slang --top $(MUTANT_TOP) --ignore-timing --ignore-assertions -DFUNCTIONAL \
	  $(foreach unit,$(MUTANT_FREE),--blackboxed-module $(unit)) $(RTL) tests/mutants/clock_gate.sv \
	  $(MUTANT_WORK)/shadow.sv $(MUTANT_INVARIANTS) $(KIT_SRAM_MODEL); \
	hierarchy -top $(MUTANT_TOP); proc; delete $(foreach unit,$(MUTANT_FREE),t:$(unit)); opt_clean; \
	write_rtlil $(MUTANT_WORK)/read.il

mutant_induction:
	test -n "$(MUTANT_WORK)" && test -n "$(MUTANT_MODULE)" && test -n "$(MUTANT_INVARIANTS)"
	python3 tests/mutants/harness.py shadow --module $(MUTANT_MODULE) --instance $(MUTANT_INSTANCE) \
	  --top $(MUTANT_TOP) --mutant $(MUTANT_WORK)/rtl/$(MUTANT_MODULE).sv --changed $(MUTANT_CHANGED) \
	  -o $(MUTANT_WORK)/shadow.sv
	yosys -q -l $(MUTANT_WORK)/read.log -p '$(MUTANT_READ)'
	python3 tests/mutants/harness.py enables --top $(MUTANT_TOP) $(MUTANT_WORK)/read.il $(MUTANT_WORK)/proof.il
	python3 tests/mutants/harness.py job --top $(MUTANT_TOP) --depth $(MUTANT_DEPTH) $(MUTANT_WORK)/proof.il \
	  -o $(MUTANT_WORK)/proof.sby
	rm -rf $(MUTANT_WORK)/proof
	cd $(MUTANT_WORK) && { sby -f proof.sby > sby.log 2>&1; grep -h "summary: [^E]\|DONE" sby.log; }
	cd $(MUTANT_WORK) && for trace in proof/engine_*/trace*.vcd; do \
	  test -f $$trace && echo "$$trace:" && python3 $(CURDIR)/tests/mutants/harness.py failed $$trace; \
	done; grep -q "DONE (PASS, rc=0)" sby.log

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

# Both revisions of release 1.2: the base layers of each rebuilt and held to
# release 1.1's DEF, and the change made on each. The two sign-off runs go
# side by side, each on half of the threads, with the frozen check of the
# automotive layout against the consumer one beside them. The own checks of
# each revision and the mask lists follow, then each revision's views,
# written from the parasitics of its sign-off run and compared with that
# run's timing. Each stage is redone
# only when its inputs changed, so on a clean checkout this rebuilds
# everything. SIGNOFF_FLAGS passes --release or --record.
SIGNOFF_OUT      ?= $(BUILD)/signoff/npdfe
SIGNOFF_AUTO_OUT ?= $(BUILD)/signoff/npdfe_auto
SIGNOFF_ECO_OUT  ?= $(BUILD)/signoff/npdfe_auto_eco
SIGNOFF_JOBS     ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FLAGS    ?=
RELEASE_USED      = $$(awk 'NR > 1 {print $$4}' $(1)/reports/spare_choice.txt | tr '\n' ' ')

signoff:
	$(MAKE) synth gds eco THREADS=$(THREADS)
	$(MAKE) base_layout_check
	$(MAKE) spare_eco spare_eco_auto spare_eco_picture THREADS=$(THREADS)
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_AUTO_OUT))
	@status=0; \
	signoff run signoff/npdfe.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT).log 2>&1 & consumer=$$!; \
	signoff run signoff/npdfe_auto.toml --out $(SIGNOFF_AUTO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_AUTO_OUT).log 2>&1 & automotive=$$!; \
	signoff run signoff/npdfe_auto_eco.toml --only frozen --out $(SIGNOFF_ECO_OUT) -j 1 \
	    > $(SIGNOFF_ECO_OUT).log 2>&1 || status=1; \
	wait $$consumer || status=1; \
	wait $$automotive || status=1; \
	grep -h "^FAIL\|^ERROR\|^ *fail \|^SIGNOFF" $(SIGNOFF_OUT).log $(SIGNOFF_AUTO_OUT).log $(SIGNOFF_ECO_OUT).log; \
	$(MAKE) own_checks OWN_PNR_DIR=$(RELEASE_DIR) OWN_SIGNOFF_DIRS=$(SIGNOFF_OUT) \
	    OWN_SPARES_USED="$(call RELEASE_USED,$(RELEASE_DIR))" THREADS=$(THREADS) || status=1; \
	$(MAKE) own_checks_auto ECO_OWN_PNR_DIR=$(RELEASE_AUTO_DIR) ECO_SIGNOFF_OUT=$(SIGNOFF_AUTO_OUT) \
	    ECO_COUNT_CONSUMER=$(RELEASE_DIR)/6_final.def ECO_COUNT_DEF=$(RELEASE_AUTO_DIR)/6_final.def \
	    OWN_SPARES_USED="$(call RELEASE_USED,$(RELEASE_AUTO_DIR))" THREADS=$(THREADS) || status=1; \
	$(MAKE) gds_xor GDS_XOR_BASE=$(PNR_DIR)/6_final.gds GDS_XOR_NEW=$(RELEASE_DIR)/6_final.gds \
	    GDS_XOR_REPORT=$(RELEASE_DIR)/reports/masks.txt THREADS=$(THREADS) || status=1; \
	$(MAKE) gds_xor GDS_XOR_BASE=$(ECO_DIR)/6_final.gds GDS_XOR_NEW=$(RELEASE_AUTO_DIR)/6_final.gds \
	    GDS_XOR_REPORT=$(RELEASE_AUTO_DIR)/reports/masks.txt THREADS=$(THREADS) || status=1; \
	$(MAKE) views views_auto VIEW_SIGNOFF_DIR=$(SIGNOFF_OUT) AUTO_SIGNOFF_DIR=$(SIGNOFF_AUTO_OUT) \
	    THREADS=$(THREADS) || status=1; \
	$(MAKE) views_check VIEWS_CHECK_SIGNOFF=$(SIGNOFF_OUT) THREADS=$(THREADS) || status=1; \
	$(MAKE) views_check_auto VIEWS_CHECK_AUTO_SIGNOFF=$(SIGNOFF_AUTO_OUT) THREADS=$(THREADS) || status=1; \
	exit $$status
