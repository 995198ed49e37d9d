# release 2.2: synthesis of the patched copy with release 2.1's script and
# settings, and the plan and change stages on release 2.1's routed top
KEEP_RTL_FILES = $(patsubst $(GRADE_SRC)/rtl/%,$(KEEP_SRC)/rtl/%,$(RTL_FILES_bioko_dce))

$(KEEP_DIR)/bioko_dce/1_synth.stamp: $(KEEP_DESIGN) FORCE
	@$(STAMP) $@ $(KEEP_RTL_FILES) $(call sdc_files,bioko_dce) tools/synth.tcl -- "$(VT)" "$(SYNTH_DONT_USE)" "$(CLOCK_GATE)"

$(KEEP_DIR)/bioko_dce/1_synth.v: $(KEEP_DIR)/bioko_dce/1_synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=bioko_dce SYNTH_OUT=$(@D) SYNTH_LIBS="$(SYNTH_SS_LIBS) $(call macro_libs,bioko_dce)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_BLACKBOX=bioko_de \
	  SYNTH_SDC=$(SDC_bioko_dce) SYNTH_SOURCES="$(KEEP_RTL_FILES)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/1_synth.log 2>&1 || (tail -40 $(@D)/1_synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(@D)/1_synth.log || true

# plan: the spares, nets and connections, found on release 2.1's routed top
$(KEEP_DIR)/bioko_dce/plan.stamp: $(BUILD)/bioko_dce/final.odb $(BUILD)/bioko_dce/final.def $(BUILD)/bioko_dce/spares.tsv FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call layout_sdc_files,bioko_dce) flow/common/*.tcl eco/keep_error/plan.tcl \
	  eco/keep_error/upper_wire.tcl -- "$(LAYOUT_VT)"

$(KEEP_DIR)/bioko_dce/plan.tsv $(KEEP_DIR)/bioko_dce/arrivals.tsv $(KEEP_DIR)/bioko_dce/spares.tsv &: $(KEEP_DIR)/bioko_dce/plan.stamp
	mkdir -p $(KEEP_DIR)/bioko_dce
	cp $(BUILD)/bioko_dce/spares.tsv $(KEEP_DIR)/bioko_dce/spares.tsv
	$(call layout_env,bioko_dce) BUILD_DIR=$(KEEP_DIR)/bioko_dce FAST_LIBS="$(call fast_libs,bioko_dce)" \
	  IN_DB=$(BUILD)/bioko_dce/final.odb IN_DEF=$(BUILD)/bioko_dce/final.def SPARE_LIST=$(BUILD)/bioko_dce/spares.tsv \
	  $(LAYPNR) -log $(KEEP_DIR)/bioko_dce/plan.log eco/keep_error/plan.tcl > /dev/null 2>&1 \
	  || (tail -40 $(KEEP_DIR)/bioko_dce/plan.log; exit 1)
	grep -E '^(plan|extracted)' $(KEEP_DIR)/bioko_dce/plan.log || true

# the change: the planned connections, with the changed nets routed again
$(KEEP_DIR)/bioko_dce/final.stamp: $(KEEP_DIR)/bioko_dce/plan.tsv $(BUILD)/bioko_dce/final.odb $(BUILD)/bioko_dce/final.def FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call layout_sdc_files,bioko_dce) flow/common/*.tcl eco/keep_error/eco.tcl \
	  eco/keep_error/upper_wire.tcl -- "$(LAYOUT_VT)"

$(KEEP_DIR)/bioko_dce/final.odb $(KEEP_DIR)/bioko_dce/final.def $(KEEP_DIR)/bioko_dce/final.v &: $(KEEP_DIR)/bioko_dce/final.stamp
	$(call layout_env,bioko_dce) BUILD_DIR=$(KEEP_DIR)/bioko_dce FAST_LIBS="$(call fast_libs,bioko_dce)" \
	  IN_DB=$(BUILD)/bioko_dce/final.odb IN_DEF=$(BUILD)/bioko_dce/final.def KEEP_PLAN=$(KEEP_DIR)/bioko_dce/plan.tsv \
	  $(LAYPNR) -log $(KEEP_DIR)/bioko_dce/final.log eco/keep_error/eco.tcl > /dev/null 2>&1 \
	  || (tail -40 $(KEEP_DIR)/bioko_dce/final.log; exit 1)
	test -s $(KEEP_DIR)/bioko_dce/final.checks.tsv && ! grep -P '\tfail\t' $(KEEP_DIR)/bioko_dce/final.checks.tsv
	grep -E '^(eco|route|extracted|insertion|wns|tns|hold)' $(KEEP_DIR)/bioko_dce/final.log || true
