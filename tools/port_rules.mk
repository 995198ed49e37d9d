# directed tests of the interface's port rules in poppy, on release 1.0's RTL,
# or on the copy that GRADE, SPARES, POWER and BANKS select (release 4.0 with
# GRADE=1200 SPARES=1 POWER=1 BANKS=wide) at its clk period
PORT_RULES_TESTS ?= wake_first_beat reset_write sketch_stall pair_time_min_copy pair_time_diagonal pair_time_near_min_copy \
  effort_budget cut_mask_sample pair_time_short_reach
PORT_RULES_DIR := $(SIM_BUILD)/port_rules
PORT_RULES_BENCH := tests/port_rules/tb_port_rules.sv
PORT_RULES_PERIOD_NS ?= $(or $(SIM_PERIOD_NS),0.943)
PORT_RULES_LIMIT := 600
PORT_RULES_SOURCE := $(if $(GRADE),grade-source)

# one run: folder, test. Linked evaluation is off, as for the reset sweeps,
# since every test runs the ingest queue.
port_rules_sim = mkdir -p $(1) && printf '%s\n' $(SIM_DESIGN) $(PORT_RULES_BENCH) > $(1)/files.f && \
  start=$$(date +%s); status=0; POPPY_OFF=link timeout $(PORT_RULES_LIMIT) $(POPPY) sim -f $(1)/files.f --top tb \
  --threads 1 --build-threads 1 --seed $(SIM_SEED) +test=$(2) +period_ns=$(PORT_RULES_PERIOD_NS) \
  < /dev/null > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^(port_rules|ERROR)|: error' $(1)/run.log | head -40; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

.PHONY: sim-port-rules

# every test runs, and the target fails at the end if any failed
sim-port-rules: $(PORT_RULES_SOURCE)
	@failed=""; python3 tests/port_rules/gen_budget.py --check $(PORT_RULES_BENCH) || failed=" gen_budget"; \
	for test in $(PORT_RULES_TESTS); do \
	  $(call port_rules_sim,$(PORT_RULES_DIR)/$$test,$$test); \
	  test $$status -eq 0 && grep -q "^port_rules: PASS $$test" $(PORT_RULES_DIR)/$$test/run.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "port_rules: FAIL:$$failed"; exit 1; fi; \
	echo "port_rules: PASS, $(words $(PORT_RULES_TESTS)) tests"
