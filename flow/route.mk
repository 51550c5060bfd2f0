# CLOCK TREE, ROUTING, FINISHING AND VIEWS
ifeq ($(origin digest),undefined)
include $(dir $(lastword $(MAKEFILE_LIST)))place.mk
endif

ROUTE_THREADS ?= 8
CHANNEL_SHIFT_SDC ?= $(CURDIR)/constraints/lrb_channel_shift.sdc

.PHONY: cts-lrb_channel groute-lrb_channel route-lrb_channel eco-lrb_channel eco-repair-lrb_channel \
  final-lrb_channel views-lrb_channel

# One OpenROAD session as in placement, with more threads. A failed stage
# leaves no result behind, so the next make runs it again.
define route_stage
	@echo "$(notdir $(1)) -> $@"
	@env FLOW_DIR=$(CURDIR)/flow RESULT=$@ $(3) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(1) > $(2) 2>&1 \
	  || { rm -f $@; tail -30 $(2); exit 1; }
endef

CHANNEL_STAGE_TCL := $(COMMON_TCL) flow/lrb_channel/report.tcl
CHANNEL_FINAL := $(CHANNEL_DIR)/final
CHANNEL_VIEWS := $(CHANNEL_DIR)/abstract

# CLOCK TREE
cts-lrb_channel: $(CHANNEL_DIR)/cts/cts.odb

$(CHANNEL_DIR)/cts/cts.digest: $(CHANNEL_DIR)/place/place.odb $(CHANNEL_SDC) $(CELL_LIST) \
  flow/lrb_channel/cts.tcl $(CHANNEL_STAGE_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/cts/cts.odb: $(CHANNEL_DIR)/cts/cts.digest
	$(call route_stage,flow/lrb_channel/cts.tcl,$(@D)/cts.log,SOURCE=$(CHANNEL_DIR)/place/place.odb SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

# ROUTING
# Global routing and its repairs are judged before detailed routing starts.
groute-lrb_channel: $(CHANNEL_DIR)/route/groute.odb
route-lrb_channel: $(CHANNEL_DIR)/route/route.odb

$(CHANNEL_DIR)/route/groute.digest: $(CHANNEL_DIR)/cts/cts.odb $(CHANNEL_SDC) $(CELL_LIST) \
  flow/lrb_channel/route.tcl $(CHANNEL_STAGE_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/route/groute.odb: $(CHANNEL_DIR)/route/groute.digest
	$(call route_stage,flow/lrb_channel/route.tcl,$(@D)/groute.log,STEP=global SOURCE=$(CHANNEL_DIR)/cts/cts.odb SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

$(CHANNEL_DIR)/route/route.digest: $(CHANNEL_DIR)/route/groute.odb flow/lrb_channel/route.tcl FORCE
	$(digest)
$(CHANNEL_DIR)/route/route.odb: $(CHANNEL_DIR)/route/route.digest
	$(call route_stage,flow/lrb_channel/route.tcl,$(@D)/route.log,STEP=detail SOURCE=$(CHANNEL_DIR)/route/groute.odb SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

# ECO ON THE ROUTED DATABASE
# The last setup and hold misses on extracted wires are repaired in place,
# and only the touched nets are routed again.
eco-lrb_channel: $(CHANNEL_DIR)/route/eco.odb

$(CHANNEL_DIR)/route/eco.digest: $(CHANNEL_DIR)/route/route.odb $(CHANNEL_SDC) $(CELL_LIST) \
  flow/lrb_channel/eco.tcl flow/lrb_top/eco_route.tcl $(CHANNEL_STAGE_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/route/eco.odb: $(CHANNEL_DIR)/route/eco.digest
	$(call route_stage,flow/lrb_channel/eco.tcl,$(@D)/eco.log,SOURCE=$(CHANNEL_DIR)/route/route.odb SPEF=$(CHANNEL_DIR)/route/route.spef SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

# REPAIR ON THE REROUTED DATABASE
# The ECO's route moves wires (every wire if its retries reach their last
# try), so slew, setup and hold are repaired once more on its extraction, and
# the touched nets and any the ECO's route left in a violation are routed
# again.
eco-repair-lrb_channel: $(CHANNEL_DIR)/route/eco_repair.odb

$(CHANNEL_DIR)/route/eco.spef: $(CHANNEL_DIR)/route/eco.odb ;
$(CHANNEL_DIR)/route/eco_repair.digest: $(CHANNEL_DIR)/route/eco.odb $(CHANNEL_DIR)/route/eco.spef \
  $(CHANNEL_SDC) $(CELL_LIST) flow/lrb_channel/eco_repair.tcl flow/lrb_top/eco_route.tcl \
  $(CHANNEL_STAGE_TCL) FORCE
	$(digest)
$(CHANNEL_DIR)/route/eco_repair.odb: $(CHANNEL_DIR)/route/eco_repair.digest
	$(call route_stage,flow/lrb_channel/eco_repair.tcl,$(@D)/eco_repair.log,SOURCE=$(CHANNEL_DIR)/route/eco.odb SPEF=$(CHANNEL_DIR)/route/eco.spef DRC=$(CHANNEL_DIR)/route/eco_drc.rpt SDC=$(CHANNEL_SDC) DONT_USE=$(CELL_LIST))

# FILL, FINAL DATABASE, GDS, NETLIST AND PARASITICS
final-lrb_channel: $(CHANNEL_FINAL)/final.odb

$(CHANNEL_FINAL)/final.digest: $(CHANNEL_DIR)/route/eco_repair.odb $(CHANNEL_SDC) \
  flow/lrb_channel/finish.tcl flow/common/via_pads.tcl $(CHANNEL_STAGE_TCL) FORCE
	$(digest)
$(CHANNEL_FINAL)/final.odb: $(CHANNEL_FINAL)/final.digest
	$(call route_stage,flow/lrb_channel/finish.tcl,$(@D)/final.log,SOURCE=$(CHANNEL_DIR)/route/eco_repair.odb SDC=$(CHANNEL_SDC))
$(CHANNEL_FINAL)/final.gds $(CHANNEL_FINAL)/final.v $(CHANNEL_FINAL)/final.spef: $(CHANNEL_FINAL)/final.odb ;

# VIEWS FOR THE TOP
views-lrb_channel: $(CHANNEL_VIEWS)/lrb_channel.lef \
  $(foreach corner,slow fast typical,$(CHANNEL_VIEWS)/lrb_channel_$(corner).lib) \
  $(CHANNEL_FINAL)/final.v $(CHANNEL_FINAL)/final.gds $(CHANNEL_FINAL)/final.spef

$(CHANNEL_VIEWS)/lef.digest: $(CHANNEL_FINAL)/final.odb flow/lrb_channel/views.tcl FORCE
	$(digest)
$(CHANNEL_VIEWS)/lrb_channel.lef: $(CHANNEL_VIEWS)/lef.digest
	$(call route_stage,flow/lrb_channel/views.tcl,$(@D)/lef.log,SOURCE=$(CHANNEL_FINAL)/final.odb VIEW=lef)

# Each corner in a session of its own
$(CHANNEL_VIEWS)/timing.digest: $(CHANNEL_FINAL)/final.odb $(CHANNEL_FINAL)/final.spef $(CHANNEL_SDC) \
  flow/lrb_channel/views.tcl $(COMMON_TCL) FORCE
	$(digest)
$(CHANNEL_VIEWS)/lrb_channel_%.lib: $(CHANNEL_VIEWS)/timing.digest
	$(call route_stage,flow/lrb_channel/views.tcl,$(@D)/lib_$*.log,SOURCE=$(CHANNEL_FINAL)/final.odb VIEW=$* SPEF=$(CHANNEL_FINAL)/final.spef SDC=$(CHANNEL_SDC))
# The session that writes a corner's view also writes its registers' mean
# clock latency, which the top's clock balance reads.
$(CHANNEL_VIEWS)/lrb_channel_%_latency.txt: $(CHANNEL_VIEWS)/lrb_channel_%.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# PICTURE OF THE FINAL LAYOUT
$(LRB_BUILD)/lrb_channel_final.png: $(CHANNEL_FINAL)/final.odb flow/common/picture.tcl flow/common/picture.py
	$(call route_stage,flow/common/picture.tcl,$(CHANNEL_FINAL)/picture.log,SOURCE=$< IMAGE=$@)
