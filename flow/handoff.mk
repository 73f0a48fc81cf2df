# Hand-off to chip integration, written from the final databases of both
# levels into one folder with a manifest of every file

HANDOFF ?= $(BUILD)/handoff
.PHONY: handoff

handoff_levels := hcu_lane dinant_hcu
handoff_corners := slow typ fast
handoff_sdc_corners := slow fast
handoff_files := $(foreach level,$(handoff_levels),$(addprefix $(HANDOFF)/$(level), \
    .gds .lef .v $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) \
    $(foreach mode,func shift,$(foreach corner,$(handoff_sdc_corners),_$(mode)_$(corner).sdc)))) \
  $(HANDOFF)/dinant_hcu_flat.v $(HANDOFF)/hcu_lane_latency.txt $(HANDOFF)/partition_budgets.csv

handoff: $(handoff_files) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF) --input $(LANE)/6_final.odb --input $(TOP)/6_final.odb \
	  $(handoff_files)

# Steps
# Each file has a log that opens with what made it, which the manifest lists.
# A file is written under a temporary name and renamed once every step for it
# has passed, so that a failed step leaves nothing that make takes as done.
handoff_log = $(HANDOFF)/logs/$(@F).log
handoff_begin = mkdir -p $(HANDOFF)/logs && echo "$(1)" > $(handoff_log)
handoff_step = { $(1); } >> $(handoff_log) 2>&1 || { rm -rf $@.part*; tail -20 $(handoff_log); exit 1; }
handoff_copy = $(call handoff_begin,copy of $<$(1)) && cp $< $@.part && mv $@.part $@

# The netlist and parasitics come with the database.
handoff_target_hcu_lane := lane
handoff_target_dinant_hcu := top
$(addprefix $(LANE)/6_final,.v .spef _slow.spef _fast.spef): $(LANE)/6_final.odb ;
$(addprefix $(TOP)/6_final,.v .spef _slow.spef _fast.spef): $(TOP)/6_final.odb ;

# Layouts
# The top's GDS holds the routed lane in each of its four lane instances.
$(HANDOFF)/hcu_lane.gds: $(LANE)/6_final.gds
	$(call handoff_copy, (make lane-gds))

$(HANDOFF)/dinant_hcu.gds: $(TOP)/6_final.gds $(LANE)/6_final.gds flow/handoff/check_gds.py
	$(call handoff_begin,copy of $< (make top-gds) holding $(LANE)/6_final.gds in every lane)
	$(call handoff_step,$(PYTHON_EXE) flow/handoff/check_gds.py --top $< --lane $(LANE)/6_final.gds)
	$(call handoff_step,cp $< $@.part)
	mv $@.part $@

# Abstracts
$(HANDOFF)/%.lef: $(BUILD)/%/6_final.odb flow/handoff/abstract.tcl
	$(call handoff_begin,openroad flow/handoff/abstract.tcl on $<)
	$(call handoff_step,FLOW_LEVEL=$* FLOW_OUT=$(BUILD)/$* HANDOFF_FILE=$@.part $(OPENROAD) flow/handoff/abstract.tcl)
	mv $@.part $@

# Timing models, one session for each corner
# The top's model takes the lane's delivered model of the same corner.
$(HANDOFF)/hcu_lane_%.lib: $(LANE)/6_final.odb $(HANDOFF)/hcu_lane_%.spef flow/handoff/liberty.tcl flow/scripts/output_loads.tcl
	$(call handoff_begin,openroad flow/handoff/liberty.tcl on $< with hcu_lane_$*.spef at $*)
	$(call handoff_step,FLOW_LEVEL=hcu_lane FLOW_OUT=$(LANE) HANDOFF_CORNER=$* HANDOFF_FILE=$@.part \
	  HANDOFF_SPEF=$(HANDOFF)/hcu_lane_$*.spef $(OPENROAD) flow/handoff/liberty.tcl)
	mv $@.part $@

$(HANDOFF)/dinant_hcu_%.lib: $(TOP)/6_final.odb $(HANDOFF)/dinant_hcu_%.spef $(HANDOFF)/hcu_lane_%.lib \
  $(HANDOFF)/hcu_lane.lef flow/handoff/liberty.tcl
	$(call handoff_begin,openroad flow/handoff/liberty.tcl on $< with dinant_hcu_$*.spef and hcu_lane_$*.lib at $*)
	$(call handoff_step,FLOW_LEVEL=dinant_hcu FLOW_OUT=$(TOP) HANDOFF_CORNER=$* HANDOFF_FILE=$@.part \
	  HANDOFF_SPEF=$(HANDOFF)/dinant_hcu_$*.spef \
	  HANDOFF_LANE_MODEL=$(HANDOFF)/hcu_lane_$*.lib HANDOFF_LANE_ABSTRACT=$(HANDOFF)/hcu_lane.lef \
	  $(OPENROAD) flow/handoff/liberty.tcl)
	mv $@.part $@

# Published lane latency
# The top's clock tree is balanced to this figure, so it must be the figure of
# the final lane, as the session of the delivered slow model gives it.
$(HANDOFF)/hcu_lane_latency.txt: $(LANE)/views/hcu_lane_latency.txt $(HANDOFF)/hcu_lane_slow.lib
	$(call handoff_begin,copy of $< (make lane-views) matching the session of hcu_lane_slow.lib)
	@while read -r line; do grep -qxF "$$line" $(HANDOFF)/logs/hcu_lane_slow.lib.log || { \
	  echo "$<: $$line"; \
	  echo "delivered slow model: $$(grep 'published latency' $(HANDOFF)/logs/hcu_lane_slow.lib.log)"; \
	  echo "the published lane latency is not that of the final lane"; exit 1; }; done < $<
	cp $< $@.part
	mv $@.part $@

# Netlists
$(HANDOFF)/%.v: $(BUILD)/%/6_final.v
	$(call handoff_copy, (make $(handoff_target_$*)-final))

# The flat netlist must link in OpenSTA with no module missing.
$(HANDOFF)/dinant_hcu_flat.v: $(TOP)/6_final.v $(LANE)/6_final.v $(BUILD)/kit/$(SRAM)_typ_1p20V_25C.lib \
  flow/handoff/flat_netlist.py flow/handoff/check_netlist.tcl
	$(call handoff_begin,flow/handoff/flat_netlist.py from $(TOP)/6_final.v and $(LANE)/6_final.v linked by flow/handoff/check_netlist.tcl)
	$(call handoff_step,python3 flow/handoff/flat_netlist.py --top $(TOP)/6_final.v --lane $(LANE)/6_final.v --out $@.part)
	$(call handoff_step,HANDOFF_FILE=$@.part sta -no_splash -exit flow/handoff/check_netlist.tcl)
	mv $@.part $@

# Parasitics at each corner
# The final stage writes the nominal extraction, and the slow and fast corners
# as that extraction with its capacitance scaled as sign-off scales it. Each
# corner is held to its factor.
$(HANDOFF)/%_typ.spef: $(BUILD)/%/6_final.spef
	$(call handoff_copy, (make $(handoff_target_$*)-final))

$(HANDOFF)/%_slow.spef: $(BUILD)/%/6_final_slow.spef $(BUILD)/%/6_final.spef flow/handoff/check_spef.tcl
	$(call handoff_begin,copy of $< (make $(handoff_target_$*)-final) scaled from $(BUILD)/$*/6_final.spef)
	$(call handoff_step,tclsh flow/handoff/check_spef.tcl $(BUILD)/$*/6_final.spef $< slow)
	$(call handoff_step,cp $< $@.part)
	mv $@.part $@

$(HANDOFF)/%_fast.spef: $(BUILD)/%/6_final_fast.spef $(BUILD)/%/6_final.spef flow/handoff/check_spef.tcl
	$(call handoff_begin,copy of $< (make $(handoff_target_$*)-final) scaled from $(BUILD)/$*/6_final.spef)
	$(call handoff_step,tclsh flow/handoff/check_spef.tcl $(BUILD)/$*/6_final.spef $< fast)
	$(call handoff_step,cp $< $@.part)
	mv $@.part $@

# Constraints by mode and corner
# The committed SDC counts its port budgets from the mean clock arrival
# through sign-off's helper. Each mode is written again from the final
# database at each of the slow and fast corners, with that corner's views,
# parasitics and arrivals as figures, then read in OpenSTA on the final
# netlist without the helper, where it must read cleanly, constrain every
# port and give the writing session's slacks again. The top is timed with
# the delivered lane model of the same corner in both sessions.
handoff_sram_slow := slow_1p08V_125C
handoff_sram_fast := fast_1p32V_m55C
handoff_sdc_views_dinant_hcu = $(HANDOFF)/hcu_lane_$(1).lib $(HANDOFF)/hcu_lane.lef \
  $(BUILD)/kit/$(SRAM)_$(handoff_sram_$(1)).lib
handoff_sdc_lane_dinant_hcu = HANDOFF_LANE_MODEL=$(HANDOFF)/hcu_lane_$(1).lib HANDOFF_LANE_ABSTRACT=$(HANDOFF)/hcu_lane.lef
handoff_sdc_inputs = $(BUILD)/$*/6_final.odb $(BUILD)/$*/6_final.v $(HANDOFF)/$*_$(1).spef \
  $(call handoff_sdc_views_$*,$(1)) flow/handoff/sdc.tcl flow/handoff/check_sdc.tcl flow/handoff/slack_groups.tcl
define handoff_sdc
	$(call handoff_begin,openroad flow/handoff/sdc.tcl on $(BUILD)/$*/6_final.odb at the $(2) corner with $*_$(2).spef from $< and checked by flow/handoff/check_sdc.tcl)
	$(call handoff_step,FLOW_LEVEL=$* FLOW_OUT=$(BUILD)/$* HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$< \
	  HANDOFF_SPEF=$(HANDOFF)/$*_$(2).spef HANDOFF_FILE=$@.part $(call handoff_sdc_lane_$*,$(2)) $(OPENROAD) flow/handoff/sdc.tcl)
	$(call handoff_step,FLOW_LEVEL=$* HANDOFF_CORNER=$(2) HANDOFF_FILE=$@.part HANDOFF_NETLIST=$(BUILD)/$*/6_final.v \
	  HANDOFF_SPEF=$(HANDOFF)/$*_$(2).spef $(call handoff_sdc_lane_$*,$(2)) sta -no_splash -exit flow/handoff/check_sdc.tcl)
	mv $@.part $@
endef

$(HANDOFF)/%_func_slow.sdc: constraints/%.sdc $$(call handoff_sdc_inputs,slow)
	$(call handoff_sdc,func,slow)

$(HANDOFF)/%_func_fast.sdc: constraints/%.sdc $$(call handoff_sdc_inputs,fast)
	$(call handoff_sdc,func,fast)

$(HANDOFF)/%_shift_slow.sdc: constraints/%_shift.sdc $$(call handoff_sdc_inputs,slow)
	$(call handoff_sdc,shift,slow)

$(HANDOFF)/%_shift_fast.sdc: constraints/%_shift.sdc $$(call handoff_sdc_inputs,fast)
	$(call handoff_sdc,shift,fast)

# Partition budgets
# make budgets writes the table from the reports of the sign-off runs and
# flat timing, which make signoff runs after the hand-off, so the hand-off
# takes the committed table.
$(HANDOFF)/partition_budgets.csv: doc/partition_budgets.csv
	$(call handoff_copy, (make budgets))

# Each check of the hand-off must fail on a wrong input and name the fault:
# the top's netlist without the lane's, the lane's GDS in place of the top's,
# the nominal SPEF in place of the slow corner's, the lane's netlist in place
# of the top's, the committed lane SDC, which sources sign-off's helper, a
# written lane SDC damaged by tests/cases/handoff_sdc_damage.sed, and a lane
# figures report without the insertion delay that the partition budgets read.
# Like the target checks, this reads the checkpoints and reports as they stand
# and never builds them.
HANDOFF_FAILS ?= $(BUILD)/handoff_fails
.PHONY: handoff-fails
handoff-fails:
	mkdir -p $(HANDOFF_FAILS)
	! HANDOFF_FILE=$(TOP)/6_final.v sta -no_splash -exit flow/handoff/check_netlist.tcl > $(HANDOFF_FAILS)/netlist.log 2>&1
	grep -q "^u_lane0 is a black box" $(HANDOFF_FAILS)/netlist.log
	! $(PYTHON_EXE) flow/handoff/check_gds.py --top $(LANE)/6_final.gds --lane $(LANE)/6_final.gds \
	  > $(HANDOFF_FAILS)/gds.log 2>&1
	grep -q "places hcu_lane 0 times" $(HANDOFF_FAILS)/gds.log
	! tclsh flow/handoff/check_spef.tcl $(LANE)/6_final.spef $(LANE)/6_final.spef slow > $(HANDOFF_FAILS)/spef.log 2>&1
	grep -q "nets not scaled by 1.12" $(HANDOFF_FAILS)/spef.log
	! python3 flow/handoff/flat_netlist.py --top $(LANE)/6_final.v --lane $(LANE)/6_final.v \
	  --out $(HANDOFF_FAILS)/flat.v > $(HANDOFF_FAILS)/flat.log 2>&1
	grep -q "defines no module dinant_hcu" $(HANDOFF_FAILS)/flat.log
	! FLOW_LEVEL=hcu_lane HANDOFF_CORNER=slow HANDOFF_FILE=constraints/hcu_lane.sdc HANDOFF_NETLIST=$(LANE)/6_final.v \
	  HANDOFF_SPEF=$(LANE)/6_final_slow.spef sta -no_splash -exit flow/handoff/check_sdc.tcl > $(HANDOFF_FAILS)/sdc_committed.log 2>&1
	grep -q "sources a file: source /opt/signoff/sdc.tcl" $(HANDOFF_FAILS)/sdc_committed.log
	FLOW_LEVEL=hcu_lane FLOW_OUT=$(LANE) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=constraints/hcu_lane.sdc \
	  HANDOFF_SPEF=$(LANE)/6_final_slow.spef HANDOFF_FILE=$(HANDOFF_FAILS)/hcu_lane_func.sdc \
	  $(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_FAILS)/sdc_written.log 2>&1
	sed -f tests/cases/handoff_sdc_damage.sed $(HANDOFF_FAILS)/hcu_lane_func.sdc > $(HANDOFF_FAILS)/hcu_lane_func_damaged.sdc
	! FLOW_LEVEL=hcu_lane HANDOFF_CORNER=slow HANDOFF_FILE=$(HANDOFF_FAILS)/hcu_lane_func_damaged.sdc HANDOFF_NETLIST=$(LANE)/6_final.v \
	  HANDOFF_SPEF=$(LANE)/6_final_slow.spef sta -no_splash -exit flow/handoff/check_sdc.tcl > $(HANDOFF_FAILS)/sdc_damaged.log 2>&1
	grep -q "^unconstrained: rec_out_ready$$" $(HANDOFF_FAILS)/sdc_damaged.log
	grep -q "^read_sdc: Warning .*'rec_in_ready_late' not found" $(HANDOFF_FAILS)/sdc_damaged.log
	rm -f $(HANDOFF_FAILS)/partition_budgets.csv
	! python3 flow/handoff/partition_budgets.py --definition flow/handoff/partition_budgets.toml \
	  --path lane_figures=tests/cases/budgets_lane_figures.txt --csv $(HANDOFF_FAILS)/partition_budgets.csv \
	  > $(HANDOFF_FAILS)/budgets.log 2>&1
	grep -q "^tests/cases/budgets_lane_figures.txt: no figure after 'insertion'" $(HANDOFF_FAILS)/budgets.log
	test ! -e $(HANDOFF_FAILS)/partition_budgets.csv
	@echo "HANDOFF CHECKS FAIL AS EXPECTED"
