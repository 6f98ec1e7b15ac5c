# Physical flow: make synth, floorplan, pdn, place, cts, route, eco, finish, views, abstracts; make signoff

BUILD ?= build/veb
THREADS ?= 8
# The ECO's detailed route may take more threads than the rest of its session.
DETAILED_ROUTE_THREADS ?= $(THREADS)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= design.json
DESIGN_TOP ?= $(shell jq -r .top $(DESIGN_JSON))
DESIGN_FILES ?= $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC_FUNC ?= constraints/veb_func.sdc
SDC_SHIFT ?= constraints/veb_shift.sdc

export PLATFORM_DIR THREADS DETAILED_ROUTE_THREADS DESIGN_TOP SDC_FUNC SDC_SHIFT
export REPORT_DIR = $(BUILD)/reports
VIEWS_DIR = $(BUILD)/views
FINAL = $(BUILD)/6_final
# hand-off views: layout, netlist, parasitics, an SDC a mode, the abstract and a timing model a corner
VIEWS = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .v .spef _func.sdc _shift.sdc .lef _slow.lib _fast.lib)
export TMPDIR = /tmp

OPENROAD = openroad -no_init -no_splash -exit
FLOW_COMMON = flow/settings.tcl flow/setup.tcl

.PHONY: synth floorplan pdn place cts route eco finish views abstracts signoff check-floorplan check-floorplan-bad \
	placed-image FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
finish: $(BUILD)/6_final.gds
views: $(VIEWS)

# A stage reruns when the content of one of its inputs changes, not on a touched file:
# each stage depends on a list of checksums that is rewritten only when it differs.
define inputs
$(BUILD)/$(1).inputs: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,flow/settings.tcl flow/synth.tcl $(DESIGN_FILES)))
$(eval $(call inputs,floorplan,$(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl $(BUILD)/1_synth.v))
$(eval $(call inputs,pdn,$(FLOW_COMMON) flow/pdn.tcl $(BUILD)/2_floorplan.odb))
$(eval $(call inputs,place,$(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl scripts/bank_slack.tcl $(SDC_FUNC) $(BUILD)/3_pdn.odb))
$(eval $(call inputs,cts,$(FLOW_COMMON) flow/cts.tcl flow/clock_balance.tcl flow/useful_skew.tcl flow/timing_summary.tcl $(SDC_FUNC) $(BUILD)/4_place.odb))
$(eval $(call inputs,route,$(FLOW_COMMON) flow/route.tcl flow/timing_summary.tcl $(SDC_FUNC) $(BUILD)/5_cts.odb))
$(eval $(call inputs,eco,$(FLOW_COMMON) flow/extract.tcl flow/eco.tcl flow/useful_skew.tcl flow/eco_route.tcl flow/eco_electrical.tcl flow/eco_report.tcl flow/timing_summary.tcl $(SDC_FUNC) $(BUILD)/6_route.odb))
$(eval $(call inputs,finish,$(FLOW_COMMON) flow/finish.tcl flow/stream_gds.py flow/timing_summary.tcl $(SDC_FUNC) $(BUILD)/6_eco.odb))
$(eval $(call inputs,views,flow/settings.tcl flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FINAL).odb $(FINAL).spef))

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	DESIGN_FILES="$(DESIGN_FILES)" SYNTH_NETLIST=$@.tmp yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	mv $@.tmp $@

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	SYNTH_NETLIST=$(BUILD)/1_synth.v FLOORPLAN_DB=$@.tmp $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)
	mv $@.tmp $@

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PDN_DB=$@.tmp $(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/3_pdn.log; exit 1)
	mv $@.tmp $@

$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	PDN_DB=$(BUILD)/3_pdn.odb PLACE_DB=$@.tmp $(OPENROAD) flow/place.tcl > $(BUILD)/logs/4_place.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/4_place.log; exit 1)
	mv $@.tmp $@

$(BUILD)/5_cts.odb: $(BUILD)/cts.inputs
	PLACE_DB=$(BUILD)/4_place.odb CTS_DB=$@.tmp $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/5_cts.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/5_cts.log; exit 1)
	mv $@.tmp $@

$(BUILD)/6_route.odb: $(BUILD)/route.inputs
	CTS_DB=$(BUILD)/5_cts.odb ROUTE_DB=$@.tmp $(OPENROAD) flow/route.tcl > $(BUILD)/logs/6_route.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/6_route.log; exit 1)
	mv $@.tmp $@

# The routed block is extracted in a session of its own. Extraction rewrites the wires, and
# the ECO's detailed router, run in the same session, then found 2.4 million violations in its
# first pass and crashed.
$(BUILD)/6_eco.odb: $(BUILD)/eco.inputs
	rm -f $(BUILD)/6_eco_retry_nets.txt
	EXTRACT_DB=$(BUILD)/6_route.odb EXTRACT_SPEF=$(BUILD)/6_route.spef $(OPENROAD) flow/extract.tcl \
	  > $(BUILD)/logs/6_eco.log 2>&1 || (tail -30 $(BUILD)/logs/6_eco.log; exit 1)
	ROUTE_DB=$(BUILD)/6_route.odb ROUTE_SPEF=$(BUILD)/6_route.spef ECO_PLACED_DB=$(BUILD)/6_eco_placed.odb ECO_DB=$@.tmp \
	  $(OPENROAD) flow/eco.tcl >> $(BUILD)/logs/6_eco.log 2>&1 || (tail -30 $(BUILD)/logs/6_eco.log; exit 1)
	for attempt in 1 2 3 4; do \
	  ECO_PLACED_DB=$(BUILD)/6_eco_placed.odb ECO_DB=$@.tmp $(OPENROAD) flow/eco_route.tcl > $(BUILD)/logs/6_eco_route.log 2>&1 \
	    && break; \
	  cat $(BUILD)/logs/6_eco_route.log >> $(BUILD)/logs/6_eco.log; \
	  if [ $$attempt -eq 4 ] || ! tail -5 $(BUILD)/logs/6_eco_route.log | grep -q "to be run again"; then \
	    tail -30 $(BUILD)/logs/6_eco_route.log; exit 1; fi; \
	done
	cat $(BUILD)/logs/6_eco_route.log >> $(BUILD)/logs/6_eco.log
	ECO_DB=$@.tmp ECO_SPEF=$(BUILD)/6_eco.spef $(OPENROAD) flow/eco_electrical.tcl >> $(BUILD)/logs/6_eco.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/6_eco.log; exit 1)
	mv $@.tmp $@

# The GDS is written last, so it stands for the whole finish stage.
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).sdc $(FINAL).spef: $(FINAL).gds

$(FINAL).gds: $(BUILD)/finish.inputs
	rm -f $@
	ECO_DB=$(BUILD)/6_eco.odb FINAL_BASE=$(FINAL) $(OPENROAD) flow/finish.tcl > $(BUILD)/logs/6_finish.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/6_finish.log; exit 1)

# Hand-off views. Layout, netlist and parasitics are copies of the finish stage's.
$(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .v .spef): $(VIEWS_DIR)/$(DESIGN_TOP).%: $(FINAL).%
	@mkdir -p $(@D)
	cp $< $@

# A Liberty model a corner, each in a session that loads that corner alone; the slow one also
# writes the LEF abstract. The first line of each names this target.
$(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib $(VIEWS_DIR)/$(DESIGN_TOP)_fast.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD)/views.inputs
	VIEW_CORNER=$* FINAL_BASE=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl > $(BUILD)/logs/7_views_$*.log 2>&1 \
	  || (tail -30 $(BUILD)/logs/7_views_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(VIEWS_DIR)/$(DESIGN_TOP)_slow.lib

# The abstract and the two models are committed in views/ for the hand-off: this renews them from
# the views just built, and sign-off's rebuilt check holds them equal afterwards.
abstracts: $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.lef _slow.lib _fast.lib)
	cp $^ views/

# An SDC a mode, from constraints/, written whole on the final layout at the slow corner.
SDC_func = $(SDC_FUNC)
SDC_shift = $(SDC_SHIFT)
$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD)/views.inputs
	VIEW_CORNER=slow VIEW_MODE=$* VIEW_SDC=$(SDC_$*) FINAL_BASE=$(FINAL) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/views.tcl \
	  > $(BUILD)/logs/7_views_$*.log 2>&1 || (tail -30 $(BUILD)/logs/7_views_$*.log; exit 1)

# Everything from a clean checkout to GDS and views, then the sign-off command and the project's
# own checks on the final database. The checks run even when the command fails, and the target
# fails if either does. signoff/veb.toml reads build/veb, so BUILD must stay at its default.
OWN_CHECKS = check-xcheck check-slvt check-utilization check-power-ratio check-scan-shift check-clock check-bank-slack check-views \
	check-idle-access

signoff: $(FINAL).gds views
	@test "$(BUILD)" = build/veb || { echo "signoff reads build/veb; run it with the default BUILD"; exit 1; }
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff-full || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SLVT_INPUT=$(FINAL).odb POWER_NETLIST=$(FINAL).v POWER_SPEF=$(FINAL).spef \
	  SCAN_DB=$(FINAL).odb CLOCK_DB=$(FINAL).odb CLOCK_SPEF=$(FINAL).spef || status=1; \
	exit $$status

# floorplan targets held against the placed design
check-floorplan: $(BUILD)/4_place.odb
	FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACE_DB=$(BUILD)/4_place.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl

# the same check must fail on a settings file that routes signals on M8
check-floorplan-bad: $(BUILD)/4_place.odb
	@if FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACE_DB=$(BUILD)/4_place.odb SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl; then echo "check_floorplan passed a bad input"; exit 1; \
	  else echo "check_floorplan failed on the bad input, as it must"; fi

# picture of the placed floorplan for runs/
placed-image: $(BUILD)/4_place.odb
	PLACE_DB=$< IMAGE=runs/placed.png $(OPENROAD) scripts/placed_image.tcl

# the picture of the routed block is made by routed-image in scripts/figures.mk

# Trial, not part of make signoff: threshold-voltage recovery on the final database (runs/vt-recovery.rst)
VT_TRIAL_DIR = $(BUILD)/vt_trial
.PHONY: vt-trial
vt-trial: $(FINAL).odb $(FINAL).spef
	mkdir -p $(VT_TRIAL_DIR)
	TRIAL_INPUT=$(FINAL) TRIAL_REPORT=$(VT_TRIAL_DIR)/vt.txt TRIAL_SETUP_MARGIN=15 TRIAL_HOLD_MARGIN=10 \
	  TRIAL_OUTPUT=$(VT_TRIAL_DIR)/6_final_vt.odb $(OPENROAD) scripts/vt_recovery.tcl > $(VT_TRIAL_DIR)/vt.log 2>&1
