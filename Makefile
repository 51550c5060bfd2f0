SHELL := bash
.DEFAULT_GOAL := help
LRB_BUILD := $(CURDIR)/build
export LRB_BUILD

include flow/synth.mk
include flow/place.mk
include flow/route.mk
include flow/route_top.mk
include flow/scan_check.mk
include flow/hier_check.mk
include flow/handoff.mk

LEVELS := lrb_channel lrb_top
RTL_FILES := rtl/lrb_pkg.sv $(filter-out rtl/lrb_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.sv)

.PHONY: help ci model bench early check-reset-x check-reset-x-bad

help:
	@echo "make ci          what CI runs: lock, design, bench, mutants and coverage, the"
	@echo "                 partition through placement, early sign-off at both levels, own checks"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make synth       synthesis of both levels"
	@echo "make place       floorplan, grid, pins, scan and placement of both levels"
	@echo "make route-lrb_channel final-lrb_channel views-lrb_channel"
	@echo "                 clock tree, routing, GDS and views of the partition"
	@echo "make place-lrb_top final-lrb_top"
	@echo "                 the top, placed against the routed partition's views"
	@echo "make signoff     both levels from the netlists to GDS, the sign-off command at"
	@echo "                 each level, the project's own checks and the hand-off set;"
	@echo "                 hours, outside CI"
	@echo "make handoff     the hand-off set in build/handoff from the finished levels"

# PROTOCOL MODELS
model:
	$(MAKE) -C model

# FUNCTION
bench:
	signoff run signoff/lrb_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/lrb_top.function
	signoff run signoff/lrb_channel.toml --only lock,design,bench --out build/signoff/lrb_channel.function

# FOUR-STATE RESET SIMULATION
# No control output of lrb_top may be unknown after the minimum reset.
check-reset-x:
	mkdir -p build/reset_x
	iverilog -g2012 -o build/reset_x/reset_x.vvp $(RTL_FILES) tb/lrb_reset_x_tb.sv
	vvp -n build/reset_x/reset_x.vvp | tee build/reset_x/reset_x.log
	grep -q "^RESET X PASS" build/reset_x/reset_x.log

# The same check must fail on a copy whose completion queue ignores the reset.
check-reset-x-bad:
	rm -rf build/reset_x/bad && mkdir -p build/reset_x/bad
	cp -r rtl macros build/reset_x/bad/
	sed -i 's/if (!rst_n)/if (1'"'"'b0)/' build/reset_x/bad/rtl/lrb_rd_completion.sv
	cd build/reset_x/bad && iverilog -g2012 -o bad.vvp rtl/lrb_pkg.sv \
	  $$(ls rtl/*.sv | grep -v lrb_pkg.sv) macros/*.sv $(CURDIR)/tb/lrb_reset_x_tb.sv
	if vvp -n build/reset_x/bad/bad.vvp > build/reset_x/bad/bad.log; then \
	  echo "reset check passed a design with a reset removed"; exit 1; fi
	grep -q "RESET X FAIL" build/reset_x/bad/bad.log
	@echo "reset check fails on the damaged copy, as it must"

# EARLY SIGN-OFF
early: $(CHANNEL_DIR)/place/place.odb $(TOP_SYNTH)
	signoff run signoff/lrb_channel.toml --early $(CHANNEL_DIR)/place/place.odb --out build/signoff/lrb_channel.early
	signoff run signoff/lrb_top.toml --early $(TOP_SYNTH) --out build/signoff/lrb_top.early

ci: bench check-reset-x check-reset-x-bad check-cell-audit synth-audit place-lrb_channel early \
    check-floorplan-lrb_channel check-floorplan-bad check-floorplan-large \
    check-make-signoff check-make-signoff-bad
	@echo "CI checks done"

# MAKE SIGNOFF SCRIPT
# scripts/make_signoff.sh with stand-in steps and a stand-in sign-off command
# (tests/make_signoff): verdict line and exit status for a pass, an open
# verdict, a missing report, failed runs and failed builds. The bad case is a
# copy that takes SIGNOFF OPEN for a pass, which the test must fail.
.PHONY: check-make-signoff check-make-signoff-bad
check-make-signoff:
	bash tests/make_signoff/run.sh

check-make-signoff-bad:
	mkdir -p $(LRB_BUILD)/make_signoff
	sed 's/^\( *\)3) opened=.*/\13) ;;/' scripts/make_signoff.sh > $(LRB_BUILD)/make_signoff/open_as_pass.sh
	! grep -q 'opened="$$opened $$step(open)"' $(LRB_BUILD)/make_signoff/open_as_pass.sh
	! bash tests/make_signoff/run.sh $(LRB_BUILD)/make_signoff/open_as_pass.sh > $(LRB_BUILD)/make_signoff/open_as_pass.log 2>&1
	grep "^FAIL" $(LRB_BUILD)/make_signoff/open_as_pass.log | cut -c1-160

# ROUTED NETLIST AUDIT AND FLOORPLAN TARGETS
# Cell list and SLVT share of each level's final netlist, and utilization,
# keep-outs, pins and channels of each final layout.
audit-routed: $(CHANNEL_DIR)/final/final.v $(TOP_DIR)/final/final.v
	$(PYTHON) scripts/cell_audit.py --dont-use $(CELL_LIST) --cells $(CELL_LIBRARY) \
	  lrb_channel=$(CHANNEL_DIR)/final/final.v lrb_top=$(TOP_DIR)/final/final.v

check-floorplan-routed: $(CHANNEL_DIR)/final/final.odb $(TOP_DIR)/final/final.odb
	status=0; for level in lrb_channel lrb_top; do \
	  $(FLOORPLAN_CHECK) --level $$level --stage routed --db $(LRB_BUILD)/$$level/final/final.odb \
	    > $(LRB_BUILD)/$$level/final/check_floorplan.rpt 2>&1 || status=1; \
	  grep -v "^PASS" $(LRB_BUILD)/$$level/final/check_floorplan.rpt; \
	done; exit $$status

# INSTANCES BY FUNCTION
# Instances and area of the routed partition by function, and the pins that
# its tie cells drive. The script fails when the rows miss an instance or when
# more than 0.5% of the instances match no rule, and must fail on the
# partition before its scan swap, whose flops no row takes.
breakdown-lrb_channel: $(CHANNEL_DIR)/final/final.odb
	$(OPENROAD) -python -exit -no_splash -threads 1 scripts/partition_breakdown.py --db $< \
	  --rst $(CHANNEL_DIR)/final/breakdown.rst > $(CHANNEL_DIR)/final/breakdown.rpt 2>&1; \
	  status=$$?; grep -v "^\[" $(CHANNEL_DIR)/final/breakdown.rpt; exit $$status

breakdown-lrb_channel-bad: $(CHANNEL_DIR)/place/pins.odb
	if $(OPENROAD) -python -exit -no_splash -threads 1 scripts/partition_breakdown.py --db $< \
	  > $(CHANNEL_DIR)/place/breakdown_bad.rpt 2>&1; then \
	  echo "breakdown passed a partition without scan flops"; exit 1; fi
	grep "^BREAKDOWN FAIL" $(CHANNEL_DIR)/place/breakdown_bad.rpt

# BUMP SOURCES
# The top's IR feed points in its sign-off configuration must be the grid's
# bump sites; the check must also reject a configuration with one moved.
check-bump-sources: $(TOP_DIR)/pdn/pdn.odb
	$(PYTHON) scripts/bump_sources.py $(TOP_DIR)/pdn/bumps.txt signoff/lrb_top.toml

check-bump-sources-bad: $(TOP_DIR)/pdn/pdn.odb
	sed '0,/"M9", /s/"M9", \([0-9.]*\), /"M9", 1\1, /' signoff/lrb_top.toml > $(TOP_DIR)/pdn/bad_sources.toml
	! $(PYTHON) scripts/bump_sources.py $(TOP_DIR)/pdn/bumps.txt $(TOP_DIR)/pdn/bad_sources.toml

# SIGN-OFF
# scripts/make_signoff.sh runs the steps in three phases: the partition's
# build; the top's build beside the partition's sign-off run and its checks
# on finished files; the top's sign-off run and IR spread check beside the
# checks that make builds prerequisites for. A level whose build fails stops
# the phases that read it, which are then named as not run. A sign-off run
# read as SIGNOFF OPEN is listed with its open items, and the last line is
# then MAKE SIGNOFF OPEN (exit 0, as the command's own). The partition's run ends before
# the top's starts, since the top's run reads its verdict. Threads: the top's
# stages take 8 and the partition's run 4 beside them; the top's run takes 8
# beside checks of at most 4 (make -j2 of two-thread sessions).
SIGNOFF_CHANNEL_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 8
SIGNOFF_BUILD_CHANNEL := final-lrb_channel views-lrb_channel
SIGNOFF_BUILD_TOP := final-lrb_top views-lrb_top
SIGNOFF_CHANNEL_SIDE := signoff:lrb_channel check-reset-x check-reset-x-bad check-scan-shift-lrb_channel
SIGNOFF_TOP_SIDE := signoff:lrb_top check-ir-spread check-ir-spread-bad
SIGNOFF_CHECKS := check-bump-sources check-bump-sources-bad \
  audit-routed check-floorplan-routed breakdown-lrb_channel breakdown-lrb_channel-bad \
  check-scan-shift-lrb_top check-scan-shift-bad check-flat-timing check-flat-timing-bad \
  check-clock-hierarchy check-clock-hierarchy-bad handoff check-handoff-bad check-port-latency-bad

.PHONY: signoff signoff-lrb_channel signoff-lrb_top audit-routed check-floorplan-routed \
  breakdown-lrb_channel breakdown-lrb_channel-bad \
  check-bump-sources check-bump-sources-bad

signoff-lrb_channel: final-lrb_channel views-lrb_channel
	signoff run signoff/lrb_channel.toml -j $(SIGNOFF_CHANNEL_JOBS) --out build/signoff/lrb_channel

signoff-lrb_top: final-lrb_top views-lrb_top
	signoff run signoff/lrb_top.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/lrb_top

signoff:
	env MAKE="$(MAKE)" PYTHON="$(PYTHON)" CHECK_MAKE_JOBS=-j2 \
	  SIGNOFF_CHANNEL_JOBS=$(SIGNOFF_CHANNEL_JOBS) SIGNOFF_TOP_JOBS=$(SIGNOFF_TOP_JOBS) \
	  BUILD_CHANNEL_STEPS="$(SIGNOFF_BUILD_CHANNEL)" BUILD_TOP_STEPS="$(SIGNOFF_BUILD_TOP)" \
	  CHANNEL_SIDE_STEPS="$(SIGNOFF_CHANNEL_SIDE)" TOP_SIDE_STEPS="$(SIGNOFF_TOP_SIDE)" \
	  CHECK_STEPS="$(SIGNOFF_CHECKS)" bash scripts/make_signoff.sh
