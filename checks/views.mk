# ---------------------------------------------------------------------------
# views.mk   timing models of the hand-off views against sign-off
# ---------------------------------------------------------------------------

# A revision's views, the sign-off run of the same layout (its SPEF of each
# corner and the netlist that it exported) and the revision's SDC. The
# automotive target only changes the defaults.
VIEWS_CHECK_REVISION ?= consumer
VIEWS_CHECK_VIEWS    ?= $(BUILD)/views/$(VIEWS_CHECK_REVISION)
VIEWS_CHECK_SIGNOFF  ?= $(BUILD)/signoff/$(TOP)
VIEWS_CHECK_NETLIST  ?= $(VIEWS_CHECK_SIGNOFF)/layout/final.v
VIEWS_CHECK_SDC      ?= $(SDC)
VIEWS_CHECK_DIR      ?= $(BUILD)/views_check/$(VIEWS_CHECK_REVISION)

# Every port's setup slack at the slow corner and hold slack at the fast one
# must agree within these, model against flat. They are derived in the run
# record of the views.
VIEWS_CHECK_SETUP_PS = 15
VIEWS_CHECK_HOLD_PS  = 10

# rst_n is bounded by set_max_delay alone, which the model cannot hold.
VIEWS_CHECK_SKIP = rst_n

# Each mode's models are compared in a run of their own, whose four
# sessions (flat and model at each corner) take a thread each.
VIEWS_CHECK_MODES ?= func shift
VIEWS_CHECK_JOBS   = $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VIEWS_CHECK_TOOL   = sta -no_init -no_splash -threads 1 -exit {script}

# $(call views_check_run,MODE)
views_check_run = \
	python3 checks/views_check.py --top $(TOP) --revision $(VIEWS_CHECK_REVISION) --mode $(1) --views $(VIEWS_CHECK_VIEWS) \
	    --slow-model $(call view_model,$(1),$(SLOW_CORNER)) --fast-model $(call view_model,$(1),$(FAST_CORNER)) \
	    --signoff $(VIEWS_CHECK_SIGNOFF) --netlist $(VIEWS_CHECK_NETLIST) --sdc $(VIEWS_CHECK_SDC) \
	    --slow-corner $(SLOW_CORNER) --fast-corner $(FAST_CORNER) \
	    --slow-libs '$(SLOW_LIBS)' --fast-libs '$(FAST_LIBS)' \
	    --setup-tolerance-ps $(VIEWS_CHECK_SETUP_PS) --hold-tolerance-ps $(VIEWS_CHECK_HOLD_PS) \
	    --skip $(VIEWS_CHECK_SKIP) --jobs $(VIEWS_CHECK_JOBS) \
	    --tool '$(VIEWS_CHECK_TOOL)' --script checks/views_check.tcl \
	    --work $(VIEWS_CHECK_DIR)/$(1) --report $(VIEWS_CHECK_DIR)/$(1)/report.txt

.PHONY: views_check views_check_auto

views_check: VIEW_REVISION = $(VIEWS_CHECK_REVISION)
views_check: VIEW_DIR = $(VIEWS_CHECK_VIEWS)
views_check:
	@$(check_views)
	@status=0; \
	$(foreach mode,$(VIEWS_CHECK_MODES),$(call views_check_run,$(mode)) || status=1; ) \
	exit $$status

VIEWS_CHECK_AUTO_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_auto

views_check_auto:
	$(MAKE) --no-print-directory views_check VIEWS_CHECK_REVISION=automotive \
	    VIEWS_CHECK_SIGNOFF=$(VIEWS_CHECK_AUTO_SIGNOFF) VIEWS_CHECK_SDC=$(AUTO_SDC)
