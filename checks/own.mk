# ---------------------------------------------------------------------------
# own.mk   the project's own checks beside sign-off
# ---------------------------------------------------------------------------

include tools/own_checks.mk

OWN_DIR = $(BUILD)/own_checks

# Sign-off leaves its extraction in its output folder (build/signoff/NAME,
# or the folder given with --out), and the newest of a corner is taken. A
# check uses it only when it covers every net of the database in full.
OWN_SIGNOFF_DIRS ?= $(wildcard $(BUILD)/so* $(BUILD)/signoff/*)
OWN_SPEF_FILES   = $(wildcard $(foreach dir,$(OWN_SIGNOFF_DIRS),$(dir)/parasitics/$(1)_*.spef))
OWN_SPEF         = $(if $(OWN_SPEF_FILES),$(firstword $(shell ls -t $(OWN_SPEF_FILES))))

# The layout folder, the consumer's unless the ECO's is given
OWN_PNR_DIR ?= $(PNR_DIR)

# The latest database, and the latest routed one
OWN_DB        = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 2_place,$(OWN_PNR_DIR)/$(stage).odb)) \
                  $(OWN_PNR_DIR)/6_final.odb)
OWN_ROUTED_DB = $(firstword $(wildcard $(OWN_PNR_DIR)/6_final.odb $(OWN_PNR_DIR)/5_route.odb) \
                  $(OWN_PNR_DIR)/6_final.odb)

.PHONY: own_checks scan_shift xcheck utilization clock_tree clock_gates idle_power auto_count spares gds_xor \
        gds_xor_auto

own_checks:
	@status=0; \
	for check in scan_shift xcheck utilization clock_tree clock_gates idle_power auto_count spares; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The final netlist once it exists, else the placed one
OWN_LAYOUT_NETLIST = $(firstword $(wildcard $(OWN_PNR_DIR)/6_final.v) $(OWN_PNR_DIR)/2_place.v)

scan_shift:
	python3 checks/scan_shift.py --netlist $(OWN_LAYOUT_NETLIST) --liberty $(firstword $(SLOW_LIBS)) \
	    --chains $(SCAN_CHAINS) --hclk-chain $(SCAN_HCLK_CHAIN) --bench tests/scan/scan_shift_tb.sv \
	    --simulator '$(OWN_SIM_RANDOM)' --seeds 1 2 --work $(OWN_DIR)/scan_shift

# ---------------------------------------------------------------------------
# Unknown outputs
# ---------------------------------------------------------------------------

xcheck:
	python3 checks/xcheck.py --design 'rtl=-f $(RTL_LIST)' --design synthesized=$(SYNTH_DIR)/$(MODULE).v \
	    --design layout=$(OWN_LAYOUT_NETLIST) --bench tests/xcheck/npdfe_xcheck_tb.sv \
	    --simulator '$(OWN_SIM_UNKNOWN)' --seeds 1 2 3 --work $(OWN_DIR)/xcheck

# ---------------------------------------------------------------------------
# Utilization and clock tree
# ---------------------------------------------------------------------------

# Each outline was sized for 52 % at the final cell area of the block's
# first full pass and frozen with its RTL. Two points above leave room for
# the spread of the growth estimate. The released block keeps its frozen
# outline with fewer cells, so only the derivative, sized at its own RTL
# freeze, and the speed grade, which fills the released outline with its
# own cells, are also held two points below.
OWN_UTILIZATION                  = 52
OWN_UTILIZATION_TOLERANCE        = 2
OWN_UTILIZATION_FLOOR_npdfe      =
OWN_UTILIZATION_FLOOR_npdfe_long = 2
OWN_UTILIZATION_FLOOR_npdfe_fast = 2
OWN_UTILIZATION_FLOOR            = $(OWN_UTILIZATION_FLOOR_$(TOP))
OWN_SKEW_LIMIT            = 0.6
OWN_INSERTION_LIMIT       = 2.7

# The figures and the verdict of a database script, without the tool's notes
OWN_LOG_LINES = grep -v -e '^read ' -e '^wrote ' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING'

utilization:
	@mkdir -p $(OWN_DIR)
	@OWN_DB=$(OWN_DB) OWN_UTILIZATION=$(OWN_UTILIZATION) \
	OWN_UTILIZATION_TOLERANCE=$(OWN_UTILIZATION_TOLERANCE) OWN_UTILIZATION_FLOOR='$(OWN_UTILIZATION_FLOOR)' \
	    $(call pnr_run,checks/utilization.tcl,$(OWN_DIR)/utilization.log) > /dev/null; \
	status=$$?; $(OWN_LOG_LINES) $(OWN_DIR)/utilization.log; exit $$status

clock_tree:
	@mkdir -p $(OWN_DIR)
	@OWN_DB=$(OWN_DB) OWN_SPEF_SLOW=$(call OWN_SPEF,slow) OWN_WORK=$(OWN_DIR) OWN_SKEW_LIMIT=$(OWN_SKEW_LIMIT) \
	OWN_INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) \
	    $(call pnr_run,checks/clock_tree.tcl,$(OWN_DIR)/clock_tree.log) > /dev/null; \
	status=$$?; $(OWN_LOG_LINES) $(OWN_DIR)/clock_tree.log; exit $$status

# ---------------------------------------------------------------------------
# Clock-gate enables
# ---------------------------------------------------------------------------

# Setup and hold at the enable and test pin of every clock gate of the final
# netlist, in both modes at both corners, as sign-off timed them: the netlist
# that it exported, its SPEF of the corner and the revision's SDC, one
# session a mode and corner. The newest run among OWN_SIGNOFF_DIRS that read
# this layout's DEF is taken. A negative slack, an enable that nothing times
# or a gate without a row fails.
OWN_REVISION    ?= consumer
OWN_GATES_MODES  = func shift
OWN_GATES_JOBS   = $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
OWN_GATES_TOOL   = sta -no_init -no_splash -threads 1 -exit {script}
OWN_GATES_DIR    = $(OWN_DIR)/clock_gates

clock_gates:
	python3 checks/clock_gates.py --top $(MODULE) --revision $(OWN_REVISION) --netlist $(OWN_PNR_DIR)/6_final.v \
	    --def $(OWN_PNR_DIR)/6_final.def --signoff $(or $(OWN_SIGNOFF_DIRS),$(BUILD)/signoff/$(TOP)) \
	    --sdc $(SDC) --modes $(OWN_GATES_MODES) --slow-corner $(SLOW_CORNER) --fast-corner $(FAST_CORNER) \
	    --slow-libs '$(SLOW_LIBS)' --fast-libs '$(FAST_LIBS)' \
	    --tool '$(OWN_GATES_TOOL)' --script checks/clock_gates.tcl --jobs $(OWN_GATES_JOBS) \
	    --work $(OWN_GATES_DIR) --table $(OWN_GATES_DIR)/table.txt --excerpt $(OWN_GATES_DIR)/excerpt.txt

# ---------------------------------------------------------------------------
# Idle power
# ---------------------------------------------------------------------------

# Until the final netlist exists, the synthesized one gives an estimate
# without wires or clock tree. Power is taken with the open timer that
# sign-off uses, because the layout tool gave the flops about 30 % less
# internal power than that timer on the same activity.
OWN_FINAL       = $(wildcard $(OWN_PNR_DIR)/6_final.v)
OWN_POWER_TOOL  = sta -no_init -no_splash {script}
OWN_POWER_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
OWN_IDLE_LIMIT  = 15
OWN_BENCH       = tb/npdfe_tb_pkg.sv tb/npdfe_tb_checks.sv tb/npdfe_tb.sv

idle_power:
	python3 checks/idle_power.py --top $(MODULE) \
	    $(if $(OWN_FINAL),--netlist $(OWN_PNR_DIR)/6_final.v --spef '$(call OWN_SPEF,typ)' \
	        --label 'final netlist', \
	      --netlist $(SYNTH_DIR)/$(MODULE).v --label 'estimate on the synthesized netlist') \
	    --bench '$(OWN_BENCH)' --plusargs '+test=workload +period_ns=$(CLOCK_PERIOD)' \
	    --simulator '$(OWN_SIM_WORKLOAD)' --activity '$(OWN_SIM_ACTIVITY)' --tick-ns $(OWN_SIM_TICK_NS) \
	    --power '$(OWN_POWER_TOOL)' --script checks/idle_power.tcl --sdc $(SDC) \
	    --libs '$(OWN_POWER_LIBS)' --limit-pct $(OWN_IDLE_LIMIT) --work $(OWN_DIR)/idle_power

# ---------------------------------------------------------------------------
# Automotive count
# ---------------------------------------------------------------------------

# The automotive revision may touch 3 % of the instances.
OWN_AUTO_HOLD_UNCERTAINTY = 0.06
OWN_AUTO_MAX_TRANSITION   = 0.75
OWN_AUTO_BUDGET           = 3

auto_count:
	python3 checks/auto_count.py --database $(OWN_ROUTED_DB) \
	    --spef-slow '$(call OWN_SPEF,slow)' --spef-fast '$(call OWN_SPEF,fast)' --modes func shift \
	    --hold-uncertainty $(OWN_AUTO_HOLD_UNCERTAINTY) --max-transition $(OWN_AUTO_MAX_TRANSITION) \
	    --budget-pct $(OWN_AUTO_BUDGET) --tool '$(PNR) -exit {script}' --script checks/auto_count.tcl \
	    --work $(OWN_DIR)/auto_count

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spares are inserted at placement, so the consumer's placed layout is
# the reference for both revisions. A metal-only ECO lists the spares that
# it rewires, by name or pattern, in OWN_SPARES_USED.
OWN_SPARES_PLACED ?= $(PNR_DIR)/2_place.def
OWN_SPARES_FINAL  ?= $(OWN_PNR_DIR)/6_final.def
OWN_SPARES_USED   ?=

spares:
	python3 checks/spares.py --placed $(OWN_SPARES_PLACED) --final $(OWN_SPARES_FINAL) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(if $(OWN_SPARES_USED),--used $(foreach name,$(OWN_SPARES_USED),'$(name)'))

# ---------------------------------------------------------------------------
# Mask layers of a metal-only change
# ---------------------------------------------------------------------------

# The released GDS of a revision against the same revision after a change
# on spare cells. Layer names come from the kit's KLayout layer table.
GDS_XOR_CHANGE  ?= lock_lost
GDS_XOR_BASE    ?= $(PNR_DIR)/6_final.gds
GDS_XOR_NEW     ?= $(BUILD)/$(GDS_XOR_CHANGE)/6_final.gds
GDS_XOR_REPORT  ?= $(OWN_DIR)/gds_xor.txt
GDS_XOR_LAYERS  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_XOR_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Four threads take the full block with its fill cells through the XOR in
# about two minutes. The count is pinned so that runs side by side stay
# within their share of the machine.
GDS_XOR_THREADS ?= 4

gds_xor:
	$(GDS_XOR_PYTHON) checks/gds_xor.py --base $(GDS_XOR_BASE) --new $(GDS_XOR_NEW) --top $(MODULE) \
	    --layers $(GDS_XOR_LAYERS) --report $(GDS_XOR_REPORT) --threads $(GDS_XOR_THREADS)

gds_xor_auto:
	$(MAKE) --no-print-directory gds_xor GDS_XOR_BASE=$(ECO_DIR)/6_final.gds \
	    GDS_XOR_NEW=$(BUILD)/$(GDS_XOR_CHANGE)_auto/6_final.gds GDS_XOR_REPORT=$(OWN_DIR)/gds_xor_auto.txt
