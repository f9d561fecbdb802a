# ---------------------------------------------------------------------------
# tools.mk   synthesis, equivalence and simulator invocations
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_SLOW  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_SRAM_SLOW  := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
KIT_TECH_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF   := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_CELL_MODEL := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODEL := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The SDC sources the port-budget procs from the sign-off installation when
# it is read outside sign-off (synthesis, layout).
SIGNOFF_HOME       := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
SIGNOFF_SDC_HELPER := $(SIGNOFF_HOME)/sdc.tcl
export SIGNOFF_SDC_HELPER

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT       := tools/synth.tcl
SYNTH_VIEWS        := $(KIT_CELL_SLOW) $(KIT_SRAM_SLOW) $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)

# $(1): output folder
SYNTH_RUN = \
	SYNTH_OUT=$(1) SYNTH_TOP=$(MODULE) SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(SDC) \
	SYNTH_CELL_LIB="$(KIT_CELL_SLOW)" SYNTH_MACRO_LIBS="$(KIT_SRAM_SLOW)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEF)" THREADS=$(THREADS) \
	gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	&& grep -h "FLOW-040\|SEQ-011\|^synth.tcl:" $(1)/synth.log \
	|| { tail -n 30 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------------------
# Lint
# ---------------------------------------------------------------------------

# The kit's SRAM models are read as trusted files. Its cell models hold
# primitives that lint can't build, so the clock gate, the only cell that
# the RTL places, gets a port-only stub.
LINT_RUN = \
	mkdir -p $(BUILD)/lint \
	&& printf 'module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);\nendmodule\n' \
	   > $(BUILD)/lint/cells.v \
	&& gatesyn lint --top $(MODULE) --rules chip --threads $(THREADS) --empty-blackboxes \
	   --ours $(BUILD)/lint/cells.v $(foreach model,$(KIT_SRAM_MODEL),--ours $(model)) \
	   -f $(RTL_LIST)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_TOOL_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_JOB          := tools/eqcheck.yml

# $(1): reference file
EQUIV_REFERENCE = \
	gatesyn ref --top $(MODULE) --lib $(KIT_CELL_SLOW) $(foreach lib,$(KIT_SRAM_SLOW),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) -o $(1) -f $(RTL_LIST)

# Scan outputs are not compared: the netlist's own copy keeps them as wires.
# $(1): netlist, $(2): copy
EQUIV_NETLIST = \
	perl -0pe 's/(\bmodule\s+$(MODULE)\s*\([^;]*?)\s*,?\s*\bscan_out\b\s*(,?)/$$1$$2/s; \
	           s/^(\s*)output(\s+\[7:0\]\s*scan_out\s*;)/$$1wire$$2/m' $(1) > $(2)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_CELL_SLOW) $(KIT_SRAM_SLOW),'$(lib)'))

# eqcheck refuses paths through a link, and build/ is one: the job runs in
# the physical folder, with its inputs in in/ below it.
# $(1): run folder
EQUIV_RUN = \
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@TOP@|$(MODULE)|g' -e 's|@THREADS@|$(THREADS)|' \
	    $(EQUIV_JOB) > $(1)/job.yml \
	&& cd -P $(1) && { eqcheck --config job.yml > eqcheck.out 2>&1; status=$$?; \
	tail -n 20 eqcheck.out; exit $$status; }

# ---------------------------------------------------------------------------
# Simulator
# ---------------------------------------------------------------------------

SIM_TOOL_VERSION := $(shell poppy --version 2>/dev/null)

# $(1): file list, $(2): top, $(3): seed, $(4): plusargs
SIM_RUN = poppy sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# Gate level: kit models without timing.
# $(1): netlist, $(2): bench file list, $(3): top, $(4): seed, $(5): plusargs
SIM_NETLIST_RUN = \
	poppy sim --threads $(THREADS) -nospecify $(KIT_CELL_MODEL) $(KIT_SRAM_MODEL) $(1) \
	-f $(2) --top $(3) --seed $(4) $(5)
