# Release 1.2 ECO on the lane: the patched lane's synthesis, which is the
# reference for equivalence, and the ECO lane made from the base lane's
# routed database on spare cells and Metal1 to Metal3 alone
# (flow/eco_lane/). Every session runs at the lane's level with the ECO's
# folder as its output.

ECO_LANE := $(BUILD)/hcu_lane_eco
eco_stage = mkdir -p $(ECO_LANE)/logs && \
  FLOW_LEVEL=hcu_lane FLOW_OUT=$(ECO_LANE) $(1) > $(ECO_LANE)/logs/$(2).log 2>&1 || \
  { tail -40 $(ECO_LANE)/logs/$(2).log; exit 1; }
ECO_FROZEN_LAYERS := Metal4 Via3 Metal5 Via4

.PHONY: eco-lane-synth eco-lane eco-lane-checks eco-lane-checks-fails

eco-lane-synth: $(ECO_LANE)/1_synth.v
eco-lane: $(ECO_LANE)/1_synth.v $(ECO_LANE)/6_final.gds $(ECO_LANE)/views/hcu_lane.lef \
  $(ECO_LANE)/views/hcu_lane_slow.lib $(ECO_LANE)/views/hcu_lane_fast.lib $(ECO_LANE)/views/hcu_lane_typ.lib \
  eco-lane-checks
eco-lane-checks: $(ECO_LANE)/reports/eco_figures.txt $(ECO_LANE)/reports/eco_clock.txt

# Synthesis of the patched sources
# The design file names the patched copy under build/; the stage reads a copy
# of it that names this build's folder.
$(ECO_LANE)/stamps/1_synth: $(ECO_SRC)/.patched FORCE
	@flow/scripts/stamp.sh $@ $(DESIGNS)/hcu_lane_eco.json $(ECO_SRC)/.patched flow/synth.tcl \
	  flow/scripts/kit.tcl flow/hcu_lane/config.tcl

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/stamps/1_synth
	mkdir -p $(ECO_LANE)
	sed 's|"build/eco/src/|"$(ECO_SRC)/|' $(DESIGNS)/hcu_lane_eco.json > $(ECO_LANE)/design.json
	$(call eco_stage,FLOW_DESIGN=$(ECO_LANE)/design.json yosys -c flow/synth.tcl,1_synth)
	cat $(ECO_LANE)/reports/synth_size.txt

# The ECO stage: mapping onto spare cells, the route of the ECO's nets with
# every other net held, and their splice into the mapped database. Where the
# route leaves violations at spare gates, it lists them, and the mapping is
# made again without them, up to four attempts.
$(ECO_LANE)/stamps/5_eco: FORCE
	@flow/scripts/stamp.sh $@ flow/eco_lane/map.tcl flow/eco_lane/route.tcl flow/eco_lane/splice.tcl \
	  flow/eco_lane/wires.tcl flow/scripts/load.tcl flow/scripts/kit.tcl flow/scripts/routing.tcl \
	  flow/hcu_lane/config.tcl rtl/hcu_pkg.sv

$(ECO_LANE)/5_eco.odb: $(LANE)/6_final.odb $(ECO_LANE)/stamps/5_eco
	mkdir -p $(ECO_LANE)/reports
	rm -f $(ECO_LANE)/reports/eco_spares_blocked.txt
	for attempt in 1 2 3 4; do \
	  $(call eco_stage,$(OPENROAD) flow/eco_lane/map.tcl,5_eco_map); \
	  cat $(ECO_LANE)/reports/eco_mapping.txt; \
	  blocked=$$(cat $(ECO_LANE)/reports/eco_spares_blocked.txt 2>/dev/null | wc -l); \
	  FLOW_LEVEL=hcu_lane FLOW_OUT=$(ECO_LANE) $(OPENROAD) flow/eco_lane/route.tcl \
	    > $(ECO_LANE)/logs/5_eco_route_$$attempt.log 2>&1 && break; \
	  tail -5 $(ECO_LANE)/logs/5_eco_route_$$attempt.log; \
	  test $$attempt -lt 4 && test $$(cat $(ECO_LANE)/reports/eco_spares_blocked.txt 2>/dev/null | wc -l) -gt $$blocked || exit 1; \
	done
	$(call eco_stage,$(OPENROAD) flow/eco_lane/splice.tcl,5_eco_splice)

# Final database, DEF, netlist, parasitics and reports, as for the base lane
$(ECO_LANE)/stamps/6_final: FORCE
	@flow/scripts/stamp.sh $@ flow/finish.tcl flow/scripts/port_registers.tcl flow/scripts/clock_report.tcl \
	  flow/scripts/extract.tcl

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/5_eco.odb $(ECO_LANE)/stamps/6_final
	$(call eco_stage,$(OPENROAD) flow/finish.tcl,6_final)
	cat $(ECO_LANE)/reports/6_final_slack.txt $(ECO_LANE)/reports/6_final_figures.txt

$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb flow/scripts/stream_gds.py
	$(call eco_stage,$(PYTHON_EXE) flow/scripts/stream_gds.py --def $(ECO_LANE)/6_final.def --top hcu_lane \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(gds_lefs_hcu_lane) --gds $(gds_cells_hcu_lane) --out $@,6_gds)

# Views for the top, one session for each corner
$(ECO_LANE)/views/hcu_lane.lef: $(ECO_LANE)/6_final.odb flow/views.tcl
	$(call eco_stage,FLOW_VIEW=lef FLOW_INPUT=6_final.odb $(OPENROAD) flow/views.tcl,views_lef)

$(ECO_LANE)/views/hcu_lane_%.lib: $(ECO_LANE)/6_final.odb flow/views.tcl
	$(call eco_stage,FLOW_VIEW=$* FLOW_INPUT=6_final.odb $(OPENROAD) flow/views.tcl,views_$*)

$(ECO_LANE)/views/hcu_lane_latency.txt: $(ECO_LANE)/views/hcu_lane_slow.lib ;

# Cells and wires against the base lane's final DEF, and the published
# latency and port-register windows against the base lane's
$(ECO_LANE)/reports/eco_figures.txt: $(ECO_LANE)/6_final.odb $(LANE)/6_final.def flow/eco_lane/figures.py
	python3 flow/eco_lane/figures.py --base $(LANE)/6_final.def --eco $(ECO_LANE)/6_final.def \
	  --nets $(ECO_LANE)/reports/eco_nets.txt --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --frozen $(ECO_FROZEN_LAYERS) --out $@ > $(ECO_LANE)/logs/eco_figures.log || \
	  { cat $(ECO_LANE)/logs/eco_figures.log; rm -f $@; exit 1; }
	head -7 $@

$(ECO_LANE)/reports/eco_clock.txt: $(ECO_LANE)/views/hcu_lane_latency.txt $(ECO_LANE)/6_final.odb \
  $(LANE)/views/hcu_lane_latency.txt flow/eco_lane/clock_check.py
	python3 flow/eco_lane/clock_check.py --base $(LANE) --eco $(ECO_LANE) --out $@ || { rm -f $@; exit 1; }

# Both checks must fail on a moved cell, a wire of another net moved to
# Metal4, and figures 1 ps off the base lane's.
eco-lane-checks-fails: $(ECO_LANE)/6_final.odb $(ECO_LANE)/views/hcu_lane_latency.txt
	! python3 flow/eco_lane/figures.py --base $(LANE)/6_final.def --eco $(ECO_LANE)/6_final.def \
	  --nets $(ECO_LANE)/reports/eco_nets.txt --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --frozen $(ECO_FROZEN_LAYERS) --damage > $(ECO_LANE)/logs/eco_figures_damaged.log
	grep "^fail" $(ECO_LANE)/logs/eco_figures_damaged.log
	grep -q "^fail cells_moved " $(ECO_LANE)/logs/eco_figures_damaged.log
	grep -q "changed outside the ECO" $(ECO_LANE)/logs/eco_figures_damaged.log
	grep -q "^fail frozen layer Metal4 " $(ECO_LANE)/logs/eco_figures_damaged.log
	grep -q "^ECO FIGURES FAIL" $(ECO_LANE)/logs/eco_figures_damaged.log
	! python3 flow/eco_lane/clock_check.py --base $(LANE) --eco $(ECO_LANE) --damage \
	  > $(ECO_LANE)/logs/eco_clock_damaged.log
	grep "^fail" $(ECO_LANE)/logs/eco_clock_damaged.log
	grep -q "^fail latency clk_core slow " $(ECO_LANE)/logs/eco_clock_damaged.log
	grep -q "^fail window " $(ECO_LANE)/logs/eco_clock_damaged.log
	grep -q "^ECO CLOCK FAIL" $(ECO_LANE)/logs/eco_clock_damaged.log
