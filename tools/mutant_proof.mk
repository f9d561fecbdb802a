# ---------------------------------------------------------------------------
# mutant_proof.mk   equivalence proof of a mutated RTL copy
# ---------------------------------------------------------------------------

MUTANT_JOB  := tools/mutant_proof.yml
MUTANT_LIBS := $(KIT_CELL_SLOW) $(KIT_SRAM_SLOW)

# The reference is the RTL as read, in word cells.
# $(1): top, $(2): file list, $(3): output
MUTANT_REFERENCE = \
	gatesyn ref --top $(1) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --ignore-assertions \
	--threads $(THREADS) -o $(3) -f $(2)

# The mutant is read by synthesis down to generic gates, before any mapping
# or optimisation of bits, with every register kept at its polarity.
# $(1): top, $(2): file list, $(3): output, $(4): resets
MUTANT_GATES = \
	gatesyn --top $(1) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) $(foreach reset,$(4),--reset $(reset)) \
	--registers keep --same-polarity --provable --ignore-assertions --threads $(THREADS) \
	--dump blast=$(3) --stop-after blast -f $(2)

# eqcheck keeps more threads busy than the job names (six cores at
# threads: 4), so it is pinned to THREADS cores.
# $(1): run folder, $(2): top, $(3): clocks, $(4): resets
MUTANT_PROOF_RUN = \
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach clock,$(3),'$(clock)'))|" \
	    -e "s|@RESETS@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach reset,$(4),$(reset):0)))|" \
	    $(MUTANT_JOB) > $(1)/job.yml \
	&& cd -P $(1) && { taskset -c 0-$$(($(THREADS) - 1)) eqcheck --config job.yml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict\|Found difference" eqcheck.out; \
	test $$status -eq 0 && grep -q '"verdict": *"EQUIVALENT"' report.json; }
