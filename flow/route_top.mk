# CLOCK TREE, ROUTING AND FINISHING OF THE TOP
# A stage repeats exactly only at the thread count that made it. The top's
# clock tree, routes and ECO of the landed top (the clean rebuild of
# runs/clean_rebuild_2.rst) ran at 8 threads, as did the clock-pin slew
# stages; placement keeps PLACE_THREADS.
TOP_ROUTE_THREADS ?= 8
TOP_SLEW_THREADS ?= 8
TOP_CHANNEL_VIEWS ?= $(CHANNEL_DIR)/abstract
TOP_CHANNEL_GDS ?= $(CHANNEL_DIR)/final/final.gds

.PHONY: cts-lrb_top groute-lrb_top route-lrb_top eco-lrb_top eco-slew-lrb_top eco-slew-hold-lrb_top \
  final-lrb_top

# A failed stage leaves no result behind, so the next make runs it again.
define top_route_stage
	@echo "$(notdir $(1)) -> $@"
	@env FLOW_DIR=$(CURDIR)/flow RESULT=$@ CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) $(3) \
	  $(OPENROAD) -exit -no_init -threads $(or $(4),$(TOP_ROUTE_THREADS)) $(1) > $(2) 2>&1 \
	  || { rm -f $@; tail -30 $(2); exit 1; }
endef

TOP_STAGE_TCL := $(COMMON_TCL) flow/lrb_channel/report.tcl flow/lrb_top/report.tcl
TOP_VIEW_LIBS := $(foreach corner,slow fast,$(TOP_CHANNEL_VIEWS)/lrb_channel_$(corner).lib)
TOP_VIEW_LATENCY := $(foreach corner,slow fast,$(TOP_CHANNEL_VIEWS)/lrb_channel_$(corner)_latency.txt)

# CLOCK TREE
cts-lrb_top: $(TOP_DIR)/cts/cts.odb

$(TOP_DIR)/cts/cts.digest: $(TOP_DIR)/place/place.odb $(TOP_SDC) $(CELL_LIST) $(TOP_VIEW_LIBS) \
  flow/lrb_top/cts.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/cts/cts.odb: $(TOP_DIR)/cts/cts.digest
	$(call top_route_stage,flow/lrb_top/cts.tcl,$(@D)/cts.log,SOURCE=$(TOP_DIR)/place/place.odb SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST))

# ROUTING
# Global routing and its repairs are judged before detailed routing starts.
groute-lrb_top: $(TOP_DIR)/route/groute.odb
route-lrb_top: $(TOP_DIR)/route/route.odb

$(TOP_DIR)/route/groute.digest: $(TOP_DIR)/cts/cts.odb $(TOP_SDC) $(CELL_LIST) $(TOP_VIEW_LIBS) \
  flow/lrb_top/route.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/route/groute.odb: $(TOP_DIR)/route/groute.digest
	$(call top_route_stage,flow/lrb_top/route.tcl,$(@D)/groute.log,STEP=global SOURCE=$(TOP_DIR)/cts/cts.odb SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST))

$(TOP_DIR)/route/route.digest: $(TOP_DIR)/route/groute.odb flow/lrb_top/route.tcl FORCE
	$(digest)
$(TOP_DIR)/route/route.odb: $(TOP_DIR)/route/route.digest
	$(call top_route_stage,flow/lrb_top/route.tcl,$(@D)/route.log,STEP=detail SOURCE=$(TOP_DIR)/route/groute.odb SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST))

# ECO ON THE ROUTED DATABASE
# Hold and setup misses on extracted wires are repaired in place, and only
# the touched nets are routed again.
eco-lrb_top: $(TOP_DIR)/route/eco.odb

$(TOP_DIR)/route/eco.digest: $(TOP_DIR)/route/route.odb $(TOP_SDC) $(CELL_LIST) $(TOP_VIEW_LIBS) $(TOP_VIEW_LATENCY) \
  flow/lrb_top/eco.tcl flow/lrb_top/eco_route.tcl flow/lrb_top/clock_balance.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/route/eco.odb: $(TOP_DIR)/route/eco.digest
	$(call top_route_stage,flow/lrb_top/eco.tcl,$(@D)/eco.log,SOURCE=$(TOP_DIR)/route/route.odb SPEF=$(TOP_DIR)/route/route.spef SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST))

# FILL, FINAL DATABASE, GDS, NETLIST AND PARASITICS
# The partition's stream is merged into the top's.
final-lrb_top: $(TOP_DIR)/final/final.odb

# CLOCK-PIN SLEW
# A stage of its own on the ECO's routed database: leaf buffers of clock
# pins over the 60 ps limit at TT move to the middle of their pins, and the
# touched nets are routed again (runs/top_route_6.rst). The next stage
# gives a hold cell to each endpoint that the moved clocks left short of
# hold at FF, and the finish reads its database.
eco-slew-lrb_top: $(TOP_DIR)/route/eco_slew.odb
eco-slew-hold-lrb_top: $(TOP_DIR)/route/eco_slew_hold.odb

$(TOP_DIR)/route/eco_slew.digest: $(TOP_DIR)/route/eco.odb $(TOP_SDC) $(CELL_LIST) \
  $(TOP_CHANNEL_VIEWS)/lrb_channel_typical.lib flow/lrb_top/eco_slew.tcl flow/lrb_top/eco_route.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/route/eco_slew.odb: $(TOP_DIR)/route/eco_slew.digest
	$(call top_route_stage,flow/lrb_top/eco_slew.tcl,$(@D)/eco_slew.log,SOURCE=$(TOP_DIR)/route/eco.odb SPEF=$(TOP_DIR)/route/eco.spef SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST),$(TOP_SLEW_THREADS))
$(TOP_DIR)/route/eco_slew.spef: $(TOP_DIR)/route/eco_slew.odb ;

$(TOP_DIR)/route/eco_slew_hold.digest: $(TOP_DIR)/route/eco_slew.odb $(TOP_DIR)/route/eco_slew.spef \
  $(TOP_SDC) $(CELL_LIST) $(TOP_VIEW_LIBS) flow/lrb_top/eco_slew_hold.tcl flow/lrb_top/eco_route.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/route/eco_slew_hold.odb: $(TOP_DIR)/route/eco_slew_hold.digest
	$(call top_route_stage,flow/lrb_top/eco_slew_hold.tcl,$(@D)/eco_slew_hold.log,SOURCE=$(TOP_DIR)/route/eco_slew.odb SPEF=$(TOP_DIR)/route/eco_slew.spef SDC=$(TOP_SDC) DONT_USE=$(CELL_LIST),$(TOP_SLEW_THREADS))

$(TOP_DIR)/final/final.digest: $(TOP_DIR)/route/eco_slew_hold.odb $(TOP_SDC) $(TOP_VIEW_LIBS) \
  $(TOP_CHANNEL_VIEWS)/lrb_channel.lef $(TOP_CHANNEL_GDS) \
  flow/lrb_top/finish.tcl flow/common/via_pads.tcl $(TOP_STAGE_TCL) FORCE
	$(digest)
$(TOP_DIR)/final/final.odb: $(TOP_DIR)/final/final.digest
	$(call top_route_stage,flow/lrb_top/finish.tcl,$(@D)/final.log,SOURCE=$(TOP_DIR)/route/eco_slew_hold.odb SDC=$(TOP_SDC) CHANNEL_ABSTRACT=$(TOP_CHANNEL_VIEWS)/lrb_channel.lef CHANNEL_GDS=$(TOP_CHANNEL_GDS))
$(TOP_DIR)/final/final.gds $(TOP_DIR)/final/final.v $(TOP_DIR)/final/final.spef: $(TOP_DIR)/final/final.odb ;

# VIEWS FOR THE CHIP
# The block is placed 64 times on the chip, which needs its own abstract and
# timing views.
TOP_VIEWS := $(TOP_DIR)/abstract

.PHONY: views-lrb_top
views-lrb_top: $(TOP_VIEWS)/lrb_top.lef $(foreach corner,slow fast typical,$(TOP_VIEWS)/lrb_top_$(corner).lib)

$(TOP_VIEWS)/lef.digest: $(TOP_DIR)/final/final.odb flow/lrb_top/views.tcl FORCE
	$(digest)
$(TOP_VIEWS)/lrb_top.lef: $(TOP_VIEWS)/lef.digest
	$(call top_route_stage,flow/lrb_top/views.tcl,$(@D)/lef.log,SOURCE=$(TOP_DIR)/final/final.odb VIEW=lef)

# Each corner in a session of its own
$(TOP_VIEWS)/timing.digest: $(TOP_DIR)/final/final.odb $(TOP_DIR)/final/final.spef $(TOP_SDC) \
  $(foreach corner,slow fast typical,$(TOP_CHANNEL_VIEWS)/lrb_channel_$(corner).lib) \
  flow/lrb_top/views.tcl $(COMMON_TCL) FORCE
	$(digest)
$(TOP_VIEWS)/lrb_top_%.lib: $(TOP_VIEWS)/timing.digest
	$(call top_route_stage,flow/lrb_top/views.tcl,$(@D)/lib_$*.log,SOURCE=$(TOP_DIR)/final/final.odb VIEW=$* SPEF=$(TOP_DIR)/final/final.spef SDC=$(TOP_SDC))

# PICTURE OF THE FINAL LAYOUT
$(LRB_BUILD)/lrb_top_final.png: $(TOP_DIR)/final/final.odb flow/common/picture.tcl flow/common/picture.py
	$(call top_route_stage,flow/common/picture.tcl,$(TOP_DIR)/final/picture.log,SOURCE=$< IMAGE=$@)
