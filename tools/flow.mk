# Commands of the synthesis, layout and equivalence tools, for the project's Makefile.
GATESYN := gatesyn
# the thread count is given to OpenMP as well, since -threads leaves global
# placement's loops on every core of the machine
LAYPNR := OMP_NUM_THREADS=$(THREADS) laypnr -no_init -no_splash -threads $(THREADS) -exit
EQCHECK := eqcheck

SCAN_TOP = $(shell sed -n 's/.*localparam int SCAN_TOP *= *\([0-9]*\).*/\1/p' rtl/bioko_pkg.sv)
SCAN_DE = $(shell sed -n 's/.*localparam int SCAN_DE *= *\([0-9]*\).*/\1/p' rtl/bioko_pkg.sv)

DE_ABSTRACT = $(BUILD)/bioko_de/abstract/bioko_de.lef $(BUILD)/bioko_de/abstract/bioko_de_ss.lib

# settings that every layout step of a level reads
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(call macro_lefs,$(1)) $(if $(filter bioko_dce,$(1)),$(BUILD)/bioko_de/abstract/bioko_de.lef)" \
  LIBS="$(SS_LIBS) $(call macro_libs,$(1)) $(if $(filter bioko_dce,$(1)),$(BUILD)/bioko_de/abstract/bioko_de_ss.lib)" \
  SDC_FILE=$(FLOW_SDC_$(1)) DONT_USE="$(DONT_USE)" FILLER_CELLS="$(FILLER_CELLS)" SCAN_TOP=$(SCAN_TOP) SCAN_DE=$(SCAN_DE) \
  SYNTH_JSON_DE=$(BUILD)/bioko_de/1_synth.json SYNTH_JSON_TOP=$(BUILD)/bioko_dce/1_synth.json $(GRADE_LAYOUT_ENV)

run_layout = $(call layout_env,$(1)) $(2) $(LAYPNR) -log $(BUILD)/$(1)/$(3).log $(4) > /dev/null 2>&1 \
  || (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)

# synthesis
# the top sees the partition as a black box; SYNTH_FOR_AREA builds at high
# effort, which keeps the better of two builds by period and area
SYNTH_OPTIONS = $(if $(SYNTH_FOR_AREA),-effort high)
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIBS="$(SYNTH_SS_LIBS) $(call macro_libs,$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_BLACKBOX="$(if $(filter bioko_dce,$*),bioko_de)" \
	  SYNTH_SDC=$(SDC_$*) SYNTH_SOURCES="$(RTL_FILES_$*)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/1_synth.log 2>&1 || (tail -40 $(@D)/1_synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(@D)/1_synth.log || true

# layout stages
$(BUILD)/%/2_floorplan.odb $(BUILD)/%/2_floorplan.def $(BUILD)/%/2_floorplan.v &: $(BUILD)/%/2_floorplan.stamp
	$(call run_layout,$*,NETLIST=$(BUILD)/$*/1_synth.v,2_floorplan,flow/$*/floorplan.tcl)
	grep -E '^(outline|scan|floorplan):' $(BUILD)/$*/2_floorplan.log || true

$(BUILD)/%/3_1_global.odb $(BUILD)/%/3_1_global.def $(BUILD)/%/3_1_global.v &: $(BUILD)/%/3_1_global.stamp
	$(call run_layout,$*,IN_DB=$(BUILD)/$*/2_floorplan.odb,3_1_global,flow/$*/global_place.tcl)
	grep -E '^(scan|chain)' $(BUILD)/$*/3_1_global.log || true

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def $(BUILD)/%/3_place.v &: $(BUILD)/%/3_place.stamp
	$(call run_layout,$*,IN_DB=$(BUILD)/$*/3_1_global.odb,3_place,flow/$*/place.tcl)
	test -s $(BUILD)/$*/3_place.checks.tsv && ! grep -P '\tfail\t' $(BUILD)/$*/3_place.checks.tsv
	grep -E '^(place|wns|tns|worst)' $(BUILD)/$*/3_place.log || true

# clock tree and routing
# these stages repair at SS and FF together; the top times the partition by
# its views at both corners
fast_libs = $(FF_LIBS) $(call macro_libs,$(1)) $(if $(filter bioko_dce,$(1)),$(BUILD)/bioko_de/abstract/bioko_de_ff.lib)
run_corners = $(call run_layout,$(1),FAST_LIBS="$(call fast_libs,$(1))" $(2),$(3),$(4))

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def $(BUILD)/%/4_cts.v &: $(BUILD)/%/4_cts.stamp
	$(call run_corners,$*,IN_DB=$(BUILD)/$*/3_place.odb,4_cts,flow/$*/cts.tcl)
	test -s $(BUILD)/$*/4_cts.checks.tsv && ! grep -P '\tfail\t' $(BUILD)/$*/4_cts.checks.tsv
	grep -E '^(clock|insertion|wns|tns|hold)' $(BUILD)/$*/4_cts.log || true

$(BUILD)/%/5_1_global_route.odb $(BUILD)/%/5_1_global_route.def $(BUILD)/%/5_1_global_route.v &: $(BUILD)/%/5_1_global_route.stamp
	$(call run_corners,$*,IN_DB=$(BUILD)/$*/4_cts.odb,5_1_global_route,flow/$*/global_route.tcl)
	test -s $(BUILD)/$*/5_1_global_route.checks.tsv && ! grep -P '\tfail\t' $(BUILD)/$*/5_1_global_route.checks.tsv
	grep -E '^(route|insertion|wns|tns|hold)' $(BUILD)/$*/5_1_global_route.log || true

# release 2.3's power recovery may report power at TT with an activity file
typical_libs = $(TT_LIBS) $(call macro_libs,$(1)) $(if $(filter bioko_dce,$(1)),$(BUILD)/bioko_de/abstract/bioko_de_tt.lib)
recovery_env = $(if $(POWER_ACTIVITY_$(1)),TYPICAL_LIBS="$(call typical_libs,$(1))" POWER_ACTIVITY=$(POWER_ACTIVITY_$(1)))

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v &: $(BUILD)/%/final.stamp
	$(call run_corners,$*,IN_DB=$(BUILD)/$*/5_1_global_route.odb $(call recovery_env,$*),final,flow/$*/route.tcl)
	test -s $(BUILD)/$*/final.checks.tsv && ! grep -P '\tfail\t' $(BUILD)/$*/final.checks.tsv
	grep -E '^(route|insertion|wns|tns|hold)' $(BUILD)/$*/final.log || true

# floorplan trial on a placed level: unit positions, the worst paths that
# decide the floorplan and a global route's congestion
$(BUILD)/%/3_place.trial.txt: $(BUILD)/%/3_place.odb flow/common/place_trial.tcl
	$(call run_layout,$*,IN_DB=$(BUILD)/$*/3_place.odb,3_place_trial,flow/common/place_trial.tcl)
	grep -E '^trial:|[Oo]verflow' $(BUILD)/$*/3_place_trial.log > $@

# the recovery stage's saving at TT with the sign-off activity: the route
# stage again on a level's global route without the recovery stage, into a
# folder of its own, then the power of that layout and of the release's,
# each with the activity of the level's sign-off run. The stage itself is
# not run again with the activity, since its sizing then chooses other cells.
RECOVERY_DIR := $(BUILD)/recovery
# the sign-off runs of signoff-3.0, which writes them from the top folder
RECOVERY_SIGNOFF ?= build/signoff
RECOVERY_RUN_bioko_de ?= bioko_de_3_0
RECOVERY_RUN_bioko_dce ?= bioko_dce_3_0
recovery_activity = $(RECOVERY_SIGNOFF)/$(RECOVERY_RUN_$(1))/activity/activity.tcl
level_power = LIBS="$(call typical_libs,$(1))" LEVEL_DB=$(2) SDC_FILE=$(firstword $(LAYOUT_SDC_$(1))) PLATFORM_DIR=$(PLATFORM_DIR) \
  POWER_ACTIVITY=$(call recovery_activity,$(1)) POWER_OUT=$(3) $(LAYPNR) -log $(3).log scripts/level_power.tcl > /dev/null 2>&1 \
  || (tail -20 $(3).log; exit 1)
$(RECOVERY_DIR)/%/power.tsv: $(BUILD)/%/5_1_global_route.odb $(BUILD)/%/final.odb scripts/level_power.tcl FORCE
	rm -rf $(RECOVERY_DIR)/$*
	mkdir -p $(RECOVERY_DIR)/$*
	test -s $(call recovery_activity,$*)
	$(call layout_env,$*) BUILD_DIR=$(RECOVERY_DIR)/$* POWER_RECOVERY=0 FAST_LIBS="$(call fast_libs,$*)" \
	  IN_DB=$(BUILD)/$*/5_1_global_route.odb $(LAYPNR) -log $(RECOVERY_DIR)/$*/final.log flow/$*/route.tcl > /dev/null 2>&1 \
	  || (tail -40 $(RECOVERY_DIR)/$*/final.log; exit 1)
	$(call level_power,$*,$(RECOVERY_DIR)/$*/final.odb,$(RECOVERY_DIR)/$*/before.tsv)
	$(call level_power,$*,$(BUILD)/$*/final.odb,$(RECOVERY_DIR)/$*/after.tsv)
	paste $(RECOVERY_DIR)/$*/before.tsv $(RECOVERY_DIR)/$*/after.tsv | awk -F'\t' 'NR == 1 {print "figure\tbefore\tafter"; next} \
	  $$1 != $$3 {exit 1} {print $$1 "\t" $$2 "\t" $$4}' > $@

# partition abstract
# one session a corner, so that no view takes another corner's delays, from
# the functional constraints with scan_en held
$(BUILD)/bioko_de/abstract.stamp: $(BUILD)/bioko_de/$(DE_ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $< $(call sdc_files,bioko_de) $(LAYOUT_SDC_bioko_de) flow/bioko_de/abstract.tcl flow/bioko_de/abstract_pins.py flow/common/setup.tcl -- "$(LAYOUT_VT)" "$(DE_ABSTRACT_STAGE)" $(ABSTRACT_PIN_ARGS)

$(DE_ABSTRACT) $(BUILD)/bioko_de/abstract/bioko_de_ff.lib $(BUILD)/bioko_de/abstract/bioko_de_tt.lib &: $(BUILD)/bioko_de/abstract.stamp
	mkdir -p $(BUILD)/bioko_de/abstract
	$(call run_layout,bioko_de,IN_DB=$(BUILD)/bioko_de/$(DE_ABSTRACT_STAGE).odb ABSTRACT_STAGE=$(DE_ABSTRACT_STAGE) CORNER=ss SDC_FILE=$(DE_VIEW_SDC),abstract/ss,flow/bioko_de/abstract.tcl)
	python3 flow/bioko_de/abstract_pins.py --lef $(BUILD)/bioko_de/abstract/bioko_de_raw.lef --band 1.0 $(ABSTRACT_PIN_ARGS) \
	  --def $(BUILD)/bioko_de/$(DE_ABSTRACT_STAGE).def \
	  --out $(BUILD)/bioko_de/abstract/bioko_de.lef
	$(call run_layout,bioko_de,IN_DB=$(BUILD)/bioko_de/$(DE_ABSTRACT_STAGE).odb ABSTRACT_STAGE=$(DE_ABSTRACT_STAGE) CORNER=ff SDC_FILE=$(DE_VIEW_SDC) LIBS="$(FF_LIBS) $(call macro_libs,bioko_de)",abstract/ff,flow/bioko_de/abstract.tcl)
	$(call run_layout,bioko_de,IN_DB=$(BUILD)/bioko_de/$(DE_ABSTRACT_STAGE).odb ABSTRACT_STAGE=$(DE_ABSTRACT_STAGE) CORNER=tt SDC_FILE=$(DE_VIEW_SDC) LIBS="$(TT_LIBS) $(call macro_libs,bioko_de)",abstract/tt,flow/bioko_de/abstract.tcl)

# equivalence of a level's last layout netlist with its RTL
# scan_en is held low and the scan outputs, tied low in the RTL, are taken
# off both sides; the top lists both of its clocks
EQUIVALENCE_STAGE ?= 3_place
EQUIVALENCE_BUDGET_S ?= 900
$(BUILD)/%/equivalence.pass: $(BUILD)/%/$(EQUIVALENCE_STAGE).v $(BUILD)/%/1_synth.v tools/equivalence.py
	rm -f $@
	python3 tools/equivalence.py --top $* --netlist $< --stages $(BUILD)/$*/stages --out $(BUILD)/$*/equivalence \
	  $(addprefix --lib ,$(SS_LIBS) $(call macro_libs,$*)) --clock clk \
	  $(if $(filter bioko_dce,$*),--blackbox bioko_de --clock reg_clk) \
	  --remove-port scan_out --constant scan_en=0 --threads $(THREADS) --budget $(EQUIVALENCE_BUDGET_S) \
	  $(RTL_FILES_$*)
	echo "$(EQUIVALENCE_STAGE)" > $@
