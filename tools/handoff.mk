# hand-off views of bioko_dce for chip integration, from the final layouts of both levels
# RELEASE=1.1 takes the top from the ECO's build folder, with release 1.0's
# partition, into a folder of its own; RELEASE=2.0 takes both levels of the
# 1.2 GHz grade (GRADE=1200) with its constraints, and RELEASE=2.1 those of
# the grade with spare groups (GRADE=1200 SPARES=1), with the spare list;
# RELEASE=2.2 takes the keep-error change's top with release 2.1's partition,
# and marks the spares that the change uses; RELEASE=2.3 takes both levels
# laid out again for lower power (GRADE=1200 SPARES=1 POWER=1), and
# RELEASE=3.0 those of the square outline (OUTLINE=square as well), with
# its bump map, and RELEASE=4.0 those of the wide buffers (BANKS=wide
# beside the settings of 2.3), with its bump map
RELEASE ?= 1.0
ifeq ($(filter 1.0 1.1 2.0 2.1 2.2 2.3 3.0 4.0,$(RELEASE)),)
$(error RELEASE is 1.0, 1.1, 2.0, 2.1, 2.2, 2.3, 3.0 or 4.0, not $(RELEASE))
endif
ifeq ($(RELEASE)$(GRADE)$(SPARES),2.0)
$(error RELEASE=2.0 is the 1.2 GHz grade: give GRADE=1200 as well)
endif
ifneq ($(filter 2.1 2.2,$(RELEASE)),)
ifneq ($(GRADE)$(SPARES),12001)
$(error RELEASE=$(RELEASE) is built on the grade with spare groups: give GRADE=1200 SPARES=1 as well)
endif
endif
ifeq ($(RELEASE)$(SPARES),2.01)
$(error RELEASE=2.0 has no spare groups: leave SPARES unset)
endif
ifeq ($(RELEASE),2.3)
ifneq ($(GRADE)$(SPARES)$(POWER)$(OUTLINE)$(BANKS),120011)
$(error RELEASE=2.3 is built with GRADE=1200 SPARES=1 POWER=1)
endif
endif
ifeq ($(RELEASE),4.0)
ifneq ($(GRADE)$(SPARES)$(POWER)$(OUTLINE)$(BANKS),120011wide)
$(error RELEASE=4.0 is built with GRADE=1200 SPARES=1 POWER=1 BANKS=wide)
endif
endif
ifeq ($(RELEASE),3.0)
ifneq ($(GRADE)$(SPARES)$(POWER)$(OUTLINE),120011square)
$(error RELEASE=3.0 is built with GRADE=1200 SPARES=1 POWER=1 OUTLINE=square)
endif
endif
ifneq ($(filter 2.1 2.2,$(RELEASE)),)
ifneq ($(POWER),)
$(error RELEASE=$(RELEASE) has no power patch: leave POWER unset)
endif
endif
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_DIR ?= build/handoff$(if $(filter 1.0,$(RELEASE)),,_$(RELEASE))
HANDOFF_SDC_DIR := constraints$(if $(filter 2.0 2.1 2.2 2.3 3.0 4.0,$(RELEASE)),/grade_1200)
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_TOP = $(if $(filter 1.1,$(RELEASE)),$(ECO_DIR),$(if $(filter 2.2,$(RELEASE)),$(KEEP_DIR),$(HANDOFF_SOURCE)))/bioko_dce
HANDOFF_DE = $(HANDOFF_SOURCE)/bioko_de
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func sketch shift
HANDOFF_SUPPLY_LAYER := M9
HANDOFF_LAYPNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

.PHONY: handoff handoff-views handoff-read handoff-check handoff-test

# libraries at one corner (ss, tt or ff): every flavour, and the SRAMs of
# both levels for the netlists, or the top's SRAMs and the partition's own
# view of that corner for the top's layout
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_kit_libs = $(foreach VT,RVT LVT SLVT,$(call corner_libs,$(call handoff_upper,$(1))))
handoff_libs = $(call handoff_kit_libs,$(1)) $(call macro_libs,bioko_de) $(call macro_libs,bioko_dce)
handoff_top_libs = $(call handoff_kit_libs,$(1)) $(call macro_libs,bioko_dce) $(HANDOFF_DE)/abstract/bioko_de_$(1).lib
HANDOFF_KIT_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(call macro_lefs,bioko_de) $(call macro_lefs,bioko_dce)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,bioko_dce.gds bioko_dce.lef bioko_dce.v bioko_de.v bioko_dce.upf \
  $(foreach corner,$(HANDOFF_CORNERS),bioko_dce_$(corner).lib bioko_dce_$(corner).spef bioko_de_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),bioko_dce.$(mode).sdc) $(if $(filter 2.1 2.2 2.3 3.0 4.0,$(RELEASE)),bioko_dce_spares.tsv) \
  $(if $(filter 3.0 4.0,$(RELEASE)),bioko_dce_bumps.tsv))

# the views, the read of each mode's constraints, then the folder's check;
# every part runs, and the target fails at the end if any part failed
handoff:
	@status=0; failed=""; \
	$(MAKE) --no-print-directory -k handoff-views || { status=1; failed="$$failed views"; }; \
	$(MAKE) --no-print-directory handoff-read || { status=1; failed="$$failed read"; }; \
	$(MAKE) --no-print-directory handoff-check || { status=1; failed="$$failed check"; }; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL:$$failed"; else echo "handoff: PASS ($(HANDOFF_DIR))"; fi; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS)

# source stamps
# The final layouts are read where they lie and never rebuilt from here:
# each view waits on the hash of its sources, so that a copy of them in
# another folder (HANDOFF_SOURCE) builds the same way.
$(HANDOFF_WORK)/%.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(HANDOFF_INPUTS_$*)
HANDOFF_INPUTS_top_odb = $(HANDOFF_TOP)/final.odb
HANDOFF_INPUTS_de_odb = $(HANDOFF_DE)/final.odb
HANDOFF_INPUTS_top_gds = $(HANDOFF_TOP)/final.gds
HANDOFF_INPUTS_top_def = $(HANDOFF_TOP)/final.def
HANDOFF_INPUTS_top_v = $(HANDOFF_TOP)/final.v
HANDOFF_INPUTS_de_v = $(HANDOFF_DE)/final.v
HANDOFF_INPUTS_de_views = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DE)/abstract/bioko_de_$(corner).lib)

run_handoff = $(1) $(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/$(strip $(2)).log $(3) > /dev/null 2>&1 \
  || (tail -40 $(HANDOFF_WORK)/$(strip $(2)).log; exit 1)

# stream and netlists as built
$(HANDOFF_DIR)/bioko_dce.gds: $(HANDOFF_WORK)/top_gds.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.gds $@
$(HANDOFF_DIR)/bioko_dce.v: $(HANDOFF_WORK)/top_v.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/final.v $@
$(HANDOFF_DIR)/bioko_de.v: $(HANDOFF_WORK)/de_v.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_DE)/final.v $@

# bump map of releases 3.0 and 4.0, as the top's floorplan wrote it
HANDOFF_INPUTS_top_bumps = $(HANDOFF_TOP)/bumps.tsv
$(HANDOFF_DIR)/bioko_dce_bumps.tsv: $(HANDOFF_WORK)/top_bumps.inputs
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/bumps.tsv $@

# spare list of releases 2.1 to 4.0
# both levels' spares as the final layouts hold them, written by the spare
# check, which must pass on each level first; release 2.2's top keeps
# release 2.1's list and marks the spares that its plan uses, and the
# partition's rows get that column empty
HANDOFF_SPARES_USED = $(if $(filter 2.2,$(RELEASE)),$(HANDOFF_TOP)/plan.tsv)
HANDOFF_INPUTS_top_spares = $(HANDOFF_TOP)/spares.tsv $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.v $(HANDOFF_SPARES_USED)
HANDOFF_INPUTS_de_spares = $(HANDOFF_DE)/spares.tsv $(HANDOFF_DE)/final.def $(HANDOFF_DE)/final.v \
  $(HANDOFF_DE)/abstract/bioko_de.lef
$(HANDOFF_DIR)/bioko_dce_spares.tsv: $(HANDOFF_WORK)/top_spares.inputs $(HANDOFF_WORK)/de_spares.inputs scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py $(call spare_check_args,bioko_dce,$(HANDOFF_TOP),final) \
	  $(if $(HANDOFF_SPARES_USED),--used $(HANDOFF_SPARES_USED)) \
	  --list-out $(HANDOFF_WORK)/spares_bioko_dce.tsv > $(HANDOFF_WORK)/spares_bioko_dce.log
	python3 scripts/check_spares.py $(call spare_check_args,bioko_de,$(HANDOFF_DE),final) \
	  --list-out $(HANDOFF_WORK)/spares_bioko_de.tsv > $(HANDOFF_WORK)/spares_bioko_de.log
	{ cat $(HANDOFF_WORK)/spares_bioko_dce.tsv; tail -n +2 $(HANDOFF_WORK)/spares_bioko_de.tsv \
	  $(if $(HANDOFF_SPARES_USED),| sed 's/$$/\t/'); } > $@

# power intent
# The RTL's file names the clamps by their RTL paths and an isolation signal
# that synthesis merged away, so the hand-off's is written from it with the
# final netlist's names, the libraries telling buffers, inverters and clamps.
HANDOFF_UPF_ARGS = --upf constraints/bioko_dce.upf --top bioko_dce --liberty $(call handoff_libs,tt)
$(HANDOFF_DIR)/bioko_dce.upf: constraints/bioko_dce.upf $(HANDOFF_DIR)/bioko_dce.v $(HANDOFF_DIR)/bioko_de.v \
  scripts/write_handoff_upf.py scripts/netlist.py
	python3 scripts/write_handoff_upf.py $(HANDOFF_UPF_ARGS) --netlist $(HANDOFF_DIR)/bioko_dce.v \
	  --partition-netlist $(HANDOFF_DIR)/bioko_de.v --out $@

# parasitics
# the kit has one set of RC rules (rcx_patterns.rules), so the SPEFs of the
# three corners of a level come from one extraction and are the same
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bioko_dce_$(corner).spef)
HANDOFF_DE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bioko_de_$(corner).spef)
$(HANDOFF_TOP_SPEF) &: $(HANDOFF_WORK)/top_odb.inputs flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_handoff,LEVEL_DB=$(HANDOFF_TOP)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) SPEF_FILES="$(HANDOFF_TOP_SPEF)",\
	  spef_bioko_dce,flow/handoff/parasitics.tcl)
$(HANDOFF_DE_SPEF) &: $(HANDOFF_WORK)/de_odb.inputs flow/handoff/parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call run_handoff,LEVEL_DB=$(HANDOFF_DE)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) SPEF_FILES="$(HANDOFF_DE_SPEF)",\
	  spef_bioko_de,flow/handoff/parasitics.tcl)

# constraints
# Each mode is read on the routed top at all corners and written back out,
# which gives the reference pin of each clock's mean arrival. The mode's
# files are then written as one, with those pins in place of the helper.
# The views' copy of the functional mode leaves out the drivers, whose
# delay the timing model would count into every arc.
$(HANDOFF_WORK)/%.resolved.sdc: $(HANDOFF_WORK)/top_odb.inputs $(HANDOFF_WORK)/de_views.inputs $(HANDOFF_TOP_SPEF) \
  flow/handoff/resolve_sdc.tcl $(HANDOFF_SDC_DIR)/bioko_dce.%.sdc constraints/bioko_dce.sdc constraints/bioko_dce.async.sdc
	$(call run_handoff,CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(call handoff_top_libs,$(corner))" \
	  SPEF_$(corner)=$(HANDOFF_DIR)/bioko_dce_$(corner).spef) TOP_DB=$(HANDOFF_TOP)/final.odb \
	  SDC_FILE=$(HANDOFF_SDC_DIR)/bioko_dce.$*.sdc SDC_OUT=$@,resolve_$*,flow/handoff/resolve_sdc.tcl)

$(HANDOFF_DIR)/bioko_dce.%.sdc: $(HANDOFF_WORK)/%.resolved.sdc scripts/write_handoff_sdc.py
	python3 scripts/write_handoff_sdc.py --sdc $(HANDOFF_SDC_DIR)/bioko_dce.$*.sdc --resolved $< --out $@

$(HANDOFF_WORK)/views.sdc: $(HANDOFF_WORK)/func.resolved.sdc scripts/write_handoff_sdc.py
	python3 scripts/write_handoff_sdc.py --sdc $(HANDOFF_SDC_DIR)/bioko_dce.func.sdc --resolved $< --drop set_driving_cell --out $@

# timing views, one session a corner, so that no view takes another
# corner's delays
$(HANDOFF_DIR)/bioko_dce_%.lib: $(HANDOFF_WORK)/top_odb.inputs $(HANDOFF_WORK)/de_views.inputs $(HANDOFF_DIR)/bioko_dce_%.spef \
  $(HANDOFF_WORK)/views.sdc flow/handoff/timing_model.tcl
	$(call run_handoff,LIBS="$(call handoff_top_libs,$*)" TOP_DB=$(HANDOFF_TOP)/final.odb SDC_FILE=$(HANDOFF_WORK)/views.sdc \
	  SPEF_FILE=$(HANDOFF_DIR)/bioko_dce_$*.spef CORNER=$* LIB_OUT=$@,lib_$*,flow/handoff/timing_model.tcl)

# abstract
# the top's own wire at each pin, from its routed DEF, joins the pin as in
# the partition's abstract, and the supply straps of the top layer become
# the supply pins
$(HANDOFF_DIR)/bioko_dce.lef: $(HANDOFF_WORK)/top_odb.inputs $(HANDOFF_WORK)/top_def.inputs flow/handoff/abstract.tcl \
  flow/bioko_de/abstract_pins.py flow/handoff/abstract_supplies.py
	@mkdir -p $(HANDOFF_DIR)
	$(call run_handoff,TOP_DB=$(HANDOFF_TOP)/final.odb LEF_OUT=$(HANDOFF_WORK)/bioko_dce_raw.lef \
	  STRAPS_OUT=$(HANDOFF_WORK)/straps.tsv SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER),abstract,flow/handoff/abstract.tcl)
	python3 flow/bioko_de/abstract_pins.py --lef $(HANDOFF_WORK)/bioko_dce_raw.lef --band 1.0 \
	  --def $(HANDOFF_TOP)/final.def --out $(HANDOFF_WORK)/bioko_dce_pins.lef
	$(PYTHON_EXE) flow/handoff/abstract_supplies.py --lef $(HANDOFF_WORK)/bioko_dce_pins.lef \
	  --straps $(HANDOFF_WORK)/straps.tsv --layer $(HANDOFF_SUPPLY_LAYER) --out $@

# reading the views
# The folder is read as it stands. A fresh session with the views and the
# kit's libraries alone reads each mode at each corner and times it, and
# another reads the abstract and the timing views. Any warning or error
# fails the step, but for ports without a timing group in the timing views
# (STA-9716): in the functional mode the scan ports are constant, and the
# folder's check names each such port. A last session reads the netlists
# and looks up every instance, pin and net that the UPF names; no command
# of the tool reads the UPF's strategies as written (tools/README.rst).
HANDOFF_MESSAGES := \[(WARNING|ERROR|CRITICAL)|^(Warning|Error)
handoff_clean = messages=$$(grep -E '$(HANDOFF_MESSAGES)' $(HANDOFF_WORK)/$(1).log $(if $(2),| grep -vE '$(2)')); \
  if [ -n "$$messages" ]; then echo "$$messages" | head -5; \
  echo "handoff read: $$(echo "$$messages" | wc -l) messages in $(HANDOFF_WORK)/$(1).log"; status=1; fi

handoff-read:
	@mkdir -p $(HANDOFF_WORK); status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in $(foreach corner,$(HANDOFF_CORNERS),($(corner)) libs="$(call handoff_libs,$(corner))";;) esac; \
	  LEFS="$(HANDOFF_KIT_LEFS)" LIBS="$$libs" TOP_NETLIST=$(HANDOFF_DIR)/bioko_dce.v DE_NETLIST=$(HANDOFF_DIR)/bioko_de.v \
	    SDC_FILE=$(HANDOFF_DIR)/bioko_dce.$$mode.sdc TOP_SPEF=$(HANDOFF_DIR)/bioko_dce_$$corner.spef \
	    DE_SPEF=$(HANDOFF_DIR)/bioko_de_$$corner.spef \
	    $(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/read_$${mode}_$$corner.log flow/handoff/read_views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/read_$${mode}_$$corner.log; status=1; }; \
	  $(call handoff_clean,read_$${mode}_$$corner); \
	  test "$$(grep -c '^worst slack' $(HANDOFF_WORK)/read_$${mode}_$$corner.log)" = 2 \
	    || { echo "handoff read: no timing report in $(HANDOFF_WORK)/read_$${mode}_$$corner.log"; status=1; }; \
	  grep -E '^worst slack' $(HANDOFF_WORK)/read_$${mode}_$$corner.log | sed "s/^/handoff read: $$mode $$corner /"; \
	done; done; \
	CORNERS="$(HANDOFF_CORNERS)" TECH_LEF=$(TECH_LEF) VIEW_LEF=$(HANDOFF_DIR)/bioko_dce.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),VIEW_LIB_$(corner)=$(HANDOFF_DIR)/bioko_dce_$(corner).lib) \
	  $(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/read_abstract.log flow/handoff/read_abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/read_abstract.log; status=1; }; \
	$(call handoff_clean,read_abstract,STA-9716); \
	rm -f $(HANDOFF_WORK)/upf_names.tsv $(HANDOFF_WORK)/read_upf_names.log; \
	python3 scripts/write_handoff_upf.py --names-of $(HANDOFF_DIR)/bioko_dce.upf --out $(HANDOFF_WORK)/upf_names.tsv \
	  > /dev/null || status=1; \
	LEFS="$(HANDOFF_KIT_LEFS)" LIBS="$(call handoff_libs,$(firstword $(HANDOFF_CORNERS)))" TOP_NETLIST=$(HANDOFF_DIR)/bioko_dce.v \
	  DE_NETLIST=$(HANDOFF_DIR)/bioko_de.v NAMES_FILE=$(HANDOFF_WORK)/upf_names.tsv \
	  $(HANDOFF_LAYPNR) -log $(HANDOFF_WORK)/read_upf_names.log flow/handoff/read_upf_names.tcl > /dev/null 2>&1 \
	  || { tail -8 $(HANDOFF_WORK)/read_upf_names.log 2> /dev/null; status=1; }; \
	$(call handoff_clean,read_upf_names); \
	listed=$$(cat $(HANDOFF_WORK)/upf_names.tsv 2> /dev/null | wc -l); \
	grep -q "^upf names: $$listed looked up, 0 missing$$" $(HANDOFF_WORK)/read_upf_names.log 2> /dev/null && [ $$listed -gt 0 ] \
	  || { echo "handoff read: not every one of the $$listed names of the UPF was found"; status=1; }; \
	grep -h '^upf names: .* looked up' $(HANDOFF_WORK)/read_upf_names.log 2> /dev/null | sed 's/^/handoff read: /'; \
	if [ $$status -ne 0 ]; then echo "handoff read: FAIL"; else echo "handoff read: PASS"; fi; \
	exit $$status

# the folder's own check, then the same check on copies with one fault each
# The timing views are of the functional mode, where scan_mode and scan_en
# are held low: the scan ports are then constant and have no arcs. Up to
# release 2.1, in_tkeep[0] is read by no logic (every beat holds its byte
# 0); the flag of releases 2.2 and 2.3 reads it.
HANDOFF_UNTIMED := --untimed "scan_mode scan_en scan_in scan_out$(if $(filter 2.2 2.3 3.0 4.0,$(RELEASE)),, in_tkeep[0])"
HANDOFF_CHECK_ARGS = --dir $(HANDOFF_DIR) --top bioko_dce --partition bioko_de --instance u_de \
  --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --supplies "VDD VDD_DE VSS" \
  --supply-layer $(HANDOFF_SUPPLY_LAYER) $(HANDOFF_UNTIMED) $(if $(filter 3.0 4.0,$(RELEASE)),--bumps bioko_dce_bumps.tsv) $(if $(filter 4.0,$(RELEASE)),--pad-centres-inside)

handoff-check:
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_CHECK_ARGS)

handoff-test:
	$(PYTHON_EXE) tests/handoff/test_bad_handoff.py --work $(HANDOFF_WORK)/tests \
	  --make "$(MAKE) --no-print-directory" --upf-writer "python3 scripts/write_handoff_upf.py $(HANDOFF_UPF_ARGS)" \
	  -- $(HANDOFF_CHECK_ARGS)
