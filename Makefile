# ---------------------------------------------------------------------------
# Makefile   build and check entry points of npdfe
# ---------------------------------------------------------------------------

THREADS  ?= 8

# ---------------------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------------------

# The released block, with TOP=npdfe_long the long-echo derivative, or with
# TOP=npdfe_fast the 160 MHz speed grade. The other blocks build in folders
# of their own below build/. The derivative's package and top are written
# by rtl/derive_long.py. The speed grade is the released RTL, module npdfe,
# under its own constraints, and only its hand-off views carry the cell
# name npdfe_fast, because the released testbench instantiates npdfe.
TOP ?= npdfe

ifeq ($(TOP),npdfe)
BUILD         := build
MODULE        := npdfe
RTL_LIST      := rtl/files.f
DESIGN_JSON   := design.json
BENCH_DEFINES :=
CLOCK_PERIOD  := 7.5
SDC           := constraints/npdfe.sdc
AUTO_SDC      := constraints/npdfe_auto.sdc
else ifeq ($(TOP),npdfe_long)
BUILD         := build/npdfe_long
MODULE        := npdfe_long
RTL_LIST      := rtl/files_long.f
DESIGN_JSON   := design_long.json
BENCH_DEFINES := NPDFE_LONG
CLOCK_PERIOD  := 7.5
SDC           := constraints/npdfe.sdc
AUTO_SDC      := constraints/npdfe_auto.sdc
else ifeq ($(TOP),npdfe_fast)
BUILD         := build/npdfe_fast
MODULE        := npdfe
RTL_LIST      := rtl/files.f
DESIGN_JSON   := design_fast.json
BENCH_DEFINES :=
CLOCK_PERIOD  := 6.25
SDC           := constraints/npdfe_fast.sdc
AUTO_SDC      := constraints/npdfe_fast_auto.sdc
else
$(error TOP is $(TOP), expected npdfe, npdfe_long or npdfe_fast)
endif

# Every block's constraints read the released file, so it counts as an
# input wherever the block's own file does.
SDC_READS := $(sort $(SDC) constraints/npdfe.sdc)

DESIGN_NAME := $(MODULE)
export DESIGN_NAME
RTL      := $(shell sed -e 's@//.*@@' -e 's/#.*//' $(RTL_LIST) 2>/dev/null)

SYNTH_DIR := $(BUILD)/synth
EQ_DIR    ?= $(BUILD)/eq

# The layouts are built from the synthesis of rtl/, also in the sub-makes
# that synthesize or prove a changed copy under another SYNTH_DIR.
SYNTH_NETLIST := $(BUILD)/synth/$(MODULE).v

include tools/tools.mk
include tools/mutant_proof.mk
-include tools/pnr.mk
-include flow/stages.mk
-include flow/eco.mk
-include flow/spare_eco.mk
-include checks/own.mk
-include checks/views.mk
-include checks/power.mk

# The flow's include may name its last netlist first.
NETLIST ?= $(SYNTH_DIR)/$(MODULE).v

.DEFAULT_GOAL := synth
.PHONY: synth equiv lint ci signoff mutant_proofs mutant_proof mutant_induction unit_reset_copies unit_mbist_copies FORCE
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

synth: $(SYNTH_DIR)/$(MODULE).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_LIST) $(RTL) $(SDC_READS) $(SYNTH_SCRIPT) tools/tools.mk $(SYNTH_VIEWS),$(SYNTH_TOOL_VERSION))

$(SYNTH_DIR)/$(MODULE).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call SYNTH_RUN,$(SYNTH_DIR))

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

equiv: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_DIR)/$(MODULE).v FORCE
	$(call stamp,$(RTL_LIST) $(RTL) $(NETLIST) $(SYNTH_DIR)/$(MODULE).v $(EQUIV_JOB) tools/tools.mk,$(EQUIV_TOOL_VERSION) $(SYNTH_TOOL_VERSION))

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
MUTANTS    ?= 29 90 99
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
# Unit test checks
# ---------------------------------------------------------------------------

# Copies of the FFE bank without the reset of an input register, each of
# which the retimed bank's unit test must fail.
unit_reset_copies:
	bash tests/unit/run_reset_copies.sh $(BUILD)/unit_reset_copies

# Copies of the self-test logic in which a macro's BIST enable can change
# while its clock runs, each of which the self-test unit test must fail.
unit_mbist_copies:
	bash tests/unit/run_mbist_copies.sh $(BUILD)/unit_mbist_copies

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

# Both revisions from the RTL: the consumer layout and the automotive ECO
# on it. The two sign-off runs go side by side, each on half of the
# threads, with the frozen check of the automotive layout against the
# consumer one beside them. The own checks of each revision follow, then
# each revision's views, written from the parasitics of its sign-off run
# and compared with that run's timing. Each stage is redone only when its
# inputs changed, so on a clean checkout this rebuilds everything.
# SIGNOFF_FLAGS passes --release or --record.
SIGNOFF_OUT      ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_AUTO_OUT ?= $(BUILD)/signoff/$(TOP)_auto
SIGNOFF_ECO_OUT  ?= $(BUILD)/signoff/$(TOP)_auto_eco
SIGNOFF_JOBS     ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_FLAGS    ?=
# A prefix that each of the two sign-off runs waits behind, empty here;
# make signoff_blocks sets it to share a few slots among all blocks.
SIGNOFF_SLOT     ?=

signoff:
	$(MAKE) synth gds final_picture eco THREADS=$(THREADS)
	@mkdir -p $(dir $(SIGNOFF_OUT)) $(dir $(SIGNOFF_AUTO_OUT))
	@status=0; \
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT).log 2>&1 & consumer=$$!; \
	$(SIGNOFF_SLOT) signoff run signoff/$(TOP)_auto.toml --out $(SIGNOFF_AUTO_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_AUTO_OUT).log 2>&1 & automotive=$$!; \
	signoff run signoff/$(TOP)_auto_eco.toml --only frozen --out $(SIGNOFF_ECO_OUT) -j 1 \
	    > $(SIGNOFF_ECO_OUT).log 2>&1 || status=1; \
	wait $$consumer || status=1; \
	wait $$automotive || status=1; \
	grep -h "^FAIL\|^ERROR\|^ *fail \|^SIGNOFF" $(SIGNOFF_OUT).log $(SIGNOFF_AUTO_OUT).log $(SIGNOFF_ECO_OUT).log; \
	$(MAKE) own_checks OWN_SIGNOFF_DIRS=$(SIGNOFF_OUT) THREADS=$(THREADS) || status=1; \
	$(MAKE) own_checks_auto ECO_SIGNOFF_OUT=$(SIGNOFF_AUTO_OUT) THREADS=$(THREADS) || status=1; \
	$(MAKE) views views_auto VIEW_SIGNOFF_DIR=$(SIGNOFF_OUT) AUTO_SIGNOFF_DIR=$(SIGNOFF_AUTO_OUT) \
	    THREADS=$(THREADS) || status=1; \
	$(MAKE) views_check VIEWS_CHECK_SIGNOFF=$(SIGNOFF_OUT) THREADS=$(THREADS) || status=1; \
	$(MAKE) views_check_auto VIEWS_CHECK_AUTO_SIGNOFF=$(SIGNOFF_AUTO_OUT) THREADS=$(THREADS) || status=1; \
	exit $$status

# The three blocks side by side, each with a third of the threads: the
# released block in build/, the derivative in build/npdfe_long/ and the
# speed grade in build/npdfe_fast/. Each one's log holds its own make
# signoff. The folders and netlists that the includes export would reach
# the sub-makes through the environment and override their own, so no
# variable of the makefiles is exported to them, here and in make ci,
# which also runs every block.
ifneq ($(filter signoff_blocks ci,$(MAKECMDGOALS)),)
unexport $(foreach variable,$(.VARIABLES),$(if $(filter file,$(origin $(variable))),$(variable)))
endif

BLOCK_THREADS ?= $(shell echo $$(( ($(THREADS) + 2) / 3 )))

# Six sign-off runs side by side took more memory than 47 GB (run
# release51-record, where one was ended by the kernel); one run holds up to
# about 10 GB. So at most SIGNOFF_SLOTS of them run at once, each on its
# share of the threads, and the others wait for a slot.
SIGNOFF_SLOTS      ?= 3
BLOCK_SLOT          = flow/with_slot.sh build/signoff_slots $(SIGNOFF_SLOTS)
BLOCK_SIGNOFF_JOBS  = $(shell echo $$(( $(THREADS) / $(SIGNOFF_SLOTS) > 1 ? $(THREADS) / $(SIGNOFF_SLOTS) : 1 )))

.PHONY: signoff_blocks

signoff_blocks:
	@mkdir -p build/npdfe_long build/npdfe_fast
	@status=0; \
	$(MAKE) --no-print-directory signoff TOP=npdfe THREADS=$(BLOCK_THREADS) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) \
	    SIGNOFF_SLOT="$(BLOCK_SLOT)" SIGNOFF_JOBS=$(BLOCK_SIGNOFF_JOBS) > build/signoff_npdfe.log 2>&1 & released=$$!; \
	$(MAKE) --no-print-directory signoff TOP=npdfe_long THREADS=$(BLOCK_THREADS) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) \
	    SIGNOFF_SLOT="$(BLOCK_SLOT)" SIGNOFF_JOBS=$(BLOCK_SIGNOFF_JOBS) > build/npdfe_long/signoff_npdfe_long.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory signoff TOP=npdfe_fast THREADS=$(BLOCK_THREADS) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) \
	    SIGNOFF_SLOT="$(BLOCK_SLOT)" SIGNOFF_JOBS=$(BLOCK_SIGNOFF_JOBS) > build/npdfe_fast/signoff_npdfe_fast.log 2>&1 & speed_grade=$$!; \
	wait $$released || status=1; \
	wait $$derivative || status=1; \
	wait $$speed_grade || status=1; \
	grep -h "^SIGNOFF\|^OWN\|^views" build/signoff_npdfe.log build/npdfe_long/signoff_npdfe_long.log \
	    build/npdfe_fast/signoff_npdfe_fast.log; \
	exit $$status
