# release 1.1 ECO: synthesis of the patched copy with release 1.0's script,
# and the ECO stage on release 1.0's routed top
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES_bioko_dce))

$(ECO_DIR)/bioko_dce/1_synth.stamp: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ $(ECO_RTL_FILES) $(call sdc_files,bioko_dce) tools/synth.tcl -- "$(VT)" "$(SYNTH_DONT_USE)" "$(CLOCK_GATE)" $(if $(SYNTH_OPTIONS),"$(SYNTH_OPTIONS)")

$(ECO_DIR)/bioko_dce/1_synth.v: $(ECO_DIR)/bioko_dce/1_synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=bioko_dce SYNTH_OUT=$(@D) SYNTH_LIBS="$(SYNTH_SS_LIBS) $(call macro_libs,bioko_dce)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_BLACKBOX=bioko_de \
	  SYNTH_SDC=$(SDC_bioko_dce) SYNTH_SOURCES="$(ECO_RTL_FILES)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/1_synth.log 2>&1 || (tail -40 $(@D)/1_synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001|SEQ-011' $(@D)/1_synth.log || true

# the ECO stage on the routed top, repaired and timed at SS and FF as the
# release's last stage was
$(ECO_DIR)/bioko_dce/final.stamp: $(ECO_DIR)/bioko_dce/patch.tsv $(BUILD)/bioko_dce/final.odb FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(call layout_sdc_files,bioko_dce) flow/common/*.tcl eco/eco.tcl -- "$(DONT_USE)" "$(LAYOUT_VT)"

$(ECO_DIR)/bioko_dce/final.odb $(ECO_DIR)/bioko_dce/final.def $(ECO_DIR)/bioko_dce/final.v &: $(ECO_DIR)/bioko_dce/final.stamp
	$(call layout_env,bioko_dce) BUILD_DIR=$(ECO_DIR)/bioko_dce FAST_LIBS="$(call fast_libs,bioko_dce)" \
	  IN_DB=$(BUILD)/bioko_dce/final.odb ECO_PATCH=$(ECO_DIR)/bioko_dce/patch.tsv \
	  $(LAYPNR) -log $(ECO_DIR)/bioko_dce/final.log eco/eco.tcl > /dev/null 2>&1 \
	  || (tail -40 $(ECO_DIR)/bioko_dce/final.log; exit 1)
	test -s $(ECO_DIR)/bioko_dce/final.checks.tsv && ! grep -P '\tfail\t' $(ECO_DIR)/bioko_dce/final.checks.tsv
	grep -E '^(eco|route|extracted|insertion|wns|tns)' $(ECO_DIR)/bioko_dce/final.log || true
