# SCAN SHIFT SIMULATION
# The routed netlists are read as they stand. A missing netlist or chain file
# fails the check, and nothing here rebuilds them.
LRB_BUILD ?= $(CURDIR)/build
PYTHON ?= python3

SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py
SCAN_SHIFT_DIR := $(LRB_BUILD)/scan_shift
SCAN_CHANNEL_NETLIST ?= $(LRB_BUILD)/lrb_channel/final/final.v
SCAN_TOP_NETLIST ?= $(LRB_BUILD)/lrb_top/final/final.v
SCAN_CHANNEL_CHAINS ?= $(LRB_BUILD)/lrb_channel/place/scan_chains.txt
SCAN_TOP_CHAINS ?= $(LRB_BUILD)/lrb_top/place/scan_chains.txt
SCAN_CHANNEL_MODELS := macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv macros/fakeregfile_64x64.sv
SCAN_TOP_MODELS := $(SCAN_CHANNEL_MODELS) macros/fakeregfile_128x64.sv macros/fakeram_256x64.sv

# Report first, then the exit status of the check
define scan_shift_report
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(SCAN_SHIFT) $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

.PHONY: check-scan-shift check-scan-shift-lrb_channel check-scan-shift-lrb_top check-scan-shift-bad

check-scan-shift: check-scan-shift-lrb_channel check-scan-shift-lrb_top check-scan-shift-bad

check-scan-shift-lrb_channel:
	$(call scan_shift_report,--top lrb_channel --netlist $(SCAN_CHANNEL_NETLIST) \
	  --chains $(SCAN_CHANNEL_CHAINS) $(addprefix --models ,$(SCAN_CHANNEL_MODELS)) \
	  --clock clk --hold rst_n=1 --out $(SCAN_SHIFT_DIR)/lrb_channel,$(SCAN_SHIFT_DIR)/lrb_channel.rpt)

# Partition u_channelN carries top chains 8N to 8N+7, and the ring chain
# shifts on ring_clk alone.
check-scan-shift-lrb_top:
	$(call scan_shift_report,--top lrb_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CHANNEL_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) $(foreach base,0 8 16 24,--chains $(SCAN_CHANNEL_CHAINS):$(base)) \
	  $(addprefix --models ,$(SCAN_TOP_MODELS)) --clock clk --clock ring_clk=34 \
	  --hold rst_n=1 --hold ring_rst_n=1 --out $(SCAN_SHIFT_DIR)/lrb_top,$(SCAN_SHIFT_DIR)/lrb_top.rpt)

# A copy of the partition with chains 5 and 6 swapped at their inputs and one
# link cut must fail on exactly those three chains.
SCAN_BAD_DIR := $(SCAN_SHIFT_DIR)/bad
SCAN_CUT_FLOP := u_pc0.u_wr_path/phy_tx_addr[13]$$_SDFF_PN0_

check-scan-shift-bad:
	rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	sed -f tests/cases/scan_shift_bad.sed $(SCAN_CHANNEL_NETLIST) > $(SCAN_BAD_DIR)/final.v
	test $$(diff $(SCAN_CHANNEL_NETLIST) $(SCAN_BAD_DIR)/final.v | grep -c '^>') -eq 3
	if $(SCAN_SHIFT) --top lrb_channel --netlist $(SCAN_BAD_DIR)/final.v --chains $(SCAN_CHANNEL_CHAINS) \
	  $(addprefix --models ,$(SCAN_CHANNEL_MODELS)) --clock clk --hold rst_n=1 \
	  --out $(SCAN_BAD_DIR)/run > $(SCAN_BAD_DIR)/check.rpt 2>&1; then \
	  cat $(SCAN_BAD_DIR)/check.rpt; echo "scan shift check passed a broken netlist"; exit 1; fi
	cat $(SCAN_BAD_DIR)/check.rpt
	cut=$$(awk -v flop='$(SCAN_CUT_FLOP)' '/^chain/ {chain = $$2} {name = $$1; gsub(/\\/, "", name)} \
	  name == flop {print chain}' $(SCAN_CHANNEL_CHAINS)); \
	  test -n "$$cut" && grep -q "^FAIL chain $$cut: .*unknown bits" $(SCAN_BAD_DIR)/check.rpt
	grep -q "^FAIL chain 5: " $(SCAN_BAD_DIR)/check.rpt
	grep -q "^FAIL chain 6: " $(SCAN_BAD_DIR)/check.rpt
	grep -q "^SCAN SHIFT FAIL lrb_channel: 5 of 8 chains" $(SCAN_BAD_DIR)/check.rpt
	@echo "scan shift check fails on the broken netlist, as it must"
