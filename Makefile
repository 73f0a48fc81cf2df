# Dinant-HCU build, one checkpoint per stage under build/LEVEL/

SHELL := bash
# The flow can repeat exactly only at a fixed thread count, and not always
# then (README, Known weaknesses); the record in runs/signoff.csv was made
# at 8 threads.
THREADS ?= 8
BUILD ?= build
DESIGNS ?= designs
OPENROAD := openroad -no_init -no_splash -exit
LANE := $(BUILD)/hcu_lane
TOP := $(BUILD)/dinant_hcu

# The top reads the lane's views from this lane checkpoint: the routed and
# extracted lane, or for a quick top netlist (as in CI) the placed one.
LANE_VIEWS_FROM ?= 6_final

export FLOW_THREADS := $(THREADS)
export FLOW_LANE := $(LANE)
export FLOW_KIT := $(BUILD)/kit
SRAM := RM_IHPSG13_1P_1024x16_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/kit/$(SRAM)_$(corner).lib)

.PHONY: synth floorplan place check-floorplan
.PHONY: lane-synth lane-floorplan lane-place lane-views lane-check
.PHONY: top-synth top-floorplan top-place top-check
.PHONY: check-floorplan-fails ci model clean

synth: lane-synth top-synth
floorplan: lane-floorplan top-floorplan
place: lane-place top-place
check-floorplan: lane-check top-check

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-views: $(LANE)/views/hcu_lane.lef $(LANE)/views/hcu_lane_slow.lib $(LANE)/views/hcu_lane_fast.lib $(LANE)/views/hcu_lane_typ.lib
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb

# A stage runs with its level and folders in the environment and
# keeps its log beside its checkpoint. The log's end is shown on failure.
stage = mkdir -p $(BUILD)/$(1)/logs && \
  FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_DESIGN=$(DESIGNS)/$(1).json $(2) \
  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

.SECONDEXPANSION:

# Content stamps
# A stage depends on a stamp of its inputs' content, not on their dates, so
# that a fresh checkout over a kept build folder redoes only what changed.
.PHONY: FORCE
FORCE:

# Stamps and checkpoints are kept, never removed as intermediate files.
.SECONDARY:

$(BUILD)/%/stamps/1_synth: FORCE
	@flow/scripts/stamp.sh $@ $(DESIGNS)/$*.json $(call rtl_files,$*) flow/synth.tcl flow/scripts/kit.tcl flow/$*/config.tcl

$(BUILD)/%/stamps/2_floorplan: FORCE
	@flow/scripts/stamp.sh $@ constraints/$*.sdc flow/floorplan.tcl flow/scripts/load.tcl flow/scripts/kit.tcl \
	  flow/scripts/pins.tcl flow/scripts/check_macros.tcl $(wildcard flow/$*/*.tcl)

$(BUILD)/%/stamps/3_place: FORCE
	@flow/scripts/stamp.sh $@ flow/place.tcl flow/scripts/scan_chains.tcl flow/scripts/ties.tcl flow/scripts/groups.tcl

# The views' stamp holds the checkpoint's content too, so that views from
# another checkpoint are written again.
$(LANE)/stamps/views: $(LANE)/$(LANE_VIEWS_FROM).odb FORCE
	@flow/scripts/stamp.sh $@ flow/views.tcl $<

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	$(call stage,$*,yosys -c flow/synth.tcl,1_synth)
	cat $(BUILD)/$*/reports/synth_size.txt

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/stamps/2_floorplan
	$(call stage,$*,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb $(BUILD)/%/stamps/3_place
	$(call stage,$*,$(OPENROAD) flow/place.tcl,3_place)
	cat $(BUILD)/$*/reports/3_place_slack.txt

# Lane views for the top, one session for each corner
$(LANE)/views/hcu_lane.lef: $(LANE)/$(LANE_VIEWS_FROM).odb $(LANE)/stamps/views
	$(call stage,hcu_lane,FLOW_VIEW=lef FLOW_INPUT=$(LANE_VIEWS_FROM).odb $(OPENROAD) flow/views.tcl,views_lef)

$(LANE)/views/hcu_lane_%.lib: $(LANE)/$(LANE_VIEWS_FROM).odb $(LANE)/stamps/views
	$(call stage,hcu_lane,FLOW_VIEW=$* FLOW_INPUT=$(LANE_VIEWS_FROM).odb $(OPENROAD) flow/views.tcl,views_$*)

$(TOP)/1_synth.v: $(SRAM_LIBS)
$(TOP)/2_floorplan.odb: $(LANE)/views/hcu_lane.lef $(LANE)/views/hcu_lane_slow.lib $(LANE)/views/hcu_lane_fast.lib

# The kit's SRAM views give the output pins' max_capacitance in farads under a
# picofarad unit (6.4e-14), which stops repair. The flow reads copies that give
# it in picofarads.
$(BUILD)/kit/$(SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_%.lib
	mkdir -p $(BUILD)/kit
	sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' $< > $@

# Floorplan and scan targets on the placed design
lane-check: $(LANE)/3_place.odb
	FLOW_LEVEL=hcu_lane FLOW_OUT=$(LANE) $(OPENROAD) scripts/check_floorplan.tcl

top-check: $(TOP)/3_place.odb
	FLOW_LEVEL=dinant_hcu FLOW_OUT=$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a lane with the faults of tests/cases/floorplan_damage.tcl,
# and name each of them.
check-floorplan-fails: $(LANE)/3_place.odb
	! FLOW_LEVEL=hcu_lane FLOW_OUT=$(LANE) FLOW_DAMAGE=tests/cases/floorplan_damage.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan_damaged.log 2>&1
	grep "^fail" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail pin_sides" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail pin_order" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail routing_layers" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail scan_chains" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail spare_cells" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "^fail spare_reach" $(LANE)/logs/check_floorplan_damaged.log
	grep -q "FLOORPLAN FAIL" $(LANE)/logs/check_floorplan_damaged.log

ci:
	bash .ci/run

model:
	$(MAKE) -C model/murphi

# Four-state reset check of both levels in Icarus
.PHONY: four-state
four-state:
	python3 scripts/xcheck/run.py

# Line and branch coverage of both benches, by the sign-off command's coverage check
.PHONY: coverage
coverage:
	signoff run signoff/hcu_lane.toml --only coverage -j $(THREADS) --out $(BUILD)/coverage/hcu_lane
	signoff run signoff/dinant_hcu.toml --only coverage -j $(THREADS) --out $(BUILD)/coverage/dinant_hcu

# Later stages
-include flow/backend.mk

# The project's own checks of what the sign-off command does not measure
-include scripts/targets/targets.mk

# Release 1.2 ECO: patched sources, the ECO lane from the base lane's routed
# database, and the top with the ECO lane's views
-include eco/eco.mk
-include eco/eco_stage.mk
-include eco/eco_top.mk

# Flat timing of both levels from their final netlists and SPEF
# FLAT_OPTIONS=-development times placement estimates where a level has no
# final files yet.
FLAT_OPTIONS ?=
FLAT_OUT ?= $(BUILD)/flat
.PHONY: flat-timing flat-timing-fails

flat-timing:
	tclsh scripts/flat_timing/flat_timing.tcl -build $(BUILD) -out $(FLAT_OUT) -threads $(THREADS) $(FLAT_OPTIONS)

# The flat run must fail on the faults of tests/cases/flat_timing_damage.tcl,
# and name each of them.
flat-timing-fails:
	mkdir -p $(FLAT_OUT)
	! tclsh scripts/flat_timing/flat_timing.tcl -build $(BUILD) -out $(FLAT_OUT)/damaged -threads $(THREADS) \
	  -damage tests/cases/flat_timing_damage.tcl $(FLAT_OPTIONS) > $(FLAT_OUT)/damaged.log 2>&1
	grep "^fail" $(FLAT_OUT)/damaged.log
	grep -q "^fail annotation func slow u_lane2 " $(FLAT_OUT)/damaged.log
	grep -q "^fail capacitance func slow u_lane2 " $(FLAT_OUT)/damaged.log
	grep -q "^fail lane_pins clk_core func slow " $(FLAT_OUT)/damaged.log
	grep -q "^fail hold_path func fast " $(FLAT_OUT)/damaged.log
	grep -q "^fail hold_path shift fast " $(FLAT_OUT)/damaged.log
	grep -q "^fail constrained func slow " $(FLAT_OUT)/damaged.log
	grep -q "^FLAT TIMING FAIL" $(FLAT_OUT)/damaged.log

# Partition budgets: the specification's table and its hand-off copy, written
# from the rows in flow/handoff/partition_budgets.toml and the reports of the
# final runs. BUDGET_OPTIONS names other reports or runs (--path SOURCE=PATH,
# --run SOURCE=RUN).
# The boundary check runs first, and the budgets are not written when a
# boundary does not fit.
BUDGET_OPTIONS ?=
.PHONY: budgets
budgets: budget-boundaries
	python3 flow/handoff/partition_budgets.py --definition flow/handoff/partition_budgets.toml \
	  --csv doc/partition_budgets.csv --rst doc/partition_budgets.rst $(BUDGET_OPTIONS)

# Boundary check of the lane's port budgets, in both modes, on the top wiring
# of the routed top as flow/handoff/top_wires.tcl measures it
# (flow/handoff/boundaries.toml)
TOP_WIRES := $(TOP)/reports/top_wires.txt
BOUNDARY_OUT ?= $(BUILD)/boundaries
.PHONY: budget-boundaries budget-boundaries-fails

$(TOP_WIRES): $(TOP)/6_final.odb $(TOP)/6_final_slow.spef $(LANE)/views/hcu_lane_slow.lib \
  flow/handoff/top_wires.tcl constraints/dinant_hcu.sdc
	$(call stage,dinant_hcu,TOP_WIRES_REPORT=$@ $(OPENROAD) flow/handoff/top_wires.tcl,top_wires)
	cat $@

budget-boundaries: $(TOP_WIRES)
	python3 flow/handoff/boundaries.py --wires $(TOP_WIRES)

# With the example wiring of tests/cases/top_wires_example.txt, the check must
# fail on lane budgets that leave the top no wiring and load every output
# with 20 fF (tests/cases/boundaries_18ns.toml), and name the boundaries and
# loads they break, and pass on the committed budgets. A wire report cut
# short must stop it.
budget-boundaries-fails:
	mkdir -p $(BOUNDARY_OUT)
	head -n 8 tests/cases/top_wires_example.txt > $(BOUNDARY_OUT)/top_wires_cut.txt
	! python3 flow/handoff/boundaries.py --wires $(BOUNDARY_OUT)/top_wires_cut.txt > $(BOUNDARY_OUT)/cut.log 2>&1
	grep -q "^BOUNDARIES ERROR: .* no total line" $(BOUNDARY_OUT)/cut.log
	! python3 flow/handoff/boundaries.py --lane tests/cases/boundaries_18ns.toml \
	  --wires tests/cases/top_wires_example.txt > $(BOUNDARY_OUT)/no_wiring.log 2>&1
	grep "^fail" $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +ring_hop +func " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +ring_exit +func " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +scan_core_in +func " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +scan_ring_out +func " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +reset_core +func " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +records_in +shift " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +ring_out +20.0 fF " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +queue_out +20.0 fF " $(BOUNDARY_OUT)/no_wiring.log
	grep -Eq "^fail +reset_ring +shift " $(BOUNDARY_OUT)/no_wiring.log
	grep -q "^BOUNDARIES FAIL: " $(BOUNDARY_OUT)/no_wiring.log
	python3 flow/handoff/boundaries.py --wires tests/cases/top_wires_example.txt > $(BOUNDARY_OUT)/example.log 2>&1 \
	  || { cat $(BOUNDARY_OUT)/example.log; exit 1; }
	grep -q "^BOUNDARIES PASS: " $(BOUNDARY_OUT)/example.log

# Sign-off from a clean checkout: both levels of the base to GDS, the ECO
# lane made from the base lane's routed database and the ECO top on it, the
# sign-off command on all four at the release bars (--release, each with its
# own --out), which compares the main figures with the committed
# runs/signoff.csv, then flat timing, the project's own checks and the
# four-state check of the base and of the ECO, the partition budgets from
# this run's reports, and the hand-off again with those budgets, its manifest
# naming the commit, and the checksums of the four GDS files. It takes hours
# at 8 threads and runs outside CI. SIGNOFF_RUN names the run in the budgets'
# Run column; by default it is signoff_ and the commit. Each part runs even
# where an earlier one failed, and the target fails if any did. At the
# release bars a level of over 10,000 cells is checked without the kit's
# extra DRC rules; make drc-extra and drc-extra-eco run them on the same top
# GDS files.
#
# The sign-off command refuses --record together with --release ("CI and
# releases compare figures with the record; write it in a run of your own"),
# so the record is written by make signoff-record, in runs of their own, and
# committed before the release run.
SIGNOFF_COMMIT := $(shell git rev-parse --short=7 HEAD 2>/dev/null)
SIGNOFF_RUN ?= signoff_$(or $(SIGNOFF_COMMIT),unknown)
SIGNOFF_OUT := $(BUILD)/signoff
budget_sources := lane_signoff lane_figures lane_latency top_flat top_ir
.PHONY: signoff drc-extra drc-extra-eco target-checks-eco four-state-eco
signoff:
	@echo "make signoff: run $(SIGNOFF_RUN), $(THREADS) threads"
	status=0; \
	$(MAKE) -k backend || status=1; \
	$(MAKE) -k eco-lane eco-top || status=1; \
	signoff run signoff/hcu_lane.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/hcu_lane || status=1; \
	signoff run signoff/dinant_hcu.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu || status=1; \
	signoff run signoff/hcu_lane_eco.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/hcu_lane_eco || status=1; \
	signoff run signoff/dinant_hcu_eco.toml --release -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu_eco || status=1; \
	$(MAKE) -k flat-timing target-checks four-state flat-timing-eco target-checks-eco four-state-eco || status=1; \
	$(MAKE) budgets BUDGET_OPTIONS="$(foreach source,$(budget_sources),--run $(source)=$(SIGNOFF_RUN))" || status=1; \
	$(MAKE) handoff || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	sha256sum $(LANE)/6_final.gds $(TOP)/6_final.gds $(BUILD)/hcu_lane_eco/6_final.gds \
	  $(BUILD)/dinant_hcu_eco/6_final.gds | tee $(SIGNOFF_OUT)/gds.sha256 || status=1; \
	echo "make signoff: exit status $$status"; \
	exit $$status

# The own checks on the ECO's levels, where they apply: the spare check is the
# base's, since the ECO uses some of its islands.
target-checks-eco:
	$(MAKE) -k scan-shift-lane scan-shift-flat hold-share hold-share-lane lane-utilization lane-channels \
	  TARGETS=$(BUILD)/targets_eco TARGET_LANE_DB=$(BUILD)/hcu_lane_eco/6_final.odb \
	  TARGET_TOP_DB=$(BUILD)/dinant_hcu_eco/6_final.odb TARGET_LANE_NETLIST=$(BUILD)/hcu_lane_eco/6_final.v \
	  TARGET_TOP_NETLIST=$(BUILD)/dinant_hcu_eco/6_final.v

four-state-eco:
	python3 scripts/xcheck/run.py --patch eco/patches/10_record_buffer.patch

# The main figures of all four levels, base and ECO, recorded in
# runs/signoff.csv from the databases as built, each in a sign-off run of its
# own; commit the file. make signoff then compares with it. The lane runs
# first and in its usual folder, since the top's LVS and levels checks read
# the lane's run there: with the lane's run elsewhere, the top's LVS stopped
# on "nothing shows that this macro is clean". The top's record run takes
# only the groups that give its recorded figures: outside the release bars a
# whole run also takes the kit's extra DRC decks, over four hours on the top
# (the release 1.1 build's record run was stopped in them after an hour,
# every other group passed). The goals group is taken too, since the goals'
# own figures (top_cell_area_um2, top_power_mw) are recorded; without it the
# release check failed on their missing rows.
.PHONY: signoff-record
signoff-record:
	signoff run signoff/hcu_lane.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/hcu_lane
	signoff run signoff/dinant_hcu.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu \
	  --only bench,size,placement,routing,power,slack,constrained,exceptions,goals
	signoff run signoff/hcu_lane_eco.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/hcu_lane_eco
	signoff run signoff/dinant_hcu_eco.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu_eco \
	  --only bench,size,placement,routing,power,slack,constrained,exceptions,goals

# The kit's extra DRC rules on the top's GDS as it stands, in a sign-off run
# of its own (over two and a half hours on the top, up to 12 GB a deck: run it
# alone). The GDS's checksum is written before the run and must be the same
# after it. drc-extra-eco does the same for the ECO top.
drc-extra:
	mkdir -p $(SIGNOFF_OUT)
	sha256sum $(TOP)/6_final.gds | tee $(SIGNOFF_OUT)/dinant_hcu_drc_extra.sha256
	signoff run signoff/dinant_hcu.toml --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu_drc_extra
	sha256sum --check $(SIGNOFF_OUT)/dinant_hcu_drc_extra.sha256

drc-extra-eco:
	mkdir -p $(SIGNOFF_OUT)
	sha256sum $(BUILD)/dinant_hcu_eco/6_final.gds | tee $(SIGNOFF_OUT)/dinant_hcu_eco_drc_extra.sha256
	signoff run signoff/dinant_hcu_eco.toml --only drc -j $(THREADS) --out $(SIGNOFF_OUT)/dinant_hcu_eco_drc_extra
	sha256sum --check $(SIGNOFF_OUT)/dinant_hcu_eco_drc_extra.sha256

clean:
	rm -rf $(LANE) $(TOP) $(BUILD)/kit
