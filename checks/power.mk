# ---------------------------------------------------------------------------
# power.mk   power of a layout by cell group and unit
# ---------------------------------------------------------------------------

# Full load from a sign-off run's power check and its activity; idle from
# the idle window of the own idle-power check on the same layout.
POWER_SIGNOFF   ?= $(BUILD)/signoff/$(TOP)
POWER_IDLE_WORK ?= $(OWN_DIR)/idle_power
POWER_OUT       ?= $(OWN_DIR)/power

.PHONY: power_breakdown lock_resolution macro_power

power_breakdown:
	@mkdir -p $(POWER_OUT)
	python3 checks/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	    --title "Full load, sign-off power check of $(POWER_SIGNOFF)" > $(POWER_OUT)/load.txt
	OWN_POWER_LIBS='$(OWN_POWER_LIBS)' OWN_POWER_TOP=$(MODULE) OWN_POWER_SDC=$(SDC) \
	OWN_POWER_NETLIST=$(POWER_IDLE_WORK)/netlist.v \
	OWN_POWER_SPEF=$(firstword $(wildcard $(POWER_IDLE_WORK)/typ*.spef) missing.spef) \
	OWN_POWER_SAIF=$(POWER_IDLE_WORK)/idle.pins.saif OWN_POWER_SCOPE=npdfe_tb/dut \
	OWN_POWER_OUT=$(POWER_OUT)/idle_instances.tsv \
	    sta -no_init -no_splash checks/power_instances.tcl > $(POWER_OUT)/idle_instances.log 2>&1 \
	    || { tail -n 5 $(POWER_OUT)/idle_instances.log; exit 1; }
	python3 checks/power_breakdown.py $(POWER_OUT)/idle_instances.tsv \
	    --title "Idle window, own idle-power check in $(POWER_IDLE_WORK)" > $(POWER_OUT)/idle.txt
	cat $(POWER_OUT)/load.txt $(POWER_OUT)/idle.txt

# ---------------------------------------------------------------------------
# Resolution time behind the sampled lock copy
# ---------------------------------------------------------------------------

LOCK_SIGNOFF ?= $(BUILD)/signoff/$(TOP)

lock_resolution:
	LOCK_LIBS='$(SLOW_LIBS)' LOCK_NETLIST=$(LOCK_SIGNOFF)/layout/final.v \
	LOCK_SPEF=$(LOCK_SIGNOFF)/parasitics/$(SLOW_CORNER).spef LOCK_SDC=$(SDC) \
	LOCK_REGISTER='u_ahb.lock_sync*' \
	    sta -no_init -no_splash checks/lock_resolution.tcl > $(LOCK_SIGNOFF)/lock_resolution.log 2>&1 \
	    || { tail -n 5 $(LOCK_SIGNOFF)/lock_resolution.log; exit 1; }
	grep "^LOCK" $(LOCK_SIGNOFF)/lock_resolution.log

# ---------------------------------------------------------------------------
# Macro power by pin
# ---------------------------------------------------------------------------

# Internal power of each macro by pin, from the typical Liberty and the
# activity of one or more sign-off power runs, given as NAME=FOLDER.
MACRO_POWER_RUNS ?= $(TOP)=$(POWER_SIGNOFF)

macro_power:
	python3 checks/macro_power.py $(foreach cell,$(SRAM_CELLS),--lib $(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) \
	    $(MACRO_POWER_RUNS)
