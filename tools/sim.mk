# four-state runs of the project's own checks in poppy
# NETLIST names the top netlist; the partition's netlist of the same name under
# build/bioko_de is linked in unless NETLIST_DE names another
SIM_BUILD := $(BUILD)/sim
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 3600
NETLIST ?=
NETLIST_DE ?= $(if $(NETLIST),$(subst /bioko_dce/,/bioko_de/,$(NETLIST)))
SIM_RTL ?= $(RTL_FILES)
SIM_TOP_RTL ?= rtl/bioko_dce.sv
SIM_DE_RTL ?= rtl/bioko_de.sv
POPPY := poppy

STDCELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
# release 4.0 adds the 256x256 macro's model
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv)) $(if $(BANKS),$(WIDE_MODELS))
SIM_RUN := $(if $(NETLIST),$(subst /,_,$(basename $(NETLIST))),rtl)
POWER_CYCLE_DIR := $(SIM_BUILD)/power_cycle/$(SIM_RUN)
XCHECK_DIR := $(SIM_BUILD)/xcheck/$(SIM_RUN)
# the grade's clk period; release 1.x's benches keep their own
SIM_PERIOD_NS ?= $(if $(filter 1200,$(GRADE)),0.833)
POPPY_RUN_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(if $(NETLIST),-nospecify)
POPPY_OPTIONS := $(POPPY_RUN_OPTIONS) $(if $(SIM_PERIOD_NS),+period_ns=$(SIM_PERIOD_NS))

# the kit has RVT models only, so the LVT and SLVT names are made from them
$(SIM_BUILD)/cells/asap7_%.v: $(STDCELL_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's/_75t_R\b/_75t_$*/g' $^ > $@

SIM_NETLIST_CELLS := $(if $(NETLIST),$(SIM_BUILD)/cells/asap7_L.v $(SIM_BUILD)/cells/asap7_SL.v)
SIM_DESIGN = $(if $(NETLIST),rtl/bioko_pkg.sv $(NETLIST) $(NETLIST_DE),$(SIM_RTL)) \
  $(STDCELL_MODELS) $(SIM_NETLIST_CELLS) $(MACRO_MODELS)

.PHONY: sim-xcheck sim-power-cycle

sim-xcheck: $(SIM_NETLIST_CELLS)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(SIM_DESIGN) tests/xcheck/tb_xcheck.sv > $(XCHECK_DIR)/files.f
	status=0; timeout $(SIM_TIME_LIMIT) $(POPPY) sim -f $(XCHECK_DIR)/files.f --top tb \
	  $(POPPY_OPTIONS) +cases=tests/cases > $(XCHECK_DIR)/run.log 2>&1 || status=$$?; \
	  grep -v '^ *$$' $(XCHECK_DIR)/run.log | tail -40; \
	  test $$status -eq 0 && grep -q '^xcheck: PASS' $(XCHECK_DIR)/run.log

# the RTL's hierarchy is read from a VCD of a run that stops at time 0
sim-power-cycle: $(SIM_NETLIST_CELLS)
	@mkdir -p $(POWER_CYCLE_DIR)
	python3 tests/power_cycle/gen_traffic.py --out $(POWER_CYCLE_DIR)
	@printf '%s\n' $(SIM_DESIGN) tests/power_cycle/tb_power_cycle.sv > $(POWER_CYCLE_DIR)/files.f
ifeq ($(NETLIST),)
	$(POPPY) sim -f $(POWER_CYCLE_DIR)/files.f --top tb +define+POWER_CYCLE_LIST \
	  -vcd $(POWER_CYCLE_DIR)/hierarchy.vcd +vcd_arrays +power_cycle_dir=$(POWER_CYCLE_DIR) \
	  $(POPPY_OPTIONS) > $(POWER_CYCLE_DIR)/list.log 2>&1 || (tail -20 $(POWER_CYCLE_DIR)/list.log; exit 1)
	python3 tests/power_cycle/gen_power_hooks.py --vcd $(POWER_CYCLE_DIR)/hierarchy.vcd \
	  --partition-rtl $(SIM_DE_RTL) --top-rtl $(SIM_TOP_RTL) --out $(POWER_CYCLE_DIR)/power_hooks.svh
else
	python3 tests/power_cycle/gen_power_hooks.py --netlist $(NETLIST) $(NETLIST_DE) \
	  --out $(POWER_CYCLE_DIR)/power_hooks.svh
endif
	status=0; timeout $(SIM_TIME_LIMIT) $(POPPY) sim -f $(POWER_CYCLE_DIR)/files.f --top tb \
	  -I $(POWER_CYCLE_DIR) --x-initial 0 -initreg 0 +power_cycle_dir=$(POWER_CYCLE_DIR) \
	  $(POPPY_OPTIONS) > $(POWER_CYCLE_DIR)/run.log 2>&1 || status=$$?; \
	  grep -v '^ *$$' $(POWER_CYCLE_DIR)/run.log | tail -40; \
	  test $$status -eq 0 && grep -q '^power_cycle: PASS' $(POWER_CYCLE_DIR)/run.log

# register-port reset sweeps of the 1.2 GHz grade at clk period PERIOD_NS, on
# the grade's copy of the RTL with GRADE=1200, else on release 1.1's (the
# counter-clear copy), unless SIM_RTL or NETLIST is given
PERIOD_NS ?= 0.833
REGPORT_RESET_PERIODS ?= 0.833 0.79
REGPORT_RESET_RUN ?= $(SIM_RUN)_$(PERIOD_NS)
REGPORT_RESET_DIR = $(SIM_BUILD)/regport_reset/$(REGPORT_RESET_RUN)
REGPORT_RESET_BENCH := tests/regport_reset/tb_regport_reset.sv
REGPORT_RESET_SOURCE := $(if $(GRADE),grade-source,eco-source)
ifeq ($(origin SIM_RTL),file)
REGPORT_RESET_RTL = $(if $(GRADE),$(RTL_FILES),$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)))
sim-regport-reset: SIM_RTL = $(REGPORT_RESET_RTL)
else
REGPORT_RESET_RTL = $(SIM_RTL)
endif

# the fault run takes a copy of the same RTL with the patch applied
REGPORT_FAULT_DIR = $(BUILD)/regport_reset_fault
REGPORT_FAULT_PATCH := tests/regport_reset/faults/ack_sync_clk_reset.patch
REGPORT_FAULT_DESIGN = $(addprefix $(REGPORT_FAULT_DIR)/src/rtl/,$(notdir $(REGPORT_RESET_RTL))) \
  $(STDCELL_MODELS) $(MACRO_MODELS)

# one run: folder, design files, clk period. Linked evaluation is off, since
# poppy noted that it may give the ingest queue different values between runs.
regport_reset_sim = mkdir -p $(1) && printf '%s\n' $(2) $(REGPORT_RESET_BENCH) > $(1)/files.f && \
  start=$$(date +%s); status=0; POPPY_OFF=link timeout $(SIM_TIME_LIMIT) $(POPPY) sim -f $(1)/files.f --top tb \
  $(POPPY_RUN_OPTIONS) +period_ns=$(3) > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^(regport_reset|ERROR)' $(1)/run.log | head -60; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

.PHONY: sim-regport-reset sim-regport-reset-fault

sim-regport-reset: $(SIM_NETLIST_CELLS) $(REGPORT_RESET_SOURCE)
	@$(call regport_reset_sim,$(REGPORT_RESET_DIR),$(SIM_DESIGN),$(PERIOD_NS)); \
	  test $$status -eq 0 && grep -q '^regport_reset: PASS' $(REGPORT_RESET_DIR)/run.log

# the acknowledge synchronizer reset by the clk domain's reset; passes only
# when the test fails at every period
sim-regport-reset-fault: $(REGPORT_RESET_SOURCE)
	rm -rf $(REGPORT_FAULT_DIR)/src
	mkdir -p $(REGPORT_FAULT_DIR)/src/rtl
	cp $(REGPORT_RESET_RTL) $(REGPORT_FAULT_DIR)/src/rtl/
	patch -p1 -s --fuzz=0 -d $(REGPORT_FAULT_DIR)/src < $(REGPORT_FAULT_PATCH)
	@missed=""; for period in $(REGPORT_RESET_PERIODS); do \
	  $(call regport_reset_sim,$(REGPORT_FAULT_DIR)/$$period,$(REGPORT_FAULT_DESIGN),$$period); \
	  grep -q '^regport_reset: FAIL' $(REGPORT_FAULT_DIR)/$$period/run.log || missed="$$missed $$period"; \
	done; \
	if [ -n "$$missed" ]; then echo "regport_reset fault: not seen at$$missed ns"; exit 1; fi; \
	echo "regport_reset fault: seen at $(REGPORT_RESET_PERIODS) ns"

# mutants that the locked bench misses and a four-state bench catches: each
# row of MUTANT_TABLE (name, make target of the bench, expected message) is
# applied to a copy of the grade's RTL and run by its bench, which must fail
# with that message. sim-mutants-test runs it on an equivalent mutant, which
# no bench can catch, and passes only when sim-mutants fails there.
MUTANT_TABLE ?= tests/mutants/caught.tsv
MUTANT_DIR := $(SIM_BUILD)/mutants
.PHONY: sim-mutants sim-mutants-test
sim-mutants:
	@test "$(GRADE)" = 1200 || { echo "sim-mutants: give GRADE=1200"; exit 1; }
	@test -s $(MUTANT_TABLE) || { echo "sim-mutants: FAIL, no rows in $(MUTANT_TABLE)"; exit 1; }
	@$(MAKE) --no-print-directory grade-source
	@status=0; rows=0; \
	while IFS="$$(printf '\t')" read -r name bench expect; do \
	  rows=$$((rows + 1)); dir=$(MUTANT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(GRADE_SRC)/rtl $$dir/; \
	  if ! patch -p1 -s --fuzz=0 -d $$dir < tests/mutants/$$name.rtl.patch; then \
	    echo "FAIL  $$name: tests/mutants/$$name.rtl.patch does not apply"; status=1; continue; fi; \
	  rtl=$$(echo "$(RTL_FILES)" | sed "s#$(GRADE_SRC)/rtl/#$$dir/rtl/#g"); \
	  if $(MAKE) --no-print-directory $$bench SIM_RTL="$$rtl" SIM_TOP_RTL=$$dir/rtl/bioko_dce.sv \
	      SIM_DE_RTL=$$dir/rtl/bioko_de.sv SIM_BUILD=$$dir/sim > $$dir/run.log 2>&1 < /dev/null; then \
	    echo "FAIL  $$name: $(POPPY) run of $$bench passed on the mutant ($$dir/run.log)"; status=1; \
	  elif grep -q "$$expect" $$dir/run.log; then \
	    echo "pass  $$name: $$bench fails: $$(grep -m1 "$$expect" $$dir/run.log | cut -c1-120)"; \
	  else \
	    echo "FAIL  $$name: $$bench failed without '$$expect' ($$dir/run.log)"; status=1; fi; \
	done < $(MUTANT_TABLE); \
	if [ $$status -ne 0 ]; then echo "mutants: FAIL ($$rows rows of $(MUTANT_TABLE))"; \
	else echo "mutants: PASS, $$rows mutants caught by the four-state benches"; fi; \
	exit $$status

sim-mutants-test:
	@if $(MAKE) --no-print-directory sim-mutants MUTANT_TABLE=tests/mutants/equivalent.tsv; then \
	  echo "mutants test: FAIL, an equivalent mutant was taken as caught"; exit 1; \
	else echo "mutants test: PASS, the check failed on an equivalent mutant"; fi

# lockstep run of the grade's ingest against release 1.1's, with GRADE=1200.
# No patch of eco/ touches ingest, so release 1.1's modules are those of rtl/,
# renamed with a _1_1 suffix in a copy under the run's folder. The bench sets
# the run length unless LOCKSTEP_CYCLES gives one.
LOCKSTEP_SEED ?= $(SIM_SEED)
LOCKSTEP_CYCLES ?=
LOCKSTEP_DIR := $(SIM_BUILD)/ingest_lockstep
LOCKSTEP_FAULT_DIR := $(SIM_BUILD)/ingest_lockstep_fault
LOCKSTEP_FAULT ?= tests/ingest_lockstep/faults/in_tready_after_accept_without_group_ready.patch
LOCKSTEP_BENCH := tests/ingest_lockstep/tb_ingest_lockstep.sv
LOCKSTEP_MODULES := bioko_ingest_queue bioko_ingest
LOCKSTEP_PACKAGES = $(filter %_pkg.sv,$(RTL_FILES))
LOCKSTEP_GRADE_RTL = $(filter $(foreach module,$(LOCKSTEP_MODULES),%/$(module).sv),$(RTL_FILES))
LOCKSTEP_BASE_RTL := $(foreach module,$(LOCKSTEP_MODULES),$(LOCKSTEP_DIR)/release_1_1/$(module)_1_1.sv)
LOCKSTEP_SOURCE := $(if $(filter 1200,$(GRADE)),grade-source $(LOCKSTEP_BASE_RTL))

$(LOCKSTEP_DIR)/release_1_1/%_1_1.sv: rtl/%.sv $(wildcard eco/*.rtl.patch)
	@if grep -q '^+++ b/rtl/$*\.sv' /dev/null $(wildcard eco/*.rtl.patch); then \
	  echo "ingest lockstep: a patch of eco/ changes rtl/$*.sv, so rtl/ is not release 1.1's ingest"; exit 1; fi
	@mkdir -p $(dir $@)
	sed -E 's/\b(bioko_ingest|bioko_ingest_queue)\b/\1_1_1/g' $< > $@

# one run: folder, design files. Linked evaluation is off, as for the reset
# sweeps, because the ingest queue is where poppy warned of it.
lockstep_sim = mkdir -p $(1) && printf '%s\n' $(2) $(LOCKSTEP_BENCH) > $(1)/files.f && \
  start=$$(date +%s); status=0; POPPY_OFF=link timeout $(SIM_TIME_LIMIT) $(POPPY) sim -f $(1)/files.f --top tb \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(LOCKSTEP_SEED) \
  +seed=$(LOCKSTEP_SEED) $(if $(LOCKSTEP_CYCLES),+cycles=$(LOCKSTEP_CYCLES)) > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^(ingest_lockstep|FATAL|ERROR)|: error:' $(1)/run.log | head -40; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

.PHONY: sim-ingest-lockstep sim-ingest-lockstep-test

sim-ingest-lockstep: $(LOCKSTEP_SOURCE)
	@test "$(GRADE)" = 1200 || { echo "sim-ingest-lockstep: give GRADE=1200"; exit 1; }
	@$(call lockstep_sim,$(LOCKSTEP_DIR),$(LOCKSTEP_PACKAGES) $(LOCKSTEP_GRADE_RTL) $(LOCKSTEP_BASE_RTL)); \
	  test $$status -eq 0 && grep -q '^ingest_lockstep: PASS' $(LOCKSTEP_DIR)/run.log

# the fault patch is applied to a copy of the grade's ingest, and the test
# passes only when the lockstep run stops on a difference at an output
sim-ingest-lockstep-test: $(LOCKSTEP_SOURCE)
	@test "$(GRADE)" = 1200 || { echo "sim-ingest-lockstep-test: give GRADE=1200"; exit 1; }
	rm -rf $(LOCKSTEP_FAULT_DIR)
	mkdir -p $(LOCKSTEP_FAULT_DIR)/src/rtl
	cp $(LOCKSTEP_GRADE_RTL) $(LOCKSTEP_FAULT_DIR)/src/rtl/
	patch -p1 -s --fuzz=0 -d $(LOCKSTEP_FAULT_DIR)/src < $(LOCKSTEP_FAULT)
	@$(call lockstep_sim,$(LOCKSTEP_FAULT_DIR),$(LOCKSTEP_PACKAGES) \
	  $(addprefix $(LOCKSTEP_FAULT_DIR)/src/rtl/,$(notdir $(LOCKSTEP_GRADE_RTL))) $(LOCKSTEP_BASE_RTL)); \
	  if test $$status -ne 0 && grep -q '^ingest_lockstep: FAIL [a-z_]* at cycle' $(LOCKSTEP_FAULT_DIR)/run.log; then \
	    echo "ingest_lockstep test: PASS, $(LOCKSTEP_FAULT) was caught"; \
	  else echo "ingest_lockstep test: FAIL, $(LOCKSTEP_FAULT) was not caught"; exit 1; fi
