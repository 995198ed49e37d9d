THREADS ?= 8
# GRADE=1200 builds release 2.0, the 1.2 GHz grade, in a folder of its own;
# with SPARES=1 as well, release 2.1, the grade with spare groups; with
# POWER=1 beside both, release 2.3, the grade laid out again for lower power;
# with OUTLINE=square beside all three, release 3.0, release 2.3 in a square
# outline; with BANKS=wide beside the first three, release 4.0, release 2.3
# with its buffers in four 256x256 macros
GRADE ?=
SPARES ?=
POWER ?=
OUTLINE ?=
BANKS ?=
# TRIAL names a placement trial's own folder beside the release's
TRIAL ?=
BUILD := build$(if $(GRADE),/grade_$(GRADE)$(if $(SPARES),_spares)$(if $(POWER),_power)$(if $(OUTLINE),_$(OUTLINE))$(if $(BANKS),_$(BANKS)))$(if $(TRIAL),_trial_$(TRIAL))

# build/ is a link to a cache on the development machines and a plain folder in CI
$(shell test -d build/. || mkdir -p "$$(readlink -m build)")
$(shell test -d $(BUILD)/. || mkdir -p $(BUILD))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# libraries
# RVT and LVT only at first: SLVT leaks several times more and is kept for paths that miss.
# Synthesis maps to VT; layout repair may take LAYOUT_VT, which a grade widens.
VT ?= RVT LVT
LAYOUT_VT ?= $(VT)
ifeq ($(GRADE),1200)
LAYOUT_VT := RVT LVT SLVT
endif
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SYNTH_SS_LIBS := $(call corner_libs,SS)
SS_LIBS := $(foreach VT,$(LAYOUT_VT),$(call corner_libs,SS))
FF_LIBS := $(foreach VT,$(LAYOUT_VT),$(call corner_libs,FF))
TT_LIBS := $(foreach VT,$(LAYOUT_VT),$(call corner_libs,TT))
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
# filler of every flavour that layout may place
FILLER_CELLS := $(foreach vt,$(LAYOUT_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_LEFS := $(foreach vt,$(LAYOUT_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# per-level settings: macros, constraints, the partition's abstract
include flow/bioko_de/config.mk flow/bioko_dce/config.mk
macro_libs = $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$(MACROS_$(1)),$(LEF_DIR)/$(macro).lef)

# cells that synthesis and repair must not pick
# flops without a scan twin, scan flops (put in by the scan step), all clock gates
# but the one that gating uses, and the platform's congestion set
CLOCK_GATE := ICGx1_ASAP7_75t_R
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* $(foreach vt,$(filter-out RVT,$(LAYOUT_VT)),ICGx1_ASAP7_75t_$(call vt_tag,$(vt)))
SYNTH_DONT_USE := $(DONT_USE) SDF*

# rtl
# the file order of design.json once it exists, else the packages first
RTL_FILES := $(shell python3 scripts/rtl_files.py 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/bioko_pkg.sv rtl/bioko_gear_pkg.sv \
  $(filter-out rtl/bioko_pkg.sv rtl/bioko_gear_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
RTL_FILES := $(foreach file,$(RTL_FILES),$(wildcard $(file)))
RTL_FILES_bioko_de := $(RTL_FILES)
RTL_FILES_bioko_dce := $(RTL_FILES)

# release 1.0
# The outline and partition box are those of the frozen RTL, which every
# release of the grade keeps as well. With the default synthesis both
# levels' contents are 20,459 um2, over 53% of that outline (20,454 um2), so
# release 1.0 is synthesized for area, as release 4.0 is.
FREEZE_OUTLINE_UM := 232.416 166.050 197.856 114.210
ifeq ($(GRADE),)
SYNTH_FOR_AREA := 1
GRADE_LAYOUT_ENV = OUTLINE_UM="$(FREEZE_OUTLINE_UM)"
GRADE_FLOORPLAN_INPUTS = -- "$(FREEZE_OUTLINE_UM)"
endif

# release 2.0 sources and constraints
# The grade builds from release 1.1's sources (the patches in eco/ applied to
# a copy) and its own patches in grade_1200/, each named for the timing
# report that calls for it. Synthesis keeps release 1.x's settings and
# constraints; layout and sign-off take the grade's, in constraints/grade_1200.
GRADE_SRC := $(BUILD)/src
GRADE_PATCHES := $(sort $(wildcard eco/*.rtl.patch eco/*.bench.patch)) $(sort $(wildcard grade_1200/*.patch))
GRADE_DESIGN := $(GRADE_SRC)/design.json
# release 2.3: release 2.2's patches, then the power patches of power_2_3/,
# which add the files that POWER_RTL_ADDED names
POWER_PATCHES := $(sort $(wildcard power_2_3/*.rtl.patch))
POWER_RTL_ADDED := rtl/bioko_clock_gate_sram.sv
ifneq ($(POWER),)
GRADE_PATCHES += $(sort $(wildcard eco/keep_error/*.patch)) $(POWER_PATCHES)
RTL_FILES += $(POWER_RTL_ADDED)
endif
# release 4.0: release 2.3's patches, then those of wide_4_0/, which put the
# 256x256 wrapper in place of the 256x128 one; the bench takes the macro's
# model from wide_4_0/models
WIDE_PATCHES := $(sort $(wildcard wide_4_0/*.rtl.patch))
WIDE_MODELS := $(sort $(wildcard wide_4_0/models/*.sv))
WIDE_RTL_ADDED := rtl/bioko_sram_256x256.sv
WIDE_RTL_REMOVED := rtl/bioko_sram_256x128.sv
ifneq ($(BANKS),)
GRADE_PATCHES += $(WIDE_PATCHES)
RTL_FILES := $(patsubst $(WIDE_RTL_REMOVED),$(WIDE_RTL_ADDED),$(RTL_FILES))
endif
ifeq ($(GRADE),1200)
RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
RTL_FILES_bioko_de := $(RTL_FILES)
RTL_FILES_bioko_dce := $(RTL_FILES)
FLOW_SDC_bioko_de := constraints/grade_1200/bioko_de.flow.sdc
FLOW_SDC_bioko_dce := constraints/grade_1200/bioko_dce.flow.sdc
LAYOUT_SDC_bioko_de := constraints/grade_1200/bioko_de.func.sdc
LAYOUT_SDC_bioko_dce := constraints/grade_1200/bioko_dce.func.sdc constraints/bioko_dce.async.sdc
# the outline and partition box of release 1.x, and release 1.1's top pins
RELEASE_1_1_TOP_DEF := build/eco/bioko_dce/final.def
GRADE_OUTLINE_UM := $(FREEZE_OUTLINE_UM)
# and the isolation clamps kept from repair, which renamed two of them
GRADE_LAYOUT_ENV = OUTLINE_UM="$(GRADE_OUTLINE_UM)" PIN_DEF=$(RELEASE_1_1_TOP_DEF) KEEP_CLAMPS=1 \
  $(if $(SPARES),SPARES=1 ROUTE_EDGE_KEEPOUT=1 ROUTE_SETUP_MARGIN_PS=15 DE_CHANNEL_STRAPS=1) \
  $(if $(POWER),REG_CLK_SPARES=1 POWER_RECOVERY=1)
GRADE_FLOORPLAN_INPUTS = $(RELEASE_1_1_TOP_DEF) -- "$(GRADE_OUTLINE_UM)" keep-clamps $(if $(SPARES),spares channel-straps) \
  $(if $(POWER),reg-clk-spares)
# release 3.0: the square outline (die, then the partition's width and
# height), a floorplan of its own at both levels, pins placed anew and the
# bumps offset so that every pad lies over one domain
ifeq ($(OUTLINE),square)
SQUARE_DE_WIDTH_UM ?= 128.304
GRADE_OUTLINE_UM := 196.560 196.290 $(SQUARE_DE_WIDTH_UM) 176.310
SQUARE_BUMP_OFFSET_UM := 30.0 36.3
# the partition's clock gate at the top, and the partition's tree settings
SQUARE_DE_CLOCK_GATE := ICGx5_ASAP7_75t_SL
SQUARE_TREE_OPTIONS ?=
SQUARE_TREE_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
GRADE_LAYOUT_ENV = OUTLINE_UM="$(GRADE_OUTLINE_UM)" FLOORPLAN=square BUMP_OFFSET_UM="$(SQUARE_BUMP_OFFSET_UM)" KEEP_CLAMPS=1 \
  SPARES=1 ROUTE_EDGE_KEEPOUT=1 ROUTE_SETUP_MARGIN_PS=15 DE_CHANNEL_STRAPS=1 REG_CLK_SPARES=1 POWER_RECOVERY=1 \
  RECOVERY_KEEP_PORT_PATHS=1 DE_CLOCK_GATE_CELL=$(SQUARE_DE_CLOCK_GATE) CLOCK_TREE_OPTIONS="$(SQUARE_TREE_OPTIONS)" \
  CLOCK_TREE_BUFFERS="$(SQUARE_TREE_BUFFERS)" NORTH_PIN_KEEPOUT=1
GRADE_FLOORPLAN_INPUTS = -- "$(GRADE_OUTLINE_UM)" square "$(SQUARE_BUMP_OFFSET_UM)" keep-clamps spares channel-straps reg-clk-spares
endif
# release 4.0: release 2.3's top and partition box, the partition's pins
# copied from release 2.3's, and a macro row of two pairs of 256x256 with a
# cell column between the reference and the target pair
ifeq ($(BANKS),wide)
# release 2.3's outline and signal pins of both levels, written from its
# routed DEFs by scripts/pin_def.py and held to them in the release run, so
# that neither the layouts of release 2.3 nor those of 1.1 behind its top's
# pins are built for 4.0's floorplans in CI
WIDE_PIN_DEF := flow/bioko_de/pins_2_3.def
WIDE_TOP_PIN_DEF := flow/bioko_dce/pins_2_3.def
# The kept even word and the window selects add about 130 um2 to the
# partition, where 53% of the outline leaves 44 um2 over release 2.3's
# contents; synthesis of both levels for area takes about 140 um2 off the top.
SYNTH_FOR_AREA := 1
# the placement trial of run 43 chose 16 um channels, with the fewest
# overflowed tracks of the widths that kept the compare paths, and the
# column between the pairs, since at the west end the windows missed
WIDE_CHANNEL_UM ?= 16
WIDE_COLUMN ?= middle
# The recovery stage keeps the thresholds of port paths, as in release 3.0:
# in the layouts of commit 58abf88 it swapped rec_tready's path to ev_pair
# down to the flow's 15 ps floor, and sign-off, whose port budgets count
# from another reference register, read -0.13 ps (run 60).
GRADE_LAYOUT_ENV := $(patsubst PIN_DEF=%,PIN_DEF=$(WIDE_TOP_PIN_DEF),$(GRADE_LAYOUT_ENV)) \
  BANKS=wide DE_PIN_DEF=$(WIDE_PIN_DEF) WIDE_CHANNEL_UM=$(WIDE_CHANNEL_UM) WIDE_COLUMN=$(WIDE_COLUMN) \
  RECOVERY_KEEP_PORT_PATHS=1
GRADE_FLOORPLAN_INPUTS := $(patsubst $(RELEASE_1_1_TOP_DEF),$(WIDE_TOP_PIN_DEF),$(GRADE_FLOORPLAN_INPUTS)) \
  wide $(WIDE_PIN_DEF) $(WIDE_CHANNEL_UM) $(WIDE_COLUMN)
endif
# a shape of the partition's edge that touches two pins' metal stays an
# obstruction; moved into one pin, it shorted two of the top's wires
ABSTRACT_PIN_ARGS := --patches
endif

# constraints
# the shared file that a mode's SDC sources is hashed with it
sdc_files = $(SDC_$(1)) $(wildcard constraints/$(1).sdc)
layout_sdc_files = $(FLOW_SDC_$(1)) $(LAYOUT_SDC_$(1)) $(call sdc_files,$(1))
# the partition's timing views take its functional mode at the level's clock
DE_VIEW_SDC = $(or $(firstword $(LAYOUT_SDC_bioko_de)),$(SDC_bioko_de))

LEVELS := bioko_de bioko_dce

# No file is intermediate, so that make keeps every file it builds and checks
# each stamp itself. With a bare .SECONDARY, make 4.4 takes every file as
# intermediate and looks through it to its prerequisites, where a stamp's
# FORCE reads as a change that reruns the stage.
ifeq ($(filter notintermediate,$(.FEATURES)),)
$(error make 4.4 or newer is needed, for .NOTINTERMEDIATE)
endif
.NOTINTERMEDIATE:
.DELETE_ON_ERROR:

.PHONY: tools-present doc-pictures ir-pictures eco-source eco eco-test signoff-eco
.PHONY: all synth floorplan place cts route final abstract pictures ci ci-bench ci-bench-eco ci-bench-grade ci-flow ci-equivalence ci-early ci-floorplan signoff clean FORCE
all: place

include tools/flow.mk
include tools/sim.mk
include tools/lockstep.mk
include tools/pair_time.mk
include tools/port_rules.mk
include tools/require.mk
include tools/checks.mk
include tools/handoff.mk

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v $(BUILD)/$(level)/cell_table.txt)
floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/2_floorplan.odb)
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/3_place.odb)
abstract: $(BUILD)/bioko_de/abstract/bioko_de.lef
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_cts.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb)
# streams, pictures and the partition's views at SS, TT and FF
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.png) \
  $(BUILD)/bioko_de/abstract/bioko_de.lef $(BUILD)/bioko_de/abstract/bioko_de_tt.lib $(BUILD)/bioko_dce/sources.pass

# bump feed points
# the top's floorplan writes them; sign-off reads the committed copy, which
# must be the same; release 3.0 has bumps of its own
POWER_SOURCES := signoff/bioko_dce$(if $(OUTLINE),_3_0).sources.toml
$(BUILD)/bioko_dce/sources.pass: $(BUILD)/bioko_dce/2_floorplan.odb $(POWER_SOURCES)
	rm -f $@
	cmp -s $(BUILD)/bioko_dce/power_sources.toml $(POWER_SOURCES) || { diff $(BUILD)/bioko_dce/power_sources.toml $(POWER_SOURCES); \
	  echo "power sources: $(POWER_SOURCES) differs from the floorplan's $(BUILD)/bioko_dce/power_sources.toml; copy and commit it"; exit 1; }
	touch $@

# stage stamps
# a stamp holds the hash of a stage's inputs and changes only when their content does
STAMP = python3 scripts/stamp.py

# every stamp is named, since make would take one that only a pattern rule
# names as intermediate once a stage's second output is asked for
STAGES := 1_synth 2_floorplan 3_1_global 3_place 4_cts 5_1_global_route final
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).stamp)):

$(BUILD)/%/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES_$*) $(call sdc_files,$*) tools/synth.tcl -- "$(VT)" "$(SYNTH_DONT_USE)" "$(CLOCK_GATE)" $(if $(SYNTH_OPTIONS),"$(SYNTH_OPTIONS)")

$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $(BUILD)/bioko_de/1_synth.json $(BUILD)/bioko_dce/1_synth.json FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl \
	  $(GRADE_FLOORPLAN_INPUTS) -- "$(LAYOUT_VT)" "$(DONT_USE)"

# the top's floorplan holds the partition's abstract
$(BUILD)/bioko_dce/2_floorplan.stamp: $(DE_ABSTRACT)

$(BUILD)/%/3_1_global.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/global_place.tcl -- "$(DONT_USE)"

$(BUILD)/%/3_place.stamp: $(BUILD)/%/3_1_global.odb FORCE
	@$(STAMP) $@ $< $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/place.tcl -- "$(DONT_USE)"

$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/cts.tcl -- "$(DONT_USE)" "$(LAYOUT_VT)" \
	  $(if $(OUTLINE),$(SQUARE_DE_CLOCK_GATE) "$(SQUARE_TREE_OPTIONS)" "$(SQUARE_TREE_BUFFERS)")

$(BUILD)/%/5_1_global_route.stamp: $(BUILD)/%/4_cts.odb FORCE
	@$(STAMP) $@ $< $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/global_route.tcl -- "$(DONT_USE)" "$(LAYOUT_VT)"

# POWER_ACTIVITY_<level> names an activity file for the recovery stage's
# power report; it is left empty in the releases' builds
$(BUILD)/%/final.stamp: $(BUILD)/%/5_1_global_route.odb FORCE
	@$(STAMP) $@ $< $(call layout_sdc_files,$*) flow/common/*.tcl flow/$*/route.tcl $(POWER_ACTIVITY_$*) -- "$(DONT_USE)" "$(LAYOUT_VT)" \
	  $(if $(SPARES),edge-keepout setup-margin-15) $(if $(OUTLINE),keep-port-paths north-pin-keepout) \
	  $(if $(BANKS),keep-port-paths)

# the top's later stages also time the partition by its fast view
$(BUILD)/bioko_dce/4_cts.stamp $(BUILD)/bioko_dce/5_1_global_route.stamp $(BUILD)/bioko_dce/final.stamp: \
  $(BUILD)/bioko_de/abstract/bioko_de_ff.lib

$(BUILD)/%/1_synth.json $(BUILD)/%/cell_table.txt: $(BUILD)/%/1_synth.v scripts/cell_table.py
	python3 scripts/cell_table.py --top $* --netlist $< $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,$*)) \
	  $(if $(filter bioko_dce,$*),--blackbox bioko_de) \
	  --json $(BUILD)/$*/1_synth.json > $(BUILD)/$*/cell_table.txt
	cat $(BUILD)/$*/cell_table.txt

# layout stream
# the cells' layouts from the platform; the SRAMs have none and stay empty,
# and the top takes in the partition's stream
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/gds.py
	$(PYTHON_EXE) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$*)) $(addprefix --gds ,$(CELL_GDS)) \
	  $(if $(filter bioko_dce,$*),--lef $(BUILD)/bioko_de/abstract/bioko_de.lef --block bioko_de=$(BUILD)/bioko_de/final.gds) \
	  --allow-empty 'fakeram' --out $@
$(BUILD)/bioko_dce/final.gds: $(BUILD)/bioko_de/final.gds $(BUILD)/bioko_de/abstract/bioko_de.lef

# pictures
# openroad draws from the DEF, since it can't read the router's database
PICTURES := $(foreach level,$(LEVELS),$(foreach stage,2_floorplan 3_place final,$(BUILD)/$(level)/$(stage).png))
pictures: $(PICTURES)
$(BUILD)/%.png: $(BUILD)/%.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,bioko_de) \
	  $(call macro_lefs,bioko_dce) $(wildcard $(BUILD)/bioko_de/abstract/bioko_de.lef)" \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $@.log 2>&1 || (tail -20 $@.log; exit 1)

# the small picture that the README shows: the placed cells of both levels
# and the macros, without wires or grid
DOC_PICTURES := doc/images/bioko_dce_layout$(if $(filter 1200,$(GRADE)),$(if $(SPARES),$(if $(POWER),$(if $(OUTLINE),_3_0,$(if $(BANKS),_4_0,_2_3)),_2_1),_2_0)).png
doc-pictures: $(DOC_PICTURES)
$(DOC_PICTURES): $(BUILD)/bioko_dce/final.def $(BUILD)/bioko_de/final.def scripts/layout_picture.py
	@mkdir -p $(dir $@)
	python3 scripts/layout_picture.py --top-def $(BUILD)/bioko_dce/final.def --partition-def $(BUILD)/bioko_de/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,bioko_de) $(call macro_lefs,bioko_dce) $(BUILD)/bioko_de/abstract/bioko_de.lef) \
	  --scale 3.5 $(if $(SPARES),--highlight spare_) --out $@

# static IR drop over the top, drawn from the last whole sign-off run of the
# top; the limit is the top's share, 2.0% of 0.7 V
IR_RUN ?= $(BUILD)/signoff/bioko_dce
IR_PICTURES := $(foreach net,VDD VSS,doc/images/bioko_dce_ir_$(net).png)
ir-pictures: $(IR_PICTURES)
doc/images/bioko_dce_ir_%.png: $(IR_RUN)/ir/%.voltage.csv scripts/ir_map.py
	@mkdir -p $(dir $@)
	python3 scripts/ir_map.py --voltages $< --net $* --nominal $(if $(filter VSS,$*),0,0.7) --limit 2.0 \
	  --def $(BUILD)/bioko_dce/final.def --bumps $(BUILD)/bioko_dce/bumps.tsv --out $@

# continuous integration
# Every part runs, and the target fails at the end if any part failed. CI_JOBS
# parts run at a time on THREADS / CI_JOBS threads each, so that no more than
# THREADS are busy, and the longest parts are named first, so that they start
# first.
CI_JOBS ?= $(THREADS)
CI_THREADS = $(shell echo $$(( $(THREADS) > $(CI_JOBS) ? $(THREADS) / $(CI_JOBS) : 1 )))
SIGNOFF_JOBS ?= $(THREADS)
# --release for a release, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
# release 2.2 runs release 2.1's partition again as it was released
SIGNOFF_FLAGS_2_1 ?=
SIGNOFF_OUT := $(BUILD)/signoff

CI_PARTS := ci-bench-eco-mutants ci-bench-grade-mutants ci-layout ci-bench-mutants \
  ci-bench-eco-coverage ci-bench-grade-coverage ci-bench-coverage \
  ci-bench-keep-coverage ci-bench-eco-checks ci-bench-grade-checks ci-bench-keep-checks ci-bench-wide-checks \
  ci-bench-checks ci-grade-sims ci-power-sims ci-wide-sims

# The copies of the sources are made first, so that no part remakes one that
# another reads. Each part is then a make call of its own, so that the parts
# start in the order named: a part that waits on a prerequisite, even a
# stamp, is otherwise started only after every part named after it.
ci: tools-present
	status=0; \
	$(MAKE) --no-print-directory eco-source ci-grade-source ci-keep-source ci-spares-source ci-power-source ci-square-source \
	  ci-wide-source \
	  || status=1; \
	$(MAKE) -k -j$(CI_JOBS) $(addprefix ci-part-,$(CI_PARTS)) THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) \
	  DE_ABSTRACT_STAGE=3_place || status=1; \
	exit $$status

.PHONY: ci-layout $(addprefix ci-part-,$(CI_PARTS))
$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	$(MAKE) --no-print-directory $*

# both levels of the current release (4.0) placed, then the early runs,
# the equivalence proofs and the floorplan check with its fault test, which
# read the placements
ci-layout:
	$(WIDE_MAKE) ci-early ci-equivalence ci-floorplan ci-flow

# bench checks
# Each release's are three sign-off runs: lock, design and bench, then
# coverage, then mutants. One run builds its three benches one after another,
# each on a single thread for about a minute; run apart, the builds of one go
# beside the mutant runs of another.
CI_BENCH_PARTS := checks coverage mutants
CI_BENCH_RUNS := $(foreach release,ci-bench ci-bench-eco ci-bench-grade,$(addprefix $(release)-,$(CI_BENCH_PARTS))) \
  ci-bench-keep-checks ci-bench-keep-coverage ci-bench-wide-checks
.PHONY: $(CI_BENCH_RUNS) ci-grade-source ci-grade-sims ci-keep-source ci-spares-source ci-power-source ci-power-sims \
  ci-square-source ci-wide-source ci-wide-sims

ci-%-checks: CI_ONLY := lock,design,bench
ci-%-coverage: CI_ONLY := coverage
ci-%-mutants: CI_ONLY := mutants

ci-bench: $(addprefix ci-bench-,$(CI_BENCH_PARTS))
$(addprefix ci-bench-,$(CI_BENCH_PARTS)): CI_CONFIG := signoff/bioko_dce.toml

# the same checks on release 1.1's patched copy
ci-bench-eco: $(addprefix ci-bench-eco-,$(CI_BENCH_PARTS))
$(addprefix ci-bench-eco-,$(CI_BENCH_PARTS)): CI_CONFIG = $(ECO_CONFIG)
$(addprefix ci-bench-eco-,$(CI_BENCH_PARTS)): eco-source

# the same checks on release 2.0's copy, at its clk period, then the grade's
# mutant tests and the lockstep run of its ingest, with their fault runs
ci-bench-grade: $(addprefix ci-bench-grade-,$(CI_BENCH_PARTS)) ci-grade-sims
$(addprefix ci-bench-grade-,$(CI_BENCH_PARTS)): CI_CONFIG := signoff/bioko_dce_1200.toml
$(addprefix ci-bench-grade-,$(CI_BENCH_PARTS)): ci-grade-source

# release 2.2's copy: lock, design, bench and coverage; its mutants are
# judged by its sign-off run, since a fourth mutant run would take CI past
# its 20 minutes on four threads
$(addprefix ci-bench-keep-,checks coverage): CI_CONFIG = $(KEEP_CONFIG)
$(addprefix ci-bench-keep-,checks coverage): ci-keep-source

# release 4.0's copy: lock, design and bench; coverage and mutants are
# judged by the sign-off runs, for the same reason. Release 3.0's copy is
# release 2.3's, held to it file by file in ci-square-source.
ci-bench-wide-checks: CI_CONFIG = signoff/bioko_dce_4_0.toml
ci-bench-wide-checks: ci-wide-source

$(CI_BENCH_RUNS): ci-%:
	signoff run $(CI_CONFIG) --only $(CI_ONLY) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(subst -,_,$*)
	test -s $(SIGNOFF_OUT)/ci_$(subst -,_,$*)/report.json

# the grade's copy and release 2.2's, for the parts that read them
ci-grade-source:
	$(MAKE) --no-print-directory GRADE=1200 grade-source

ci-keep-source:
	$(MAKE) --no-print-directory GRADE=1200 SPARES=1 keep-error-source

ci-spares-source:
	$(MAKE) --no-print-directory GRADE=1200 SPARES=1 grade-source

ci-power-source:
	$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 grade-source

ci-square-source:
	$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 OUTLINE=square grade-source check-source-3.0

ci-wide-source:
	$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 BANKS=wide grade-source

# release 4.0 against release 2.3 and the partition's pair times, each with
# its fault run, and the port-rule tests on release 4.0's copy and 1.0's RTL
ci-wide-sims: ci-wide-source ci-power-source
	status=0; \
	for target in sim-compare-4.0 sim-compare-4.0-test sim-pair-time sim-pair-time-test sim-port-rules; do \
	  $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 BANKS=wide $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory sim-port-rules || status=1; \
	exit $$status

# release 2.3's lockstep run against release 2.2, the two tests of release
# 2.2's flag, each with its fault run, and the four-state mutant tests on
# release 2.3's copy
ci-power-sims: ci-power-source ci-keep-source ci-spares-source
	status=0; \
	for target in $(POWER_SIMS); do \
	  $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 $$target || status=1; \
	done; \
	exit $$status

# each simulation runs, and the part fails at the end if any failed
ci-grade-sims: ci-grade-source
	status=0; \
	for target in sim-mutants sim-mutants-test sim-ingest-lockstep sim-ingest-lockstep-test; do \
	  $(MAKE) --no-print-directory GRADE=1200 $$target || status=1; \
	done; \
	exit $$status

# each level placed, with the placement checks of the flow; the top takes the
# partition's abstract from its placement, whose scan outputs have timing arcs
ci-flow: place

ci-equivalence: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equivalence.pass)

# the top first, whose run is the longer
ci-early: $(foreach level,bioko_dce bioko_de,$(SIGNOFF_OUT)/early_$(level).pass)

# the pass mark is apart from the run's folder, which keeps its report on a failure
$(SIGNOFF_OUT)/early_%.pass: $(BUILD)/%/3_place.def FORCE
	rm -f $@
	signoff run signoff/$*$(if $(OUTLINE),_3_0)$(if $(BANKS),_4_0).toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_$*
	test -s $(SIGNOFF_OUT)/early_$*/report.json
	touch $@

# floorplan and scan targets, then the same check on inputs with one fault each
FLOORPLAN_TOP_DEF ?= $(BUILD)/bioko_dce/3_place.def
FLOORPLAN_DE_DEF ?= $(BUILD)/bioko_de/3_place.def
FLOORPLAN_CHECK_ARGS = --top-def $(FLOORPLAN_TOP_DEF) --partition-def $(FLOORPLAN_DE_DEF) \
  $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,bioko_de) $(call macro_lefs,bioko_dce) $(BUILD)/bioko_de/abstract/bioko_de.lef) \
  --synth-json $(BUILD)/bioko_de/1_synth.json --synth-json $(BUILD)/bioko_dce/1_synth.json \
  --top-chains $(BUILD)/bioko_dce/scan_chains.tsv --partition-chains $(BUILD)/bioko_de/scan_chains.tsv \
  --scan-top $(SCAN_TOP) --scan-de $(SCAN_DE) $(if $(OUTLINE),--outline square --bumps $(BUILD)/bioko_dce/bumps.tsv) \
  $(if $(BANKS),--banks wide --wide-channel $(WIDE_CHANNEL_UM) --wide-column $(WIDE_COLUMN) --pin-reference $(WIDE_PIN_DEF))

ci-floorplan: place
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)
	python3 tests/floorplan/test_bad_floorplan.py $(BUILD)/floorplan_test -- $(FLOORPLAN_CHECK_ARGS)

# drop-in of the 1.2 GHz grade: the top abstract and bump map against release
# 1.1's. That top is an ECO on release 1.0's layout, so its bumps are the ones
# of the top's floorplan. Both sides are release 1.1's until the grade's
# views are given.
DROPIN_REFERENCE_LEF ?= $(HANDOFF_DIR_1_1)/bioko_dce.lef
DROPIN_REFERENCE_BUMPS ?= build/bioko_dce/bumps.tsv
DROPIN_LEF ?= $(DROPIN_REFERENCE_LEF)
DROPIN_BUMPS ?= $(DROPIN_REFERENCE_BUMPS)
DROPIN_ARGS = --reference-lef $(DROPIN_REFERENCE_LEF) --reference-bumps $(DROPIN_REFERENCE_BUMPS) \
  --lef $(DROPIN_LEF) --bumps $(DROPIN_BUMPS)

.PHONY: check-dropin check-test-dropin
check-dropin:
	python3 scripts/check_dropin.py $(DROPIN_ARGS)

# the same check on faulted copies of the new side, each of which must fail
check-test-dropin:
	python3 tests/dropin/test_bad_dropin.py --work $(CHECKS_BUILD)/tests/dropin --tech-lef $(TECH_LEF) -- $(DROPIN_ARGS)

# every level to its stream, then one sign-off run at a time, the partition
# first, since the top's run reads its result, then the hand-off views and
# the own checks. Flat timing reads the hand-off constraints, whose port
# budgets count from the top's reference register as the chip takes them;
# the mode SDCs read flat would take the mean over both levels' registers, a
# reference that no constraint hands over. Every part runs, and the target
# fails if any part failed.
signoff: final
	@status=0; failed=""; \
	signoff run signoff/bioko_de.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de || { status=1; failed="$$failed bioko_de"; }; \
	signoff run signoff/bioko_dce.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce || { status=1; failed="$$failed bioko_dce"; }; \
	$(MAKE) --no-print-directory handoff || { status=1; failed="$$failed handoff"; }; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR) || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL:$$failed"; else echo "signoff: PASS"; fi; \
	exit $$status

# release 1.1
# the counter clear ECO on release 1.0's routed top. The patches in eco/ are
# applied to a copy of the RTL and the bench, which synthesis takes as the
# reference netlist; the ECO stage changes the routed database under its own
# build folder, and its own sign-off configuration judges the result.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_CONFIG := signoff/bioko_dce_eco.toml

$(ECO_DIR)/src.stamp: FORCE
	@$(STAMP) $@ design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --fuzz=0 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json --copy $(ECO_SRC) --out $@

eco-source: $(ECO_DESIGN)

# the cells to change, from the two syntheses and the routed netlist
ECO_LIBS = $(foreach VT,RVT LVT SLVT,$(call corner_libs,SS)) $(call macro_libs,bioko_dce)
ECO_LEFS = $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(call macro_lefs,bioko_dce) $(BUILD)/bioko_de/abstract/bioko_de.lef
ECO_FILLERS := $(FILLER_CELLS)
ECO_PATCH_ARGS = --old $(BUILD)/bioko_dce/1_synth.v --new $(ECO_DIR)/bioko_dce/1_synth.v \
  --routed $(BUILD)/bioko_dce/final.v --def $(BUILD)/bioko_dce/final.def --top bioko_dce \
  $(addprefix --liberty ,$(ECO_LIBS)) $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --filler ,$(ECO_FILLERS)) \
  --blackbox bioko_de=$(BUILD)/bioko_de/abstract/bioko_de.lef --hold scan_en=0 --hold scan_mode=0 \
  --prefix u_regport/u_regs/eco11
$(ECO_DIR)/bioko_dce/patch.tsv: $(BUILD)/bioko_dce/1_synth.v $(ECO_DIR)/bioko_dce/1_synth.v $(BUILD)/bioko_dce/final.v \
  $(BUILD)/bioko_dce/final.def eco/patch_cells.py scripts/netlist.py
	set -o pipefail; python3 eco/patch_cells.py $(ECO_PATCH_ARGS) --out $@ | tee $(ECO_DIR)/bioko_dce/patch.log

# the same finder on faulted inputs, each of which it must refuse
eco-test: $(ECO_DIR)/bioko_dce/patch.tsv
	python3 tests/eco/test_bad_patch.py --work $(ECO_DIR)/tests -- $(ECO_PATCH_ARGS)

include tools/eco.mk

# the ECO's stream, with the partition's as in release 1.0
$(ECO_DIR)/bioko_dce/final.gds: $(ECO_DIR)/bioko_dce/final.def flow/common/gds.py $(BUILD)/bioko_de/final.gds \
  $(BUILD)/bioko_de/abstract/bioko_de.lef
	$(PYTHON_EXE) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,bioko_dce)) $(addprefix --gds ,$(CELL_GDS)) \
	  --lef $(BUILD)/bioko_de/abstract/bioko_de.lef --block bioko_de=$(BUILD)/bioko_de/final.gds \
	  --allow-empty 'fakeram' --out $@

ECO_VIEWS := $(addprefix $(ECO_DIR)/bioko_dce/,1_synth.v final.def final.v final.gds)
eco: $(ECO_DESIGN) $(ECO_VIEWS)

# release 1.1 from a clean checkout: release 1.0's layouts, the partition's
# sign-off run (the top's levels check reads it), the ECO and its sign-off,
# the hand-off views of 1.1 and the own checks on the ECO's top. Every part
# runs, and the target fails if any part failed.
HANDOFF_DIR_1_1 := build/handoff_1.1
signoff-eco: final
	@status=0; failed=""; \
	$(MAKE) --no-print-directory eco || { status=1; failed="$$failed eco"; }; \
	signoff run signoff/bioko_de.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de || { status=1; failed="$$failed bioko_de"; }; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_eco || { status=1; failed="$$failed bioko_dce_eco"; }; \
	$(MAKE) --no-print-directory handoff RELEASE=1.1 || { status=1; failed="$$failed handoff"; }; \
	$(MAKE) --no-print-directory own-checks OWN_TOP=$(ECO_DIR)/bioko_dce FLAT_SDC_DIR=$(HANDOFF_DIR_1_1) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_1.1 SCAN_DIR=$(CHECKS_BUILD)/scan_1.1 \
	  FLOORPLAN_TOP_DEF=$(ECO_DIR)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-eco: FAIL:$$failed"; else echo "signoff-eco: PASS"; fi; \
	exit $$status

# release 2.0
# The grade's copy of the sources, the bench's and the sign-off's design
# descriptions at its clk period, then both levels built with GRADE=1200.
$(GRADE_SRC).stamp: FORCE
	@$(STAMP) $@ design.json designs/bioko_de.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) \
	  $(GRADE_PATCHES) scripts/eco_design.py $(if $(BANKS),$(WIDE_MODELS))

$(GRADE_DESIGN): $(GRADE_SRC).stamp
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; done
	$(if $(BANKS),cp $(WIDE_MODELS) $(GRADE_SRC)/tb/models/)
	python3 scripts/eco_design.py --design design.json --copy $(GRADE_SRC) --period clk=0.833 \
	  --sdc constraints/grade_1200/bioko_dce.func.sdc $(if $(POWER),--add rtl/bioko_clock_gate.sv:$(POWER_RTL_ADDED)) $(WIDE_DESIGN_ARGS) --out $@
	python3 scripts/eco_design.py --design designs/bioko_de.json --copy $(GRADE_SRC) --period clk=0.833 \
	  --sdc constraints/grade_1200/bioko_de.func.sdc $(if $(POWER),--add rtl/bioko_pkg.sv:$(POWER_RTL_ADDED)) $(WIDE_DESIGN_ARGS) --out $(GRADE_SRC)/bioko_de.json

# release 4.0's descriptions name the 256x256 wrapper and macro model
WIDE_DESIGN_ARGS = $(if $(BANKS),--replace $(WIDE_RTL_REMOVED):$(WIDE_RTL_ADDED) \
  --macro fakeram_256x128:fakeram7_256x256:tb/models/fakeram7_256x256.sv)

ifeq ($(GRADE),1200)
$(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.stamp): $(GRADE_DESIGN)
endif

.PHONY: grade-source own-checks-2.0 signoff-2.0
grade-source: $(GRADE_DESIGN)

# own checks of the grade's final layouts, with GRADE=1200: those of every
# release, flat timing on the grade's hand-off constraints, the drop-in check
# against release 1.1's abstract and bump map with its fault test, and the
# register-port reset sweeps of review G3 at each period on the grade's RTL
# and final netlists, with their fault run
HANDOFF_DIR_2_0 := build/handoff_2.0
GRADE_DROPIN = DROPIN_LEF=$(HANDOFF_DIR_2_0)/bioko_dce.lef DROPIN_BUMPS=$(BUILD)/bioko_dce/bumps.tsv
GRADE_NETLISTS = NETLIST=$(BUILD)/bioko_dce/final.v NETLIST_DE=$(BUILD)/bioko_de/final.v
own-checks-2.0:
	@test "$(GRADE)" = 1200 || { echo "own-checks-2.0: give GRADE=1200"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR_2_0) \
	  FLOORPLAN_TOP_DEF=$(BUILD)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	$(MAKE) --no-print-directory check-dropin $(GRADE_DROPIN) || { status=1; failed="$$failed dropin"; }; \
	$(MAKE) --no-print-directory check-test-dropin $(GRADE_DROPIN) || { status=1; failed="$$failed dropin-test"; }; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period \
	    || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(GRADE_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	if [ $$status -ne 0 ]; then echo "own checks 2.0: FAIL:$$failed"; else echo "own checks 2.0: PASS"; fi; \
	exit $$status

# release 2.0 from a clean checkout: release 1.1's layouts and abstract,
# which the grade keeps at its boundary, then the grade's layouts, one
# sign-off run a level (the partition first, since the top's reads its
# result), the grade's hand-off views and its own checks. Every part runs,
# and the target fails if any part failed.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1200
signoff-2.0: eco
	@status=0; failed=""; \
	$(MAKE) --no-print-directory handoff RELEASE=1.1 || { status=1; failed="$$failed handoff-1.1"; }; \
	$(GRADE_MAKE) final || { status=1; failed="$$failed layout"; }; \
	signoff run signoff/bioko_de_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_1200 \
	  || { status=1; failed="$$failed bioko_de_1200"; }; \
	signoff run signoff/bioko_dce_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_1200 \
	  || { status=1; failed="$$failed bioko_dce_1200"; }; \
	$(GRADE_MAKE) handoff RELEASE=2.0 || { status=1; failed="$$failed handoff"; }; \
	$(GRADE_MAKE) own-checks-2.0 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-2.0: FAIL:$$failed"; else echo "signoff-2.0: PASS"; fi; \
	exit $$status

# spare check of release 2.1
# the spare list against one stage of each level, then the same check on
# faulted copies of that stage, each of which must fail; from placement on,
# since the chains are stitched after global placement
SPARES_STAGE ?= final
spare_check_args = --spares $(2)/spares.tsv --def $(or $(4),$(2))/$(3).def --netlist $(or $(4),$(2))/$(3).v \
  $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,$(1))) \
  $(if $(filter bioko_dce,$(1)),--partition-lef $(BUILD)/bioko_de/abstract/bioko_de.lef)

.PHONY: check-spares
check-spares:
	@test -n "$(SPARES)" || { echo "check-spares: give GRADE=1200 SPARES=1"; exit 1; }
	@status=0; failed=""; \
	$(foreach level,$(LEVELS),python3 scripts/check_spares.py $(call spare_check_args,$(level),$(BUILD)/$(level),$(SPARES_STAGE)) \
	  || { status=1; failed="$$failed $(level)"; }; \
	python3 tests/spares/test_bad_spares.py --work $(CHECKS_BUILD)/tests/spares/$(level) -- \
	  $(call spare_check_args,$(level),$(BUILD)/$(level),$(SPARES_STAGE)) || { status=1; failed="$$failed $(level)-test"; };) \
	if [ $$status -ne 0 ]; then echo "check-spares: FAIL ($(SPARES_STAGE)):$$failed"; else echo "check-spares: PASS ($(SPARES_STAGE))"; fi; \
	exit $$status

# release 2.1
# Release 2.0 laid out again with spare groups, SPARES=1 beside GRADE=1200.
# Its own checks are those of release 2.0, flat timing also on the mode
# constraints, the spare check after the tree and at the end with its fault
# test, and the drop-in check against release 2.0's abstract and bump map.
HANDOFF_DIR_2_1 := build/handoff_2.1
SPARES_MAKE = $(MAKE) --no-print-directory GRADE=1200 SPARES=1
SPARES_DROPIN = DROPIN_REFERENCE_LEF=$(HANDOFF_DIR_2_0)/bioko_dce.lef DROPIN_REFERENCE_BUMPS=build/grade_1200/bioko_dce/bumps.tsv \
  DROPIN_LEF=$(HANDOFF_DIR_2_1)/bioko_dce.lef DROPIN_BUMPS=$(BUILD)/bioko_dce/bumps.tsv
.PHONY: own-checks-2.1 signoff-2.1
own-checks-2.1:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "own-checks-2.1: give GRADE=1200 SPARES=1"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR_2_1) \
	  FLOORPLAN_TOP_DEF=$(BUILD)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=final FLAT_SDC_DIR=constraints/grade_1200 \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_modes || { status=1; failed="$$failed flat-timing-modes"; }; \
	for stage in 4_cts final; do \
	  $(MAKE) --no-print-directory check-spares SPARES_STAGE=$$stage || { status=1; failed="$$failed spares-$$stage"; }; \
	done; \
	$(MAKE) --no-print-directory check-dropin $(SPARES_DROPIN) || { status=1; failed="$$failed dropin"; }; \
	$(MAKE) --no-print-directory check-test-dropin $(SPARES_DROPIN) || { status=1; failed="$$failed dropin-test"; }; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period \
	    || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(GRADE_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	if [ $$status -ne 0 ]; then echo "own checks 2.1: FAIL:$$failed"; else echo "own checks 2.1: PASS"; fi; \
	exit $$status

# release 2.1 from a clean checkout: release 1.1's top, whose pins the grade
# keeps, release 2.0's layouts and hand-off views (the frozen start and the
# drop-in reference), then release 2.1's layouts, one sign-off run a level,
# its hand-off views and its own checks. Every part runs, and the target
# fails if any part failed.
signoff-2.1: eco
	@status=0; failed=""; \
	$(GRADE_MAKE) final || { status=1; failed="$$failed layout-2.0"; }; \
	$(GRADE_MAKE) handoff RELEASE=2.0 || { status=1; failed="$$failed handoff-2.0"; }; \
	$(SPARES_MAKE) final || { status=1; failed="$$failed layout"; }; \
	signoff run signoff/bioko_de_2_1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_2_1 \
	  || { status=1; failed="$$failed bioko_de_2_1"; }; \
	signoff run signoff/bioko_dce_2_1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_2_1 \
	  || { status=1; failed="$$failed bioko_dce_2_1"; }; \
	$(SPARES_MAKE) handoff RELEASE=2.1 || { status=1; failed="$$failed handoff"; }; \
	$(SPARES_MAKE) own-checks-2.1 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-2.1: FAIL:$$failed"; else echo "signoff-2.1: PASS"; fi; \
	exit $$status

# release 2.2
# The keep-error flag as a metal-only change on release 2.1's routed top,
# with GRADE=1200 SPARES=1. The patches in eco/keep_error are applied to a
# copy of release 2.1's sources, which synthesis takes as the reference
# netlist. A plan stage finds the spares and nets on the routed top and
# lists every new connection; the change stage makes them and routes the
# changed nets alone. The partition is release 2.1's.
KEEP_DIR := $(BUILD)/keep_error
KEEP_SRC := $(KEEP_DIR)/src
KEEP_PATCHES := $(sort $(wildcard eco/keep_error/*.patch))
KEEP_DESIGN := $(KEEP_SRC)/design.json
KEEP_CONFIG := signoff/bioko_dce_2_2.toml

$(KEEP_SRC).stamp: $(GRADE_SRC).stamp FORCE
	@$(STAMP) $@ $< $(KEEP_PATCHES) scripts/eco_design.py

$(KEEP_DESIGN): $(KEEP_SRC).stamp $(GRADE_DESIGN)
	rm -rf $(KEEP_SRC)
	mkdir -p $(KEEP_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(KEEP_SRC)/
	for patch in $(KEEP_PATCHES); do patch -p1 -s --fuzz=0 -d $(KEEP_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design design.json --copy $(KEEP_SRC) --period clk=0.833 \
	  --sdc constraints/grade_1200/bioko_dce.func.sdc --out $@

.PHONY: keep-error-source keep-error
keep-error-source: $(KEEP_DESIGN)

include tools/keep_error.mk

# the change's stream, with release 2.1's partition
$(KEEP_DIR)/bioko_dce/final.gds: $(KEEP_DIR)/bioko_dce/final.def flow/common/gds.py $(BUILD)/bioko_de/final.gds \
  $(BUILD)/bioko_de/abstract/bioko_de.lef
	$(PYTHON_EXE) flow/common/gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,bioko_dce)) $(addprefix --gds ,$(CELL_GDS)) \
	  --lef $(BUILD)/bioko_de/abstract/bioko_de.lef --block bioko_de=$(BUILD)/bioko_de/final.gds \
	  --allow-empty 'fakeram' --out $@

KEEP_VIEWS := $(addprefix $(KEEP_DIR)/bioko_dce/,1_synth.v plan.tsv final.def final.v final.gds)
keep-error: $(KEEP_DESIGN) $(KEEP_VIEWS)

# the change over release 2.1's west strip: the used spares in red and the
# wires that the change adds in yellow
CHANGE_PICTURE := doc/images/bioko_dce_change_2_2.png
$(CHANGE_PICTURE): $(KEEP_DIR)/bioko_dce/final.def $(KEEP_DIR)/bioko_dce/plan.tsv $(BUILD)/bioko_dce/final.def \
  $(BUILD)/bioko_de/final.def scripts/layout_picture.py
	@mkdir -p $(dir $@)
	python3 scripts/layout_picture.py --top-def $(KEEP_DIR)/bioko_dce/final.def --partition-def $(BUILD)/bioko_de/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,bioko_de) $(call macro_lefs,bioko_dce) $(BUILD)/bioko_de/abstract/bioko_de.lef) \
	  --scale 8 --highlight spare_ --plan $(KEEP_DIR)/bioko_dce/plan.tsv --before $(BUILD)/bioko_dce/final.def \
	  --window 0 30 40 140 --out $@

# own checks of release 2.2, with GRADE=1200 SPARES=1: those of release 2.1
# on the change's top and release 2.1's partition, flat timing on the mode
# and hand-off constraints, the spare check with the plan's list of used
# spares, the endpoint slacks off the change, the drop-in check against release 2.1's abstract and bump map, and
# the register-port reset sweeps on the patched RTL and the final netlists
HANDOFF_DIR_2_2 := build/handoff_2.2
KEEP_TOP := $(KEEP_DIR)/bioko_dce
KEEP_NETLISTS = NETLIST=$(KEEP_TOP)/final.v NETLIST_DE=$(BUILD)/bioko_de/final.v
KEEP_CHECK_LEVELS = CHECK_TOP_NETLIST=$(KEEP_TOP)/final.v CHECK_DE_NETLIST=$(BUILD)/bioko_de/final.v \
  CHECK_TOP_DB=$(KEEP_TOP)/final.odb CHECK_DE_DB=$(BUILD)/bioko_de/final.odb
KEEP_DROPIN = DROPIN_REFERENCE_LEF=$(HANDOFF_DIR_2_1)/bioko_dce.lef DROPIN_REFERENCE_BUMPS=$(BUILD)/bioko_dce/bumps.tsv \
  DROPIN_LEF=$(HANDOFF_DIR_2_2)/bioko_dce.lef DROPIN_BUMPS=$(BUILD)/bioko_dce/bumps.tsv
.PHONY: own-checks-2.2 signoff-2.2
own-checks-2.2: keep-error-source
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "own-checks-2.2: give GRADE=1200 SPARES=1"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks OWN_TOP=$(KEEP_TOP) FLAT_SDC_DIR=$(HANDOFF_DIR_2_2) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_2.2 SCAN_DIR=$(CHECKS_BUILD)/scan_2.2 \
	  FLOORPLAN_TOP_DEF=$(KEEP_TOP)/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=final $(KEEP_CHECK_LEVELS) FLAT_SDC_DIR=constraints/grade_1200 \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_modes_2.2 || { status=1; failed="$$failed flat-timing-modes"; }; \
	$(MAKE) --no-print-directory check-spares-2.2 || { status=1; failed="$$failed spares"; }; \
	$(MAKE) --no-print-directory check-keep-error-slacks || { status=1; failed="$$failed endpoint-slacks"; }; \
	$(MAKE) --no-print-directory check-dropin $(KEEP_DROPIN) || { status=1; failed="$$failed dropin"; }; \
	$(MAKE) --no-print-directory check-test-dropin $(KEEP_DROPIN) || { status=1; failed="$$failed dropin-test"; }; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period SIM_RTL="$(KEEP_RTL_FILES)" \
	    REGPORT_RESET_RUN=keep_error_rtl_$$period || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(KEEP_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault SIM_RTL="$(KEEP_RTL_FILES)" \
	  REGPORT_FAULT_DIR=$(KEEP_DIR)/regport_reset_fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	if [ $$status -ne 0 ]; then echo "own checks 2.2: FAIL:$$failed"; else echo "own checks 2.2: PASS"; fi; \
	exit $$status

# endpoint slacks of release 2.2 against release 2.1's, setup at SS and hold
# at FF in the change stage's extraction: every endpoint that no path through
# a changed net reaches keeps its slack within 2 ps; then the same on faulted
# copies of the reports
KEEP_SLACK_ARGS = --before $(KEEP_TOP)/eco_start.endpoints.txt --after $(KEEP_TOP)/final.endpoints.txt \
  --touched $(KEEP_TOP)/final.touched.txt --plan $(KEEP_TOP)/plan.tsv
.PHONY: check-keep-error-slacks
check-keep-error-slacks:
	python3 scripts/compare_endpoint_slacks.py $(KEEP_SLACK_ARGS)
	python3 tests/eco/test_bad_endpoint_slacks.py --work $(CHECKS_BUILD)/tests/endpoint_slacks -- $(KEEP_SLACK_ARGS)

# release 2.2 from a clean checkout: the layouts of releases 1.0 to 2.1, the
# sign-off run of release 2.1's partition (the top's levels check reads it)
# and release 2.1's hand-off views (the drop-in reference), then the change,
# its sign-off, its hand-off views and its own checks. Every part runs, and
# the target fails if any part failed.
signoff-2.2: eco
	@status=0; failed=""; \
	$(GRADE_MAKE) final || { status=1; failed="$$failed layout-2.0"; }; \
	$(SPARES_MAKE) final || { status=1; failed="$$failed layout-2.1"; }; \
	signoff run signoff/bioko_de_2_1.toml $(SIGNOFF_FLAGS_2_1) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_2_1 \
	  || { status=1; failed="$$failed bioko_de_2_1"; }; \
	$(SPARES_MAKE) handoff RELEASE=2.1 || { status=1; failed="$$failed handoff-2.1"; }; \
	$(SPARES_MAKE) keep-error || { status=1; failed="$$failed change"; }; \
	signoff run $(KEEP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_2_2 \
	  || { status=1; failed="$$failed bioko_dce_2_2"; }; \
	$(SPARES_MAKE) handoff RELEASE=2.2 || { status=1; failed="$$failed handoff"; }; \
	$(SPARES_MAKE) own-checks-2.2 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-2.2: FAIL:$$failed"; else echo "signoff-2.2: PASS"; fi; \
	exit $$status

# spare check of release 2.2
# The change's top against release 2.1's spare list and the change's plan:
# each used spare on exactly its listed nets and on release 2.1's rules at
# every other pin, every other spare on release 2.1's rules, and the
# coverage of the spares left; then the same on faulted copies, among them
# a spare rewired that the plan does not name. The partition is release
# 2.1's and is checked as release 2.1 checks it. Nothing is built here.
KEEP_SPARE_ARGS = $(call spare_check_args,bioko_dce,$(BUILD)/bioko_dce,final,$(KEEP_DIR)/bioko_dce) \
  --used $(KEEP_DIR)/bioko_dce/plan.tsv
.PHONY: check-spares-2.2
check-spares-2.2:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "check-spares-2.2: give GRADE=1200 SPARES=1"; exit 1; }
	@status=0; failed=""; \
	python3 scripts/check_spares.py $(call spare_check_args,bioko_de,$(BUILD)/bioko_de,final) \
	  || { status=1; failed="$$failed bioko_de"; }; \
	python3 tests/spares/test_bad_spares.py --work $(CHECKS_BUILD)/tests/spares_2_2/bioko_de -- \
	  $(call spare_check_args,bioko_de,$(BUILD)/bioko_de,final) || { status=1; failed="$$failed bioko_de-test"; }; \
	python3 scripts/check_spares.py $(KEEP_SPARE_ARGS) || { status=1; failed="$$failed bioko_dce"; }; \
	python3 tests/spares/test_bad_spares.py --work $(CHECKS_BUILD)/tests/spares_2_2/bioko_dce -- $(KEEP_SPARE_ARGS) \
	  || { status=1; failed="$$failed bioko_dce-test"; }; \
	if [ $$status -ne 0 ]; then echo "check-spares-2.2: FAIL:$$failed"; else echo "check-spares-2.2: PASS"; fi; \
	exit $$status

# release 2.3
# Release 2.2's function laid out again for lower power, with GRADE=1200
# SPARES=1 POWER=1: a clock gate ahead of each SRAM (the patch of
# power_2_3/), spare reset flops on reg_clk at the top, and a power
# recovery stage after routed repair in both levels.
HANDOFF_DIR_2_3 := build/handoff_2.3
POWER_MAKE = $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1
POWER_DROPIN = DROPIN_REFERENCE_LEF=$(HANDOFF_DIR_2_2)/bioko_dce.lef DROPIN_REFERENCE_BUMPS=build/grade_1200_spares/bioko_dce/bumps.tsv \
  DROPIN_LEF=$(HANDOFF_DIR_2_3)/bioko_dce.lef DROPIN_BUMPS=$(BUILD)/bioko_dce/bumps.tsv
POWER_SIMS := sim-lockstep-2.3 sim-lockstep-2.3-test sim-keep-error-lockstep sim-keep-error-lockstep-test \
  sim-keep-error-clear-reset sim-keep-error-clear-reset-test sim-mutants sim-mutants-test

# own checks of release 2.3: those of release 2.1 on its final layouts,
# flat timing on the mode and hand-off constraints, the spare check after
# the tree and at the end with its fault test, the drop-in check against
# release 2.2's abstract and bump map, the register-port reset sweeps on
# the RTL and the final netlists, the lockstep runs with their faults and the
# four-state mutant tests
.PHONY: own-checks-2.3 signoff-2.3 power-breakdown-2.3
own-checks-2.3:
	@test "$(GRADE)$(SPARES)$(POWER)" = 120011 || { echo "own-checks-2.3: give GRADE=1200 SPARES=1 POWER=1"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR_2_3) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_2.3 SCAN_DIR=$(CHECKS_BUILD)/scan_2.3 \
	  FLOORPLAN_TOP_DEF=$(BUILD)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=final FLAT_SDC_DIR=constraints/grade_1200 \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_modes_2.3 || { status=1; failed="$$failed flat-timing-modes"; }; \
	for stage in 4_cts final; do \
	  $(MAKE) --no-print-directory check-spares SPARES_STAGE=$$stage || { status=1; failed="$$failed spares-$$stage"; }; \
	done; \
	$(MAKE) --no-print-directory check-dropin $(POWER_DROPIN) || { status=1; failed="$$failed dropin"; }; \
	$(MAKE) --no-print-directory check-test-dropin $(POWER_DROPIN) || { status=1; failed="$$failed dropin-test"; }; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period \
	    || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(GRADE_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	for target in $(POWER_SIMS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own checks 2.3: FAIL:$$failed"; else echo "own checks 2.3: PASS"; fi; \
	exit $$status

# the power by unit, group and SRAM of both levels from their sign-off runs
# (the sign-off runs of signoff-2.3, in build/signoff)
POWER_SIGNOFF ?= build/signoff
power-breakdown-2.3:
	python3 scripts/power_breakdown.py --top $(POWER_SIGNOFF)/bioko_dce_2_3 --partition $(POWER_SIGNOFF)/bioko_de_2_3 \
	  --out $(POWER_SIGNOFF)/power_breakdown_2_3.rst

# release 2.3 from a clean checkout: the layouts of releases 1.0 to 2.2
# (release 2.2's top is the frozen start of 2.3's, and its hand-off views
# the drop-in reference), then release 2.3's layouts, one sign-off run a
# level, the power breakdown, its hand-off views and its own checks. Every
# part runs, and the target fails if any part failed.
signoff-2.3: eco
	@status=0; failed=""; \
	$(GRADE_MAKE) final || { status=1; failed="$$failed layout-2.0"; }; \
	$(SPARES_MAKE) final || { status=1; failed="$$failed layout-2.1"; }; \
	$(SPARES_MAKE) keep-error || { status=1; failed="$$failed change-2.2"; }; \
	$(SPARES_MAKE) handoff RELEASE=2.2 || { status=1; failed="$$failed handoff-2.2"; }; \
	$(POWER_MAKE) final || { status=1; failed="$$failed layout"; }; \
	signoff run signoff/bioko_de_2_3.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_2_3 \
	  || { status=1; failed="$$failed bioko_de_2_3"; }; \
	signoff run signoff/bioko_dce_2_3.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_2_3 \
	  || { status=1; failed="$$failed bioko_dce_2_3"; }; \
	$(POWER_MAKE) power-breakdown-2.3 || { status=1; failed="$$failed power-breakdown"; }; \
	$(POWER_MAKE) handoff RELEASE=2.3 || { status=1; failed="$$failed handoff"; }; \
	$(POWER_MAKE) own-checks-2.3 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-2.3: FAIL:$$failed"; else echo "signoff-2.3: PASS"; fi; \
	exit $$status

# release 3.0
# Release 2.3 in a square outline, with GRADE=1200 SPARES=1 POWER=1
# OUTLINE=square: 2.3's sources, copied and built unchanged in a folder of
# their own, with both floorplans, the pins, the bump map, the grid and
# the trees designed anew. It is not a drop-in for 2.3.
HANDOFF_DIR_3_0 := build/handoff_3.0
SQUARE_MAKE = $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 OUTLINE=square
POWER_BUILD := build/grade_1200_spares_power

# the sources of 3.0 against those of 2.3, file by file; OUTLINE is cleared,
# since a sub-make takes the caller's command-line variables
.PHONY: check-source-3.0
check-source-3.0:
	@test "$(OUTLINE)" = square || { echo "check-source-3.0: give GRADE=1200 SPARES=1 POWER=1 OUTLINE=square"; exit 1; }
	$(POWER_MAKE) OUTLINE= grade-source
	diff -r $(POWER_BUILD)/src/rtl $(GRADE_SRC)/rtl
	diff -r $(POWER_BUILD)/src/tb $(GRADE_SRC)/tb
	@echo "check-source-3.0: PASS, the RTL and bench of 3.0 are 2.3's"

# own checks of release 3.0: those of every release on its final layouts
# (the floorplan check with the square outline and the bump map), flat
# timing on the mode and hand-off constraints, the spare check after the
# tree and at the end with its fault test, the register-port reset sweeps
# on the RTL and the final netlists, and the sources against 2.3's
.PHONY: own-checks-3.0 signoff-3.0 power-breakdown-3.0 recovery-power-3.0
own-checks-3.0: FLOORPLAN_TOP_DEF = $(BUILD)/bioko_dce/final.def
own-checks-3.0: FLOORPLAN_DE_DEF = $(BUILD)/bioko_de/final.def
own-checks-3.0:
	@test "$(GRADE)$(SPARES)$(POWER)$(OUTLINE)" = 120011square || { echo "own-checks-3.0: give GRADE=1200 SPARES=1 POWER=1 OUTLINE=square"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR_3_0) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_3.0 SCAN_DIR=$(CHECKS_BUILD)/scan_3.0 \
	  FLOORPLAN_TOP_DEF=$(BUILD)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	python3 tests/floorplan/test_bad_floorplan.py $(CHECKS_BUILD)/tests/floorplan -- $(FLOORPLAN_CHECK_ARGS) \
	  || { status=1; failed="$$failed floorplan-test"; }; \
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=final FLAT_SDC_DIR=constraints/grade_1200 \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_modes_3.0 || { status=1; failed="$$failed flat-timing-modes"; }; \
	for stage in 4_cts final; do \
	  $(MAKE) --no-print-directory check-spares SPARES_STAGE=$$stage || { status=1; failed="$$failed spares-$$stage"; }; \
	done; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period \
	    || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(GRADE_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	$(MAKE) --no-print-directory check-source-3.0 || { status=1; failed="$$failed sources"; }; \
	if [ $$status -ne 0 ]; then echo "own checks 3.0: FAIL:$$failed"; else echo "own checks 3.0: PASS"; fi; \
	exit $$status

# the power by unit, group and SRAM of both levels from their sign-off
# runs, then the same script on faulted copies of those runs
power-breakdown-3.0:
	python3 scripts/power_breakdown.py --top $(POWER_SIGNOFF)/bioko_dce_3_0 --partition $(POWER_SIGNOFF)/bioko_de_3_0 \
	  --out $(POWER_SIGNOFF)/power_breakdown_3_0.rst
	python3 tests/power_breakdown/test_bad_breakdown.py --work $(POWER_SIGNOFF)/power_breakdown_3_0_test -- \
	  --top $(POWER_SIGNOFF)/bioko_dce_3_0 --partition $(POWER_SIGNOFF)/bioko_de_3_0 --out $(POWER_SIGNOFF)/power_breakdown_3_0_test.rst

# the recovery stage's saving in power at TT, measured apart with the
# activity of the sign-off runs, after signoff-3.0: both levels' route stage
# again without the recovery stage, and the power of both layouts
recovery-power-3.0: $(foreach level,$(LEVELS),$(RECOVERY_DIR)/$(level)/power.tsv)
	@for level in $(LEVELS); do echo "$$level:"; cat $(RECOVERY_DIR)/$$level/power.tsv; done

# release 3.0 from a clean checkout: its layouts, one sign-off run a level,
# the power breakdown, its hand-off views and its own checks. Every part runs, and the target fails if any part failed.
signoff-3.0:
	@status=0; failed=""; \
	$(SQUARE_MAKE) final || { status=1; failed="$$failed layout"; }; \
	signoff run signoff/bioko_de_3_0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_3_0 \
	  || { status=1; failed="$$failed bioko_de_3_0"; }; \
	signoff run signoff/bioko_dce_3_0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_3_0 \
	  || { status=1; failed="$$failed bioko_dce_3_0"; }; \
	$(SQUARE_MAKE) power-breakdown-3.0 || { status=1; failed="$$failed power-breakdown"; }; \
	$(SQUARE_MAKE) handoff RELEASE=3.0 || { status=1; failed="$$failed handoff"; }; \
	$(SQUARE_MAKE) own-checks-3.0 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-3.0: FAIL:$$failed"; else echo "signoff-3.0: PASS"; fi; \
	exit $$status

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# release 4.0
# Release 2.3 with its buffers in four 256x256 macros, with GRADE=1200
# SPARES=1 POWER=1 BANKS=wide: release 2.3's sources with the patch of
# wide_4_0/, the partition laid out anew in release 2.3's box with its pins,
# and the top laid out again on the new abstract with release 2.3's
# floorplan, pins and bump map. It is a drop-in for release 2.3.
HANDOFF_DIR_4_0 := build/handoff_4.0
WIDE_MAKE = $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 OUTLINE= BANKS=wide
RELEASED_POWER_BUILD = $(RELEASED_BUILD)/grade_1200_spares_power
RELEASED_HANDOFF_2_3 = $(RELEASED_BUILD)/handoff_2.3
WIDE_DROPIN = DROPIN_REFERENCE_LEF=$(RELEASED_HANDOFF_2_3)/bioko_dce.lef DROPIN_REFERENCE_BUMPS=$(RELEASED_POWER_BUILD)/bioko_dce/bumps.tsv \
  DROPIN_LEF=$(HANDOFF_DIR_4_0)/bioko_dce.lef DROPIN_BUMPS=$(BUILD)/bioko_dce/bumps.tsv
WIDE_SIMS := sim-compare-4.0 sim-compare-4.0-test sim-mutants sim-mutants-test sim-port-rules

# the pin DEFs of both levels against release 2.3's routed DEFs, then
# against a copy of the partition's with one pin moved, which must fail
.PHONY: check-pin-defs
check-pin-defs:
	python3 scripts/pin_def.py check --def $(RELEASED_POWER_BUILD)/bioko_dce/final.def --pins $(WIDE_TOP_PIN_DEF)
	python3 scripts/pin_def.py check --def $(RELEASED_POWER_BUILD)/bioko_de/final.def --pins $(WIDE_PIN_DEF)
	@mkdir -p $(CHECKS_BUILD)/tests
	sed '0,/+ PLACED ( \([0-9]*\)/s//+ PLACED ( 1\1/' $(WIDE_PIN_DEF) > $(CHECKS_BUILD)/tests/pins_2_3_moved.def
	! python3 scripts/pin_def.py check --def $(RELEASED_POWER_BUILD)/bioko_de/final.def --pins $(CHECKS_BUILD)/tests/pins_2_3_moved.def
	@echo "check-pin-defs: the check refused a pin DEF with one pin moved"

# own checks of release 4.0: those of every release on its final layouts,
# the floorplan check's fault test, flat timing on the mode and hand-off
# constraints, the spare check after the tree and at the end with its fault
# test, the drop-in check against release 2.3's abstract and bump map with
# its fault test, the pin DEFs against release 2.3's layouts, the
# register-port reset sweeps on the RTL and the final netlists, the
# comparison with release 2.3 and its fault run, the four-state mutant tests
# and the port-rule tests
.PHONY: own-checks-4.0 signoff-4.0 power-breakdown-4.0
own-checks-4.0: FLOORPLAN_TOP_DEF = $(BUILD)/bioko_dce/final.def
own-checks-4.0: FLOORPLAN_DE_DEF = $(BUILD)/bioko_de/final.def
own-checks-4.0:
	@test "$(GRADE)$(SPARES)$(POWER)$(OUTLINE)$(BANKS)" = 120011wide || { echo "own-checks-4.0: give GRADE=1200 SPARES=1 POWER=1 BANKS=wide"; exit 1; }
	@status=0; failed=""; \
	$(MAKE) --no-print-directory own-checks FLAT_SDC_DIR=$(HANDOFF_DIR_4_0) \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_4.0 SCAN_DIR=$(CHECKS_BUILD)/scan_4.0 \
	  FLOORPLAN_TOP_DEF=$(BUILD)/bioko_dce/final.def FLOORPLAN_DE_DEF=$(BUILD)/bioko_de/final.def \
	  || { status=1; failed="$$failed own-checks"; }; \
	python3 tests/floorplan/test_bad_floorplan.py $(CHECKS_BUILD)/tests/floorplan -- $(FLOORPLAN_CHECK_ARGS) \
	  || { status=1; failed="$$failed floorplan-test"; }; \
	$(MAKE) --no-print-directory check-flat-timing CHECK_STAGE=final FLAT_SDC_DIR=constraints/grade_1200 \
	  FLAT_DIR=$(CHECKS_BUILD)/flat_modes_4.0 || { status=1; failed="$$failed flat-timing-modes"; }; \
	for stage in 4_cts final; do \
	  $(MAKE) --no-print-directory check-spares SPARES_STAGE=$$stage || { status=1; failed="$$failed spares-$$stage"; }; \
	done; \
	$(MAKE) --no-print-directory check-dropin $(WIDE_DROPIN) || { status=1; failed="$$failed dropin"; }; \
	$(MAKE) --no-print-directory check-test-dropin $(WIDE_DROPIN) || { status=1; failed="$$failed dropin-test"; }; \
	$(MAKE) --no-print-directory check-pin-defs || { status=1; failed="$$failed pin-defs"; }; \
	for period in $(REGPORT_RESET_PERIODS); do \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period \
	    || { status=1; failed="$$failed regport-reset-rtl-$$period"; }; \
	  $(MAKE) --no-print-directory sim-regport-reset PERIOD_NS=$$period $(GRADE_NETLISTS) \
	    || { status=1; failed="$$failed regport-reset-netlist-$$period"; }; \
	done; \
	$(MAKE) --no-print-directory sim-regport-reset-fault || { status=1; failed="$$failed regport-reset-fault"; }; \
	for target in $(WIDE_SIMS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own checks 4.0: FAIL:$$failed"; else echo "own checks 4.0: PASS"; fi; \
	exit $$status

# the power by unit, group and SRAM of both levels from their sign-off
# runs, then the same script on faulted copies of those runs
power-breakdown-4.0:
	python3 scripts/power_breakdown.py --top $(POWER_SIGNOFF)/bioko_dce_4_0 --partition $(POWER_SIGNOFF)/bioko_de_4_0 \
	  --out $(POWER_SIGNOFF)/power_breakdown_4_0.rst
	python3 tests/power_breakdown/test_bad_breakdown.py --work $(POWER_SIGNOFF)/power_breakdown_4_0_test -- \
	  --top $(POWER_SIGNOFF)/bioko_dce_4_0 --partition $(POWER_SIGNOFF)/bioko_de_4_0 --out $(POWER_SIGNOFF)/power_breakdown_4_0_test.rst

# release 4.0 from a clean checkout: releases 1.0 to 3.0 rebuilt and held
# to their hashes, release 2.3's streams and hand-off views (the drop-in
# reference),
# then release 4.0's layouts, one sign-off run a level, the power
# breakdown, its hand-off views and its own checks. Every part runs, and
# the target fails if any part failed.
signoff-4.0:
	@status=0; failed=""; \
	$(MAKE) --no-print-directory earlier-releases || { status=1; failed="$$failed earlier-releases"; }; \
	$(MAKE) --no-print-directory released-2.3 || { status=1; failed="$$failed released-2.3"; }; \
	$(WIDE_MAKE) final || { status=1; failed="$$failed layout"; }; \
	signoff run signoff/bioko_de_4_0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_de_4_0 \
	  || { status=1; failed="$$failed bioko_de_4_0"; }; \
	signoff run signoff/bioko_dce_4_0.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bioko_dce_4_0 \
	  || { status=1; failed="$$failed bioko_dce_4_0"; }; \
	$(WIDE_MAKE) power-breakdown-4.0 || { status=1; failed="$$failed power-breakdown"; }; \
	$(WIDE_MAKE) handoff RELEASE=4.0 || { status=1; failed="$$failed handoff"; }; \
	$(WIDE_MAKE) own-checks-4.0 || { status=1; failed="$$failed own-checks"; }; \
	if [ $$status -ne 0 ]; then echo "signoff-4.0: FAIL:$$failed"; else echo "signoff-4.0: PASS"; fi; \
	exit $$status

# earlier releases
# Releases 1.0 to 3.0 as signed off are built from RELEASED_COMMIT, the last
# commit before the port mends of the shared RTL, unpacked from the
# repository into a folder of its own. There its own earlier-releases target
# rebuilds them and holds their synthesized and final netlists and final DEFs
# to the hashes of runs 37 and 41, and refuses a list with one hash changed.
# The same tree builds release 2.3's streams and hand-off views, which
# release 4.0 is held to as a drop-in. The targets of releases 1.0 to 3.0 in
# this tree build them with the mends, which are not laid out or signed off.
RELEASED_COMMIT := 1fec6fed205606d5227adffff6c822a1126514da
RELEASED_SRC := build/released/src
RELEASED_BUILD := $(RELEASED_SRC)/build
RELEASED_MAKE = $(MAKE) --no-print-directory -C $(RELEASED_SRC) THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)
RELEASE_HASHES := runs/earlier_releases.sha256
.PHONY: released-source earlier-releases released-2.3 check-earlier-releases
released-source:
	@test -z "$(GRADE)$(SPARES)$(POWER)$(OUTLINE)$(BANKS)" || { echo "released-source: give no release variable"; exit 1; }
	@mkdir -p $(RELEASED_SRC)
	@if [ "$$(cat $(RELEASED_SRC)/.commit 2>/dev/null)" != "$(RELEASED_COMMIT)" ]; then \
	  rm -rf $(RELEASED_SRC) && mkdir -p $(RELEASED_SRC) && \
	  git archive --format=tar $(RELEASED_COMMIT) | tar -x -C $(RELEASED_SRC) && \
	  echo $(RELEASED_COMMIT) > $(RELEASED_SRC)/.commit; \
	fi
	cmp $(RELEASE_HASHES) $(RELEASED_SRC)/$(RELEASE_HASHES)

earlier-releases: released-source
	$(RELEASED_MAKE) earlier-releases

released-2.3: released-source
	$(RELEASED_MAKE) GRADE=1200 SPARES=1 POWER=1 final
	$(RELEASED_MAKE) GRADE=1200 SPARES=1 POWER=1 handoff RELEASE=2.3

check-earlier-releases: released-source
	$(RELEASED_MAKE) check-earlier-releases
