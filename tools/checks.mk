# the project's own checks beside sign-off: scan shift, flat timing and clock
# tree across both levels, SLVT share, and the runs that own-checks gathers
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS ?= 4

# the latest stage that both levels have
CHECK_STAGES := final 5_1_global_route 4_cts 3_place
CHECK_STAGE ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(and $(wildcard $(BUILD)/bioko_dce/$(stage).v),\
  $(wildcard $(BUILD)/bioko_de/$(stage).v)),$(stage))) 3_place)
CHECK_TOP_NETLIST ?= $(BUILD)/bioko_dce/$(CHECK_STAGE).v
CHECK_DE_NETLIST ?= $(BUILD)/bioko_de/$(CHECK_STAGE).v
CHECK_TOP_DB ?= $(BUILD)/bioko_dce/$(CHECK_STAGE).odb
CHECK_DE_DB ?= $(BUILD)/bioko_de/$(CHECK_STAGE).odb
CHECK_TOP_CHAINS ?= $(BUILD)/bioko_dce/scan_chains.tsv
CHECK_DE_CHAINS ?= $(BUILD)/bioko_de/scan_chains.tsv

.PHONY: check-scan check-flat-timing check-clock check-vt own-checks check-tests \
  check-test-scan check-test-flat-timing check-test-clock check-test-vt

# scan shift
# the trace gives each chain's length and polarity from the netlist; the
# simulator then shifts 2,048 bits through every chain at once, at the top
# (the partition's chains through the clamps) and in the partition alone.
# Copies of the inputs are read, so that a rebuild meanwhile cannot mix them.
SCAN_DIR ?= $(CHECKS_BUILD)/scan
SCAN_LEFS = $(CELL_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(call macro_lefs,bioko_de) $(call macro_lefs,bioko_dce)
SCAN_TIME_LIMIT ?= 3600
scan_sim = printf '%s\n' rtl/bioko_pkg.sv $(2) $(STDCELL_MODELS) $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v \
    $(MACRO_MODELS) tests/scan/tb_scan_shift.sv > $(SCAN_DIR)/$(1).f; \
  timeout $(SCAN_TIME_LIMIT) $(POPPY) sim -f $(SCAN_DIR)/$(1).f --top tb -nospecify --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) --seed 1 $(3) +stream=$(SCAN_DIR)/$(1).stream > $(SCAN_DIR)/$(1).log 2>&1 \
    || { tail -20 $(SCAN_DIR)/$(1).log; status=1; }

check-scan: $(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/*.stream $(SCAN_DIR)/*.tsv $(SCAN_DIR)/*.v
	@echo "check-scan: $(CHECK_TOP_NETLIST) with $(CHECK_DE_NETLIST)"
	@cp $(CHECK_TOP_NETLIST) $(SCAN_DIR)/top.v; cp $(CHECK_DE_NETLIST) $(SCAN_DIR)/de.v; \
	  cp $(CHECK_TOP_CHAINS) $(SCAN_DIR)/top_chains.tsv; cp $(CHECK_DE_CHAINS) $(SCAN_DIR)/de_chains.tsv; true
	@status=0; \
	python3 scripts/trace_scan_chains.py --top-netlist $(SCAN_DIR)/top.v --partition-netlist $(SCAN_DIR)/de.v \
	  --top-chains $(SCAN_DIR)/top_chains.tsv --partition-chains $(SCAN_DIR)/de_chains.tsv $(addprefix --lef ,$(SCAN_LEFS)) \
	  --out $(SCAN_DIR)/chains.tsv || status=1; \
	$(call scan_sim,top,$(SCAN_DIR)/top.v $(SCAN_DIR)/de.v,); \
	python3 scripts/check_scan_shift.py --stream $(SCAN_DIR)/top.stream --level bioko_dce --trace $(SCAN_DIR)/chains.tsv \
	  --report $(SCAN_DIR)/top_chains.tsv --report $(SCAN_DIR)/de_chains.tsv || status=1; \
	$(call scan_sim,partition,$(SCAN_DIR)/de.v,+define+SCAN_PARTITION); \
	python3 scripts/check_scan_shift.py --stream $(SCAN_DIR)/partition.stream --level bioko_de --trace $(SCAN_DIR)/chains.tsv \
	  --report $(SCAN_DIR)/de_chains.tsv || status=1; \
	exit $$status

# flat timing
# each level's wires are extracted from its routed layout (final), or
# estimated from its placement before routing; then one session a mode and
# corner. With a clock tree, a session of the top alone comes first, and the
# flat session's port budgets count from the reference registers it found.
FLAT_DIR ?= $(CHECKS_BUILD)/flat
FLAT_MODES := func sketch shift
FLAT_CORNERS := ss tt ff
flat_parasitics = $(if $(filter final.odb,$(notdir $(1))),extracted,estimated)
FLAT_TOP_PARASITICS ?= $(call flat_parasitics,$(CHECK_TOP_DB))
FLAT_DE_PARASITICS ?= $(call flat_parasitics,$(CHECK_DE_DB))
FLAT_CLOCK_TREE ?= $(if $(filter 3_place,$(CHECK_STAGE)),0,1)
FLAT_SDC_DIR ?= constraints
# the partition's timing views, for the top read alone
FLAT_DE_VIEWS ?= $(dir $(CHECK_DE_DB))abstract
# every flavour is read, since repair may bring in SLVT cells
flat_libs = $(foreach VT,RVT LVT SLVT,$(call corner_libs,$(1))) $(call macro_libs,bioko_de) $(call macro_libs,bioko_dce)
FLAT_TIME_LIMIT ?= 1800
# 1 lists every failing endpoint of each session
FLAT_ENDPOINTS ?= 0
# ports whose worst setup and hold paths each session writes out
FLAT_REPORT_FROM ?=
FLAT_LAYPNR := timeout $(FLAT_TIME_LIMIT) laypnr -no_init -no_splash -threads $(CHECK_THREADS) -exit

# the layouts are read as they stand and never rebuilt from here, so the run
# is a phony step that both checks share within one make call; FLAT_REUSE=1
# reads the last run again. The inputs are copied first, so that a stage
# rewritten during the run cannot mix two layouts.
.PHONY: flat-run
ifneq ($(FLAT_REUSE),)
flat-run:
	@test -s $(FLAT_DIR)/inputs || { echo "flat timing: no earlier run in $(FLAT_DIR)"; exit 1; }
	@cat $(FLAT_DIR)/inputs
else
flat-run:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.summary $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.tsv $(FLAT_DIR)/*.spef $(FLAT_DIR)/*.log \
	  $(FLAT_DIR)/*.v $(FLAT_DIR)/*.odb $(FLAT_DIR)/*.lib $(FLAT_DIR)/*.sdc $(FLAT_DIR)/*.reference
	@echo "flat timing: $(CHECK_TOP_NETLIST) with $(CHECK_DE_NETLIST), wires $(FLAT_TOP_PARASITICS) and \
	  $(FLAT_DE_PARASITICS), clock tree $(FLAT_CLOCK_TREE)" | tee $(FLAT_DIR)/inputs
	@cp $(CHECK_TOP_NETLIST) $(FLAT_DIR)/top.v && cp $(CHECK_DE_NETLIST) $(FLAT_DIR)/de.v \
	  && cp $(CHECK_TOP_DB) $(FLAT_DIR)/top.odb && cp $(CHECK_DE_DB) $(FLAT_DIR)/de.odb \
	  $(if $(filter 1,$(FLAT_CLOCK_TREE)),$(foreach corner,$(FLAT_CORNERS),\
	    && cp $(FLAT_DE_VIEWS)/bioko_de_$(corner).lib $(FLAT_DIR)/de_$(corner).lib)) \
	  || echo "flat timing: an input is missing, and the checks fail below"
	@status=0; \
	for level in top:$(FLAT_DIR)/top.odb:$(FLAT_TOP_PARASITICS) de:$(FLAT_DIR)/de.odb:$(FLAT_DE_PARASITICS); do \
	  name=$${level%%:*}; db=$${level#*:}; db=$${db%:*}; \
	  LIBS="$(call flat_libs,SS)" LEVEL_DB=$$db PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$${level##*:} \
	    SPEF_OUT=$(FLAT_DIR)/$$name.spef $(FLAT_LAYPNR) -log $(FLAT_DIR)/$$name.spef.log scripts/level_parasitics.tcl \
	    > /dev/null 2>&1 || { tail -20 $(FLAT_DIR)/$$name.spef.log; status=1; }; \
	done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in ss) libs="$(call flat_libs,SS)";; tt) libs="$(call flat_libs,TT)";; ff) libs="$(call flat_libs,FF)";; esac; \
	  session=$(FLAT_DIR)/$${mode}_$$corner; \
	  if [ $(FLAT_CLOCK_TREE) = 1 ]; then \
	    READING=top LIBS="$$libs" DE_LIB=$(FLAT_DIR)/de_$$corner.lib TOP_NETLIST=$(FLAT_DIR)/top.v TOP_SPEF=$(FLAT_DIR)/top.spef \
	      CLOCK_TREE=1 SDC_FILE=$(FLAT_SDC_DIR)/bioko_dce.$$mode.sdc REFERENCE_FILE=$$session.reference OUT_PREFIX=$$session \
	      $(FLAT_LAYPNR) -log $$session.top.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	      || { tail -20 $$session.top.log; status=1; }; \
	  fi; \
	  READING=flat LIBS="$$libs" TOP_NETLIST=$(FLAT_DIR)/top.v DE_NETLIST=$(FLAT_DIR)/de.v \
	    TOP_SPEF=$(FLAT_DIR)/top.spef DE_SPEF=$(FLAT_DIR)/de.spef PARASITICS="$(FLAT_TOP_PARASITICS) $(FLAT_DE_PARASITICS)" \
	    CLOCK_TREE=$(FLAT_CLOCK_TREE) SDC_FILE=$(FLAT_SDC_DIR)/bioko_dce.$$mode.sdc REFERENCE_FILE=$$session.reference \
	    CLOCK_SINKS=$$(test $$mode = func && echo 1 || echo 0) ENDPOINTS=$(FLAT_ENDPOINTS) REPORT_FROM="$(FLAT_REPORT_FROM)" OUT_PREFIX=$$session \
	    $(FLAT_LAYPNR) -log $$session.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $$session.log; status=1; }; \
	done; done; \
	test $$status -eq 0 || echo "flat timing: some sessions failed, and their checks fail below"
endif

check-flat-timing: flat-run
	python3 scripts/check_flat_timing.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"

# clock tree, from the functional sessions
CLOCK_MAX_INSERTION_PS := 350
CLOCK_MAX_SKEW_PS := 80
check-clock: flat-run
	python3 scripts/check_clock.py --dir $(FLAT_DIR) --mode func --corners "$(FLAT_CORNERS)" \
	  --max-insertion-ps $(CLOCK_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_MAX_SKEW_PS)

# threshold voltages
VT_MAX_SLVT_PCT := 28
check-vt:
	python3 scripts/check_vt.py --netlist bioko_dce=$(CHECK_TOP_NETLIST) --netlist bioko_de=$(CHECK_DE_NETLIST) \
	  --max-pct $(VT_MAX_SLVT_PCT)

# bad inputs
# each test feeds its check faulted copies of the current inputs and passes
# only when every one of them fails for the expected reason
CHECK_TEST_DIR := $(CHECKS_BUILD)/tests
CHECK_LEVELS = CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_DE_NETLIST=$(CHECK_DE_NETLIST) \
  CHECK_TOP_DB=$(CHECK_TOP_DB) CHECK_DE_DB=$(CHECK_DE_DB)
PLACED_LEVELS = CHECK_TOP_NETLIST=$(BUILD)/bioko_dce/3_place.v CHECK_DE_NETLIST=$(BUILD)/bioko_de/3_place.v \
  CHECK_TOP_DB=$(BUILD)/bioko_dce/3_place.odb CHECK_DE_DB=$(BUILD)/bioko_de/3_place.odb
CHECK_MAKE = $(MAKE) --no-print-directory

check-tests: check-test-scan check-test-flat-timing check-test-clock check-test-vt

check-test-scan:
	python3 tests/checks/test_bad_scan.py --work $(CHECK_TEST_DIR)/scan --make "$(CHECK_MAKE)" \
	  --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_DE_NETLIST) \
	  --top-chains $(CHECK_TOP_CHAINS) --partition-chains $(CHECK_DE_CHAINS)

check-test-flat-timing:
	python3 tests/checks/test_bad_flat_timing.py --work $(CHECK_TEST_DIR)/flat_timing --make "$(CHECK_MAKE)" \
	  --constraints constraints $(CHECK_LEVELS)

# a placed layout stands for one without a tree
check-test-clock:
	python3 tests/checks/test_bad_clock.py --work $(CHECK_TEST_DIR)/clock --make "$(CHECK_MAKE)" \
	  --max-insertion-ps $(CLOCK_MAX_INSERTION_PS) --max-skew-ps $(CLOCK_MAX_SKEW_PS) $(PLACED_LEVELS)

check-test-vt:
	python3 tests/checks/test_bad_vt.py --work $(CHECK_TEST_DIR)/vt --top-netlist $(CHECK_TOP_NETLIST) \
	  --partition-netlist $(CHECK_DE_NETLIST) --max-pct $(VT_MAX_SLVT_PCT)

# every own check on the final netlists, each run to its end; the target
# fails if any failed, and lists them. OWN_TOP and OWN_DE name the levels'
# build folders (release 1.1 takes the ECO's top).
OWN_STAGE ?= final
OWN_TOP ?= $(BUILD)/bioko_dce
OWN_DE ?= $(BUILD)/bioko_de
OWN_LEVELS = CHECK_TOP_NETLIST=$(OWN_TOP)/$(OWN_STAGE).v CHECK_DE_NETLIST=$(OWN_DE)/$(OWN_STAGE).v \
  CHECK_TOP_DB=$(OWN_TOP)/$(OWN_STAGE).odb CHECK_DE_DB=$(OWN_DE)/$(OWN_STAGE).odb
own-checks:
	@status=0; failed=""; \
	for netlist in $(OWN_TOP)/$(OWN_STAGE).v $(OWN_DE)/$(OWN_STAGE).v; do \
	  test -s $$netlist || { echo "own checks: no $$netlist"; status=1; }; \
	done; \
	for target in check-scan check-flat-timing "check-clock FLAT_REUSE=1" check-vt; do \
	  $(CHECK_MAKE) $$target CHECK_STAGE=$(OWN_STAGE) $(OWN_LEVELS) || { status=1; failed="$$failed $${target%% *}"; }; \
	done; \
	for target in sim-xcheck sim-power-cycle; do \
	  $(CHECK_MAKE) $$target NETLIST=$(OWN_TOP)/$(OWN_STAGE).v NETLIST_DE=$(OWN_DE)/$(OWN_STAGE).v \
	    || { status=1; failed="$$failed $$target"; }; \
	done; \
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_ARGS) || { status=1; failed="$$failed floorplan"; }; \
	if [ $$status -ne 0 ]; then echo "own checks: FAIL ($(OWN_STAGE)):$$failed"; else echo "own checks: PASS ($(OWN_STAGE))"; fi; \
	exit $$status
