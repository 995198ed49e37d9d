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
MACRO_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_RUN := $(if $(NETLIST),$(subst /,_,$(basename $(NETLIST))),rtl)
POWER_CYCLE_DIR := $(SIM_BUILD)/power_cycle/$(SIM_RUN)
XCHECK_DIR := $(SIM_BUILD)/xcheck/$(SIM_RUN)
POPPY_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(if $(NETLIST),-nospecify)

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
