# ---------------------------------------------------------------------------
# pnr.mk   place-and-route and picture invocations
# ---------------------------------------------------------------------------

# place and route: $(call pnr_run,SCRIPT,LOG)
PNR         = laypnr -no_init -no_splash -threads $(THREADS)
pnr_run     = $(PNR) -log $(2) -exit $(1)

# OpenROAD cannot read laypnr's databases, so pictures are drawn from a
# stage's DEF, without a display: $(call picture_run,SCRIPT,LOG)
PICTURE     = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS)
picture_run = $(PICTURE) -log $(2) -exit $(1)

# The router's line with the overflow of its first routes and of each pass
PNR_OVERFLOW_LINE = GRT-9038
