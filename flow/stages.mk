# ---------------------------------------------------------------------------
# stages.mk   layout stages from floorplan to GDS
# ---------------------------------------------------------------------------

THREADS       ?= 8
TOP           ?= npdfe
MODULE        ?= $(TOP)
BUILD         ?= build
PNR_DIR       ?= $(BUILD)/pnr
SYNTH_NETLIST ?= $(BUILD)/synth/$(MODULE).v
CLOCK_PERIOD  ?= 7.5
SDC           ?= constraints/npdfe.sdc
AUTO_SDC      ?= constraints/npdfe_auto.sdc
SDC_FILE      ?= $(SDC)
CONSUMER_SDC   = $(SDC)
SDC_FILE_READS = $(sort $(SDC_FILE) constraints/npdfe.sdc)

# The last netlist of the flow through placement, for the equivalence check
NETLIST ?= $(PNR_DIR)/2_place.v

PNR_REPORTS = $(PNR_DIR)/reports
PNR_LOGS    = $(PNR_DIR)/logs

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

# Cells come from the flow platform, whose views sign-off reads too, and the
# macros from the kit.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS    = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF   = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
SLOW_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
FAST_LIBS  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
RC_FILE    = $(PLATFORM_DIR)/setRC.tcl

# Latch gates, the keeper and the double-strength reset flop are kept out of
# repair, as the flow platform does.  Clock gates come only from synthesis.
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# A height of 0 derives the outline from the netlist.  Each block's outline
# was frozen with its RTL.  For npdfe, 1,776 x 1,184 um puts the routed cells
# of the first full pass (676,171 um2) and the macros at 52 % of the core,
# and for npdfe_long 1,796.76 x 1,197.84 um does so for its own first pass
# (695,478 um2).  The speed grade keeps the released outline.  The width
# follows at 3:2.
CORE_UTILIZATION       = 0.52
AREA_GROWTH            = 0.15
DIE_HEIGHT_npdfe       = 1184
DIE_HEIGHT_npdfe_long  = 1197.84
DIE_HEIGHT_npdfe_fast  = 1184
DIE_HEIGHT             = $(DIE_HEIGHT_$(TOP))
CORE_MARGIN       = 10
MACRO_GAP         = 10
MACRO_HALO_X      = 10
MACRO_HALO_Y      = 12
HOLD_ROOM_DEPTH   = 24
HOLD_ROOM_DENSITY = 50
READ_REGISTER_GAP = 2
PIN_PITCH         = 1.68
PIN_WINDOW_GAP    = 20

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

RAIL_WIDTH       = 0.44
M5_STRAP_WIDTH   = 1.2
M5_STRAP_PITCH   = 30.24
TM1_STRAP_WIDTH  = 2.2
TM1_STRAP_PITCH  = 90.72
TM1_STRAP_OFFSET = 20

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The bar for placed timing is 5 % of the clk period.  Root gates stay where
# the placer puts them, or with "registers" at the centre of their registers.
PLACE_DENSITY      = 0.62
ROOT_GATES         = u_cg_*
ROOT_GATE_PLACE    = placer
SCAN_CHAINS        = 8
SCAN_HCLK_CHAIN    = 7
RESET_PORTS        = rst_n hresetn
SETUP_SLACK_MARGIN = 0.0
SYNC_AT_PINS_npdfe_fast = rst_n:u_rst_clk.*,u_rst_xh.* hresetn:u_cdc.u_hresetn_sync.*
SYNC_AT_PINS       = $(SYNC_AT_PINS_$(TOP))
SYNC_CELLS_npdfe_fast   = u_cdc.u_hresetn_sync.first_stage*:sg13g2_sdfbbp_1
SYNC_CELLS         = $(SYNC_CELLS_$(TOP))
WNS_LIMIT_7.5      = -0.375
WNS_LIMIT_6.25     = -0.3125
WNS_LIMIT          = $(WNS_LIMIT_$(CLOCK_PERIOD))

# Spare islands: SPARE_UNIT_ISLANDS around the centre of each control unit,
# SPARE_UNIT_RING apart, and one at each point of a grid over the band
# between the strips that has logic around it.  The derivation of the mix
# and count is in the specification's floorplan section.
SPARE_UNITS          = u_training u_sequencer u_ahb u_cdc
SPARE_UNIT_ISLANDS   = 3
SPARE_UNIT_RING      = 70
SPARE_GRID           = 6 4
SPARE_DENSITY_RADIUS = 60
SPARE_MIN_CELLS      = 150
SPARE_KEEPOUT        = 60
SPARE_EDGE           = 15
SPARE_SPACING        = 60
SPARE_STEP           = 30
SPARE_TIE_LOADS      = 8
SPARE_DOMAIN_VOTES   = 16

# ---------------------------------------------------------------------------
# Clock tree trial
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so no cluster is
# larger.  The tree keeps half of the 0.6 ns skew limit for routing, and the
# macro inputs needed 0.1 ns of hold margin.  Clusters are driven by the two
# smallest buffers: left free, the tree builder gave 170 clusters of about
# six flops a buf_8 or buf_16, for about 1 mW more clock power.
TRUNK_BUFFER      = sg13g2_buf_16
TRUNK_SPACING     = 250
CTS_BUFFERS       = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE  = 8
CTS_LEAF_BUFFERS  = sg13g2_buf_2 sg13g2_buf_4
CTS_MAX_SKEW      = 0.3
HOLD_SLACK_MARGIN = 0.1

# ---------------------------------------------------------------------------
# Global route trial
# ---------------------------------------------------------------------------

MIN_ROUTING_LAYER  = Metal2
MAX_ROUTING_LAYER  = Metal5
ROUTING_ADJUSTMENT = Metal2:0.45 Metal3:0.35 Metal4:0.2 Metal5:0.2

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree reuses the trial's trunk, buffers, cluster size and margins.
# Limits are repaired 25 % inside the slew limit, so that nets stay within
# the automotive 0.75 ns.
SLEW_MARGIN  = 25
PORT_BUFFER  = sg13g2_buf_4
# An input's one buffer counts as its port buffer only within this distance
# of the pin, centre to centre (Manhattan, um).
PORT_BUFFER_REACH = 50

# Reset inputs that cross into the other clock's synchronizer, as pairs of
# port and synchronizer input, and the reset pins of the reset
# synchronizers, whose nets are kept from repair.
RESET_CROSSINGS = hresetn u_cdc.u_hresetn_sync.first_stage*/D
RESET_SYNC_PINS = u_rst_*.*_stage*/RESET_B

# The speed grade's synchronizers sit beside their pins, so the crossing of
# hresetn takes the port's net, and the hclk synchronizer of rst_n gets a
# clock branch of its own.
RESET_CROSSING_AT_PIN_npdfe_fast = 1
RESET_CROSSING_AT_PIN            = $(or $(RESET_CROSSING_AT_PIN_$(TOP)),0)
CROSSING_BUFFER_npdfe_fast       = sg13g2_buf_1
CROSSING_BUFFER                  = $(or $(CROSSING_BUFFER_$(TOP)),$(PORT_BUFFER))
CLOCK_BRANCHES_npdfe_fast        = hclk u_rst_xh.*
CLOCK_BRANCHES                   = $(CLOCK_BRANCHES_$(TOP))

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

# Metal2 and Metal3 keep more free than in the trial, which halves detailed
# routing time on this kit.  A setup WNS below the bar on the repaired global
# route stops the stage before detailed routing, and the router stops after
# ROUTE_TIME_LIMIT seconds with what it has.  The hold margin is derived in
# the route run record.  Setup is repaired 0.15 ns past zero, because
# sign-off read up to 0.12 ns below the flow's extraction.
ROUTE_ADJUSTMENT   = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15
ROUTE_WNS_LIMIT    = -0.2
ROUTE_HOLD_MARGIN  = 0.17
ROUTE_SETUP_MARGIN = 0.15
ROUTE_TIME_LIMIT   = 7200
ANTENNA_DIODE      = sg13g2_antennanp
ANTENNA_MARGIN     = 20
RCX_RULES          = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# ---------------------------------------------------------------------------
# Finish and GDS
# ---------------------------------------------------------------------------

FILL_CELLS   = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
LAYOUT_TECH  = $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP    = $(PLATFORM_DIR)/sg13g2.map
LAYOUT_GDS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
               $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)

# ---------------------------------------------------------------------------
# Floorplan and scan check
# ---------------------------------------------------------------------------

UTILIZATION_BAND = 0.45 0.56

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

KIT_VARS       = THREADS PLATFORM_DIR SRAM_DIR SRAM_CELLS TECH_LEF CELL_LEF MACRO_LEFS \
                 SLOW_LIBS FAST_LIBS RC_FILE DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_VARS = $(KIT_VARS) CORE_UTILIZATION AREA_GROWTH DIE_HEIGHT CORE_MARGIN MACRO_GAP \
                 MACRO_HALO_X MACRO_HALO_Y HOLD_ROOM_DEPTH HOLD_ROOM_DENSITY PIN_PITCH \
                 PIN_WINDOW_GAP RAIL_WIDTH M5_STRAP_WIDTH M5_STRAP_PITCH TM1_STRAP_WIDTH \
                 TM1_STRAP_PITCH TM1_STRAP_OFFSET
PLACE_VARS     = $(KIT_VARS) PLACE_DENSITY ROOT_GATES ROOT_GATE_PLACE SCAN_CHAINS SCAN_HCLK_CHAIN RESET_PORTS \
                 $(if $(SYNC_AT_PINS),SYNC_AT_PINS SYNC_CELLS) \
                 MACRO_HALO_Y HOLD_ROOM_DEPTH READ_REGISTER_GAP \
                 SETUP_SLACK_MARGIN WNS_LIMIT SPARE_UNITS SPARE_UNIT_ISLANDS SPARE_UNIT_RING SPARE_GRID \
                 SPARE_DENSITY_RADIUS SPARE_MIN_CELLS SPARE_KEEPOUT SPARE_EDGE SPARE_SPACING SPARE_STEP \
                 SPARE_TIE_LOADS SPARE_DOMAIN_VOTES
CTS_VARS       = $(KIT_VARS) ROOT_GATES TRUNK_BUFFER TRUNK_SPACING CTS_BUFFERS CTS_CLUSTER_SIZE CTS_LEAF_BUFFERS \
                 CTS_MAX_SKEW HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
CTS_FINAL_VARS = $(CTS_VARS) SLEW_MARGIN PORT_BUFFER PORT_BUFFER_REACH CROSSING_BUFFER RESET_CROSSINGS RESET_SYNC_PINS \
                 $(if $(CLOCK_BRANCHES),RESET_CROSSING_AT_PIN CLOCK_BRANCHES)
GRT_VARS       = $(KIT_VARS) ROUTING_ADJUSTMENT
ROUTE_VARS     = $(KIT_VARS) ROUTE_ADJUSTMENT ROUTE_WNS_LIMIT ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN \
                 ROUTE_TIME_LIMIT ANTENNA_DIODE ANTENNA_MARGIN RCX_RULES SLEW_MARGIN
FINISH_VARS    = $(KIT_VARS) FILL_CELLS
GDS_VARS       = TECH_LEF CELL_LEF MACRO_LEFS LAYOUT_TECH LAYER_MAP LAYOUT_GDS

FLOORPLAN_INPUTS = flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                   tools/pnr.mk $(SYNTH_NETLIST) $(SDC_FILE_READS)
PLACE_INPUTS     = $(PNR_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                   tools/pnr.mk $(SDC_FILE_READS)
CTS_INPUTS       = $(PNR_DIR)/2_place.odb flow/cts_trial.tcl tools/pnr.mk $(SDC_FILE_READS)
GRT_INPUTS       = $(PNR_DIR)/3_cts_trial.odb flow/grt_trial.tcl tools/pnr.mk $(SDC_FILE_READS)
CTS_FINAL_INPUTS = $(PNR_DIR)/2_place.odb flow/cts.tcl tools/pnr.mk $(SDC_FILE_READS)
ROUTE_INPUTS     = $(PNR_DIR)/4_cts.odb flow/route.tcl tools/pnr.mk $(SDC_FILE_READS)
FINISH_INPUTS    = $(PNR_DIR)/5_route.odb flow/finish.tcl tools/pnr.mk
GDS_INPUTS       = $(PNR_DIR)/6_final.def flow/gds.py $(LAYOUT_GDS)

export THREADS PNR_DIR PNR_REPORTS SYNTH_NETLIST SDC_FILE DESIGN_NAME SYNC_AT_PINS SYNC_CELLS \
       RESET_CROSSING_AT_PIN CLOCK_BRANCHES
export $(sort $(FLOORPLAN_VARS) $(PLACE_VARS) $(CTS_FINAL_VARS) $(GRT_VARS) $(ROUTE_VARS) \
               $(FINISH_VARS))

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp is rewritten only when the sum of its stage's files and settings
# changes, so that a stage is redone on content rather than on file dates.
define write_stamp
	@mkdir -p $(@D) $(PNR_REPORTS) $(PNR_LOGS)
	@{ sha256sum $(1); $(foreach var,$(2),echo '$(var)=$($(var))';) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: pnr_force
pnr_force:

$(PNR_DIR)/1_floorplan.sum: $(FLOORPLAN_INPUTS) pnr_force
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS))

$(PNR_DIR)/2_place.sum: $(PLACE_INPUTS) pnr_force
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_VARS))

$(PNR_DIR)/3_cts_trial.sum: $(CTS_INPUTS) pnr_force
	$(call write_stamp,$(CTS_INPUTS),$(CTS_VARS))

$(PNR_DIR)/4_grt_trial.sum: $(GRT_INPUTS) pnr_force
	$(call write_stamp,$(GRT_INPUTS),$(GRT_VARS))

$(PNR_DIR)/4_cts.sum: $(CTS_FINAL_INPUTS) pnr_force
	$(call write_stamp,$(CTS_FINAL_INPUTS),$(CTS_FINAL_VARS))

$(PNR_DIR)/5_route.sum: $(ROUTE_INPUTS) pnr_force
	$(call write_stamp,$(ROUTE_INPUTS),$(ROUTE_VARS))

$(PNR_DIR)/6_final.sum: $(FINISH_INPUTS) pnr_force
	$(call write_stamp,$(FINISH_INPUTS),$(FINISH_VARS))

$(PNR_DIR)/6_final_gds.sum: $(GDS_INPUTS) pnr_force
	$(call write_stamp,$(GDS_INPUTS),$(GDS_VARS))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

.PHONY: floorplan place cts_trial grt_trial cts route finish gds layout_picture final_picture spares_picture power_sources views \
        floorplan_check

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts_trial: $(PNR_DIR)/3_cts_trial.odb
grt_trial: $(PNR_DIR)/4_grt_trial.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sum
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(MODULE) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --utilization $(CORE_UTILIZATION) --growth $(AREA_GROWTH) --die-height $(DIE_HEIGHT) \
	    --margin $(CORE_MARGIN) --macro-gap $(MACRO_GAP) --pin-pitch $(PIN_PITCH) \
	    --window-gap $(PIN_WINDOW_GAP) --out $(PNR_DIR)/floorplan_plan.tcl \
	    --report $(PNR_REPORTS)/1_outline.txt
	FLOORPLAN_PLAN=$(PNR_DIR)/floorplan_plan.tcl \
	    $(call pnr_run,flow/floorplan.tcl,$(PNR_LOGS)/1_floorplan.log)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.sum
	$(call pnr_run,flow/place.tcl,$(PNR_LOGS)/2_place.log)

$(PNR_DIR)/3_cts_trial.odb: $(PNR_DIR)/3_cts_trial.sum
	$(call pnr_run,flow/cts_trial.tcl,$(PNR_LOGS)/3_cts_trial.log)

$(PNR_DIR)/4_grt_trial.odb: $(PNR_DIR)/4_grt_trial.sum
	$(call pnr_run,flow/grt_trial.tcl,$(PNR_LOGS)/4_grt_trial.log)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sum
	$(call pnr_run,flow/cts.tcl,$(PNR_LOGS)/4_cts.log)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sum
	$(call pnr_run,flow/route.tcl,$(PNR_LOGS)/5_route.log)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sum
	$(call pnr_run,flow/finish.tcl,$(PNR_LOGS)/6_final.log)

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

# The GDS is streamed from the final DEF with the layouts of the kit's cells
# and macros in place of their abstracts.
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.sum
	python3 flow/gds.py --def $(PNR_DIR)/6_final.def --top $(MODULE) \
	    --tech $(LAYOUT_TECH) --map $(LAYER_MAP) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) --out $@.new > $(PNR_LOGS)/6_final_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_LOGS)/6_final_gds.log; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	tail -n 1 $(PNR_LOGS)/6_final_gds.log

# Feed points of the static IR-drop check, where the chip's straps cross the
# block's supply pins.
power_sources: $(PNR_DIR)/6_final.def
	python3 flow/power_sources.py --def $(PNR_DIR)/6_final.def --pitch 100 \
	    --offset VDD=50 --offset VSS=100 --out signoff/$(TOP)_sources.toml

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views carry the block's name, TOP, which for the speed grade differs
# from the module that it is laid out and signed off as.
#
# Each revision's views are written from its own layout folder and SDC into
# a folder of their own, the consumer's from VIEW_PNR_DIR and SDC_FILE and
# the automotive one's from AUTO_PNR_DIR and AUTO_SDC_FILE.  They take the
# parasitics of the sign-off run of that layout (VIEW_SIGNOFF_DIR and
# AUTO_SIGNOFF_DIR), so that the models are those of the signed-off layout,
# and are written after it.  They build neither.  The timing models take
# one session a mode and corner, so that each holds its own corner's
# delays, and the constraints one session a mode.  The automotive SDC reads
# the consumer's, so a change to either writes the automotive views again.
VIEW_REVISION    ?= consumer
VIEW_PNR_DIR     ?= $(PNR_DIR)
VIEW_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
VIEW_DIR          = $(BUILD)/views/$(VIEW_REVISION)
VIEW_WORK         = $(BUILD)/views/work/$(VIEW_REVISION)
AUTO_PNR_DIR     ?= $(BUILD)/eco
AUTO_SDC_FILE    ?= $(AUTO_SDC)
AUTO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)_auto

# Sign-off extracts at nominal and scales every capacitance by 1.12 at its
# slow corner (max RC) and by 0.88 at its fast one (min RC), through each
# SPEF's unit.  The views' SPEF files are those two as they are.
SLOW_CORNER = slow_1p08V_125C
FAST_CORNER = fast_1p32V_m40C
SLOW_SPEF   = $(VIEW_SIGNOFF_DIR)/parasitics/$(SLOW_CORNER).spef
FAST_SPEF   = $(VIEW_SIGNOFF_DIR)/parasitics/$(FAST_CORNER).spef

# A timing model for each mode and corner. Those of mode func keep the names
# of the first releases.
view_model  = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_MODELS = $(foreach mode,func shift,$(call view_model,$(mode),$(SLOW_CORNER)) \
                $(call view_model,$(mode),$(FAST_CORNER)))

VIEW_FILES  = $(TOP).gds $(TOP).lef $(TOP).v $(VIEW_MODELS) \
              $(TOP)_rcmax.spef $(TOP)_rcmin.spef $(TOP)_func.sdc $(TOP)_shift.sdc
VIEW_INPUTS = $(VIEW_PNR_DIR)/6_final.odb $(VIEW_PNR_DIR)/6_final.def $(VIEW_PNR_DIR)/6_final.v \
              $(VIEW_PNR_DIR)/6_final.gds $(VIEW_SIGNOFF_DIR)/report.json $(SLOW_SPEF) $(FAST_SPEF) \
              $(sort $(SDC_FILE) $(CONSUMER_SDC) constraints/npdfe.sdc \
                $(if $(filter %auto.sdc,$(SDC_FILE)),constraints/npdfe_auto.sdc)) flow/views.tcl flow/views_sdc.tcl flow/spef_match.py \
              $(if $(filter-out $(MODULE),$(TOP)),flow/view_rename.py)
VIEW_VARS   = VIEW_REVISION SLOW_CORNER FAST_CORNER SLOW_LIBS FAST_LIBS
VIEW_ENV    = PNR_DIR=$(VIEW_PNR_DIR) SDC_FILE=$(SDC_FILE) VIEW_DIR=$(VIEW_DIR) VIEW_CELL=$(TOP)

# $(call view_run,SCRIPT,LOG): one session, quiet unless it fails
view_run = $(call pnr_run,$(1),$(2)) > /dev/null || { tail -n 20 $(2); exit 1; }

# Every view must exist and hold something.
check_views = missing=0; \
	for view in $(VIEW_FILES); do \
	  if [ ! -s $(VIEW_DIR)/$$view ]; then echo "views: $(VIEW_DIR)/$$view is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then exit 1; fi; \
	echo "views: all $(words $(VIEW_FILES)) views of the $(VIEW_REVISION) revision are in $(VIEW_DIR)"

.PHONY: views_auto pin_table

$(VIEW_WORK)/inputs.sum: pnr_force
	@for input in $(VIEW_INPUTS); do \
	  [ -s $$input ] || { echo "views: $$input is missing, so the $(VIEW_REVISION) views cannot be written"; exit 1; }; \
	done
	$(call write_stamp,$(VIEW_INPUTS),$(VIEW_VARS))

# A missing view is written again with the others.  One that is there but
# empty is left for the check to report.  The sign-off run must have read
# this layout's DEF, and its SPEF must hold the nets and pins of this
# layout's netlist, or the views would describe another layout.
$(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) &: $(VIEW_WORK)/inputs.sum
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	mkdir -p $(VIEW_DIR)
	python3 flow/spef_match.py --top $(MODULE) --def $(VIEW_PNR_DIR)/6_final.def \
	    --netlist $(VIEW_PNR_DIR)/6_final.v --report $(VIEW_SIGNOFF_DIR)/report.json \
	    --spef $(SLOW_SPEF) --spef $(FAST_SPEF)
	cp $(SLOW_SPEF) $(VIEW_DIR)/$(TOP)_rcmax.spef
	cp $(FAST_SPEF) $(VIEW_DIR)/$(TOP)_rcmin.spef
	$(VIEW_ENV) VIEW_MODE=func VIEW_MODEL=$(call view_model,func,$(SLOW_CORNER)) VIEW_LIBS="$(SLOW_LIBS)" \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_rcmax.spef VIEW_ABSTRACT=1 \
	    $(call view_run,flow/views.tcl,$(VIEW_WORK)/func_$(SLOW_CORNER).log)
	$(VIEW_ENV) VIEW_MODE=func VIEW_MODEL=$(call view_model,func,$(FAST_CORNER)) VIEW_LIBS="$(FAST_LIBS)" \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_rcmin.spef VIEW_ABSTRACT=0 \
	    $(call view_run,flow/views.tcl,$(VIEW_WORK)/func_$(FAST_CORNER).log)
	$(VIEW_ENV) VIEW_MODE=shift VIEW_MODEL=$(call view_model,shift,$(SLOW_CORNER)) VIEW_LIBS="$(SLOW_LIBS)" \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_rcmax.spef VIEW_ABSTRACT=0 \
	    $(call view_run,flow/views.tcl,$(VIEW_WORK)/shift_$(SLOW_CORNER).log)
	$(VIEW_ENV) VIEW_MODE=shift VIEW_MODEL=$(call view_model,shift,$(FAST_CORNER)) VIEW_LIBS="$(FAST_LIBS)" \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_rcmin.spef VIEW_ABSTRACT=0 \
	    $(call view_run,flow/views.tcl,$(VIEW_WORK)/shift_$(FAST_CORNER).log)
	$(VIEW_ENV) VIEW_MODE=func VIEW_LIBS="$(SLOW_LIBS)" \
	    $(call view_run,flow/views_sdc.tcl,$(VIEW_WORK)/func.log)
	$(VIEW_ENV) VIEW_MODE=shift VIEW_LIBS="$(SLOW_LIBS)" \
	    $(call view_run,flow/views_sdc.tcl,$(VIEW_WORK)/shift.log)
	cp $(VIEW_PNR_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(VIEW_PNR_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	$(if $(filter-out $(MODULE),$(TOP)),python3 flow/view_rename.py --old $(MODULE) --new $(TOP) \
	    $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)))

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	@$(check_views)

views_auto:
	$(MAKE) --no-print-directory views VIEW_REVISION=automotive \
	    VIEW_PNR_DIR=$(AUTO_PNR_DIR) SDC_FILE=$(AUTO_SDC_FILE) VIEW_SIGNOFF_DIR=$(AUTO_SIGNOFF_DIR)

# The pin plan tables of the integration notes, read from the final DEF
pin_table:
	python3 flow/pin_table.py --def $(PNR_DIR)/6_final.def --doc doc/integration.rst

# ---------------------------------------------------------------------------
# Picture and check
# ---------------------------------------------------------------------------

LAYOUT_PICTURE_DEF ?= $(PNR_DIR)/4_grt_trial.def

layout_picture: $(LAYOUT_PICTURE_DEF)
	PICTURE_DEF=$(LAYOUT_PICTURE_DEF) PICTURE_PNG=$(PNR_DIR)/layout.png \
	    $(call picture_run,flow/picture.tcl,$(PNR_LOGS)/picture.log)

# The routed picture for the documents, 800 pixels wide and cut to 64
# colours, which keeps it near 150 kB.
final_picture: $(PNR_DIR)/6_final.def
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(PNR_DIR)/6_final_full.png \
	    $(call picture_run,flow/picture.tcl,$(PNR_LOGS)/final_picture.log)
	convert $(PNR_DIR)/6_final_full.png -colors 64 PNG8:$(PNR_DIR)/6_final.png

# The routed cells without wires, each spare island outlined in red
spares_picture: $(PNR_DIR)/6_final.def
	PICTURE_DEF=$(PNR_DIR)/6_final.def PICTURE_PNG=$(PNR_DIR)/spares_full.png PICTURE_CELLS=1 \
	    $(call picture_run,flow/picture.tcl,$(PNR_LOGS)/spares_picture.log)
	python3 flow/spares_picture.py --spares $(PNR_REPORTS)/spares.tsv --def $(PNR_DIR)/6_final.def \
	    --lef $(CELL_LEF) --png $(PNR_DIR)/spares_full.png > $(PNR_DIR)/spares_marks.txt
	convert $(PNR_DIR)/spares_full.png -fill none -stroke red -strokewidth 2 \
	    -draw "$$(cat $(PNR_DIR)/spares_marks.txt)" -colors 64 PNG8:$(PNR_DIR)/spares.png

$(PNR_DIR)/4_grt_trial.def: $(PNR_DIR)/4_grt_trial.odb
$(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v: $(PNR_DIR)/2_place.odb

FLOORPLAN_CHECK_DEF ?= $(PNR_DIR)/2_place.def

floorplan_check: $(FLOORPLAN_CHECK_DEF)
	python3 checks/floorplan_check.py --def $(FLOORPLAN_CHECK_DEF) \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    --utilization-band $(UTILIZATION_BAND) --halo $(MACRO_HALO_X) $(MACRO_HALO_Y) \
	    --hold-room $(HOLD_ROOM_DEPTH) --chains $(SCAN_CHAINS) --hclk-chain $(SCAN_HCLK_CHAIN) \
	    --max-routing-layer $(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Slack of the self-test paths
# ---------------------------------------------------------------------------

# A report for judging the self-test's placement: the database of any stage,
# at each corner in a session of its own.
MBIST_DB ?= $(PNR_DIR)/4_grt_trial.odb

mbist_paths:
	@for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    MBIST_DB=$(MBIST_DB) MBIST_CORNER=$$corner MBIST_LIBS="$$libs" \
	        $(call pnr_run,flow/mbist_paths.tcl,$(PNR_LOGS)/mbist_paths_$$corner.log) > /dev/null || exit 1; \
	    grep -v -e '^read ' -e '^wrote ' -e '^generated-by' -e '^\[' $(PNR_LOGS)/mbist_paths_$$corner.log; \
	done

# ---------------------------------------------------------------------------
# Location of the first global routes' overflow
# ---------------------------------------------------------------------------

# The router's first routes of a database before routing (OVERFLOW_DB,
# the final tree by default), without its extra iterations, in a folder of
# their own (OVERFLOW_DIR); nothing of the layout is written.
OVERFLOW_DB  ?= $(PNR_DIR)/4_cts.odb
OVERFLOW_DIR ?= $(BUILD)/grt_overflow

.PHONY: grt_overflow

grt_overflow:
	@mkdir -p $(OVERFLOW_DIR)
	OVERFLOW_DB=$(OVERFLOW_DB) OVERFLOW_REPORT=$(OVERFLOW_DIR)/congestion.rpt \
	    $(call pnr_run,flow/grt_overflow.tcl,$(OVERFLOW_DIR)/grt_overflow.log) > /dev/null
	grep "$(PNR_OVERFLOW_LINE)" $(OVERFLOW_DIR)/grt_overflow.log
	python3 flow/overflow_map.py $(OVERFLOW_DIR)/congestion.rpt $(OVERFLOW_DIR)/grt_overflow.log

# The same database's first-routes count with each layer's capacity
# adjustment left out in turn, and the demand of the shortest routes, which
# the router takes with unlimited capacity, against the free tracks of every
# gcell edge, by region and layer direction.
FIRST_ROUTES_DB  ?= $(PNR_DIR)/4_cts.odb
FIRST_ROUTES_DIR ?= $(BUILD)/grt_first_routes

.PHONY: grt_first_routes

grt_first_routes:
	@mkdir -p $(FIRST_ROUTES_DIR)
	FIRST_ROUTES_DB=$(FIRST_ROUTES_DB) FIRST_ROUTES_DIR=$(FIRST_ROUTES_DIR) \
	    $(call pnr_run,flow/grt_first_routes.tcl,$(FIRST_ROUTES_DIR)/grt_first_routes.log) > /dev/null
	grep -e "$(PNR_OVERFLOW_LINE)" -e "^RELIEF" -e "^SUBSET" $(FIRST_ROUTES_DIR)/grt_first_routes.log
	python3 flow/first_routes_map.py $(FIRST_ROUTES_DIR)
