# Own checks of the project beside signoff. A bad-input target passes only when its check fails as it must.

CHECKS_DIR ?= $(BUILD)/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Runs a check that must fail on a bad input, and passes when it failed with the expected message.
# $(1): command, $(2): text the failure must print
define expect_failure
	@if $(1) > $(CHECKS_DIR)/last_bad.log 2>&1; then \
	  grep -E '^[a-z_]+: ' $(CHECKS_DIR)/last_bad.log; echo "the check passed a bad input"; exit 1; fi; \
	grep -E '^[a-z_]+: ' $(CHECKS_DIR)/last_bad.log; \
	grep -q '$(2)' $(CHECKS_DIR)/last_bad.log || { echo "the check failed without the expected message: $(2)"; exit 1; }; \
	echo "failed on the bad input, as it must"
endef

.PHONY: checks check-xcheck check-xcheck-bad check-slvt check-slvt-bad check-utilization check-utilization-bad \
	check-power-ratio check-power-ratio-bad check-scan-shift check-scan-shift-bad check-clock check-clock-bad \
	check-bank-slack check-bank-slack-bad check-views check-views-bad check-idle-access check-idle-access-bad

checks: check-xcheck check-slvt check-utilization check-power-ratio check-scan-shift check-clock check-bank-slack check-views \
	check-idle-access

$(CHECKS_DIR):
	mkdir -p $@

# four-state reset check of the synthesized netlist
check-xcheck: $(BUILD)/1_synth.v | $(CHECKS_DIR)
	tclsh scripts/xcheck.tcl $(BUILD)/1_synth.v $(CHECKS_DIR)/xcheck

check-xcheck-bad: $(BUILD)/1_synth.v | $(CHECKS_DIR)
	mkdir -p $(CHECKS_DIR)/xcheck_cut
	sed -f tests/cases/xcheck_cut_reset.sed $(BUILD)/1_synth.v > $(CHECKS_DIR)/xcheck_cut/netlist.v
	@! cmp -s $(BUILD)/1_synth.v $(CHECKS_DIR)/xcheck_cut/netlist.v || { echo "the case cut nothing"; exit 1; }
	$(call expect_failure,tclsh scripts/xcheck.tcl $(CHECKS_DIR)/xcheck_cut/netlist.v $(CHECKS_DIR)/xcheck_cut,unknown values in)

# SLVT share of a netlist or database
SLVT_INPUT ?= $(BUILD)/1_synth.v

check-slvt: $(SLVT_INPUT)
	SLVT_INPUT=$(SLVT_INPUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-slvt-bad: | $(CHECKS_DIR)
	$(call expect_failure,SLVT_INPUT=tests/cases/slvt_heavy.v $(CHECK_OPENROAD) scripts/slvt_share.tcl,66.7% SLVT)

# utilization: the target at the floorplan, the later stages reported
check-utilization: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	UTILIZATION_DB=$(BUILD)/2_floorplan.odb UTILIZATION_STAGE=floorplan $(CHECK_OPENROAD) scripts/utilization.tcl
	UTILIZATION_DB=$(BUILD)/4_place.odb $(CHECK_OPENROAD) scripts/utilization.tcl
	@if [ -f $(BUILD)/6_final.odb ]; then UTILIZATION_DB=$(BUILD)/6_final.odb $(CHECK_OPENROAD) scripts/utilization.tcl; \
	  else echo "utilization: no $(BUILD)/6_final.odb, final figure not reported"; fi

check-utilization-bad: | $(CHECKS_DIR)
	$(call expect_failure,UTILIZATION_DB=tests/cases/utilization_sparse.def UTILIZATION_STAGE=floorplan $(CHECK_OPENROAD) scripts/utilization.tcl,target 52)

# idle-to-load power ratio; the routed netlist and its parasitics replace the synthesized one when given
POWER_NETLIST ?= $(BUILD)/1_synth.v
POWER_SPEF ?=

check-power-ratio: $(POWER_NETLIST) | $(CHECKS_DIR)
	tclsh scripts/power_ratio.tcl -netlist $(POWER_NETLIST) -work $(CHECKS_DIR)/power $(if $(POWER_SPEF),-spef $(POWER_SPEF))

# the load run's activity passed as idle
check-power-ratio-bad: | $(CHECKS_DIR)
	@test -f $(CHECKS_DIR)/power/load.vcd || { echo "no load activity: run make check-power-ratio first"; exit 1; }
	$(call expect_failure,tclsh scripts/power_ratio.tcl -netlist $(POWER_NETLIST) -work $(CHECKS_DIR)/power_bad $(if $(POWER_SPEF),-spef $(POWER_SPEF)) -load_vcd $(CHECKS_DIR)/power/load.vcd -idle_vcd $(CHECKS_DIR)/power/load.vcd,FAIL idle)

# scan shift through every chain of the stitched, placed design
SCAN_DB ?= $(BUILD)/4_place.odb

check-scan-shift: $(SCAN_DB) | $(CHECKS_DIR)
	tclsh scripts/scan_shift.tcl -db $(SCAN_DB) -work $(CHECKS_DIR)/scan

check-scan-shift-bad: $(SCAN_DB) | $(CHECKS_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_CUT_NETLIST=$(CHECKS_DIR)/scan_cut.v $(CHECK_OPENROAD) tests/cases/scan_cut_chain.tcl
	$(call expect_failure,tclsh scripts/scan_shift.tcl -netlist $(CHECKS_DIR)/scan_cut.v -work $(CHECKS_DIR)/scan_cut,chain 3 is broken)

# insertion delay and skew after the clock tree, slow and fast corners
CLOCK_DB ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=

check-clock: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=slow $(CHECK_OPENROAD) scripts/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=fast $(CHECK_OPENROAD) scripts/clock_report.tcl

check-clock-bad: $(CLOCK_DB) | $(CHECKS_DIR)
	CLOCK_GOOD_DB=$(CLOCK_DB) CLOCK_BAD_DB=$(CHECKS_DIR)/clock_late.odb $(CHECK_OPENROAD) tests/cases/clock_late_port_register.tcl
	$(call expect_failure,CLOCK_DB=$(CHECKS_DIR)/clock_late.odb CLOCK_CORNER=slow $(CHECK_OPENROAD) scripts/clock_report.tcl,from the mean of clk)

# round-trip setup slack of each bank at the slow corner
BANK_DB ?= $(BUILD)/6_final.odb
BANK_SPEF ?= $(BUILD)/6_final.spef

check-bank-slack: $(BANK_DB) | $(CHECKS_DIR)
	BANK_DB=$(BANK_DB) BANK_SPEF=$(BANK_SPEF) $(CHECK_OPENROAD) scripts/bank_slack.tcl

# the functional SDC with 400 ps more setup uncertainty
check-bank-slack-bad: $(BANK_DB) | $(CHECKS_DIR)
	$(call expect_failure,BANK_DB=$(BANK_DB) BANK_SPEF=$(BANK_SPEF) BANK_SDC=tests/cases/bank_slack_tight.sdc $(CHECK_OPENROAD) scripts/bank_slack.tcl,round trip slack)

# read-back of the committed abstracts: veb alone in an empty top, its ports timed against the
# functional port budgets, with one Liberty model a session
VIEWS_READBACK = VIEWS_LEF=views/veb.lef VIEWS_SDC=$(SDC_FUNC) VIEWS_ALLOW=$(SIGNOFF_CONFIG) VIEWS_WORK=$(CHECKS_DIR)/views \
	$(CHECK_OPENROAD) scripts/views_readback.tcl

check-views: | $(CHECKS_DIR)
	VIEWS_LIB=views/veb_slow.lib $(VIEWS_READBACK)
	VIEWS_LIB=views/veb_fast.lib $(VIEWS_READBACK)

# the slow model without its output tx_hdr_ready
check-views-bad: | $(CHECKS_DIR)
	sed -f tests/cases/views_cut_port.sed views/veb_slow.lib > $(CHECKS_DIR)/veb_slow_cut.lib
	@! cmp -s views/veb_slow.lib $(CHECKS_DIR)/veb_slow_cut.lib || { echo "the case cut nothing"; exit 1; }
	$(call expect_failure,VIEWS_LIB=$(CHECKS_DIR)/veb_slow_cut.lib $(VIEWS_READBACK),tx_hdr_ready is unconstrained)

# macro accesses in the idle windows of the aging run, counted by a checker bound to the macro models
IDLE_ACCESS = tclsh scripts/idle_access.tcl -jobs $(THREADS)

check-idle-access: | $(CHECKS_DIR)
	$(IDLE_ACCESS) -work $(CHECKS_DIR)/idle_access

# a copy of the RTL with every bank's request valid held high
check-idle-access-bad: | $(CHECKS_DIR)
	rm -rf $(CHECKS_DIR)/idle_access_bad
	mkdir -p $(CHECKS_DIR)/idle_access_bad/rtl
	cp rtl/*.sv $(CHECKS_DIR)/idle_access_bad/rtl/
	sed -f tests/cases/idle_bank_always_valid.sed rtl/veb_xbar_req.sv > $(CHECKS_DIR)/idle_access_bad/rtl/veb_xbar_req.sv
	@! cmp -s rtl/veb_xbar_req.sv $(CHECKS_DIR)/idle_access_bad/rtl/veb_xbar_req.sv || { echo "the case changed nothing"; exit 1; }
	$(call expect_failure,$(IDLE_ACCESS) -work $(CHECKS_DIR)/idle_access_bad -rtl $(CHECKS_DIR)/idle_access_bad/rtl,bank accesses outside sweep visits)
