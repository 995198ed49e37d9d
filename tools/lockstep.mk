# lockstep runs between releases in poppy, with GRADE=1200 SPARES=1, in
# release 2.3's build folder when POWER=1 is given as well
# the older release of a pair is copied into the run's folder with a prefix on
# every module and package, so that both stand in one simulation
RELEASE_2_1_SRC := build/grade_1200_spares/src
RELEASE_2_2_SRC := build/grade_1200_spares/keep_error/src
RELEASE_2_3_SRC := build/grade_1200_spares_power/src
PREFIX_MODULES := python3 tests/lockstep_2_3/prefix_modules.py
POWER_FORCES := python3 tests/lockstep_2_3/gen_power_forces.py
LOCKSTEP_MODELS = $(STDCELL_MODELS) $(MACRO_MODELS)
# linked evaluation is off, as for the ingest lockstep
LOCKSTEP_POPPY = POPPY_OFF=link timeout $(SIM_TIME_LIMIT) $(POPPY) sim --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)

.PHONY: lockstep-sources sim-lockstep-2.3 sim-lockstep-2.3-test sim-keep-error-lockstep \
  sim-keep-error-lockstep-test sim-keep-error-clear-reset sim-keep-error-clear-reset-test \
  compare-4.0-sources sim-compare-4.0 sim-compare-4.0-test

# POWER is set on each command line, as a caller's setting would reach both
lockstep-sources:
	@$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER= keep-error-source
	@$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 grade-source

# copies: folder, newer sources, older sources, older prefix, fault patch of
# the newer copy or nothing
lockstep_copies = rm -rf $(1) && mkdir -p $(1) && \
  $(PREFIX_MODULES) --design $(2)/design.json --out $(1)/newer > /dev/null && \
  $(if $(5),patch -p2 -s --fuzz=0 -d $(1)/newer < $(5) &&) \
  $(PREFIX_MODULES) --design $(3)/design.json --prefix $(4) --out $(1)/older > /dev/null

# file list, the hierarchy from a VCD of a run that stops at time 0, and the
# partition's forces in both copies: folder, bench, copies to force
# (instance:partition RTL:module, relative to the folder)
lockstep_prepare = printf '%s\n' $$(cat $(1)/newer/files.f $(1)/older/files.f) $(LOCKSTEP_MODELS) $(2) > $(1)/files.f && \
  $(LOCKSTEP_POPPY) -f $(1)/files.f --top tb +define+LOCKSTEP_LIST -vcd $(1)/hierarchy.vcd +vcd_arrays \
    > $(1)/list.log 2>&1 || { tail -20 $(1)/list.log; exit 1; }; \
  $(POWER_FORCES) --vcd $(1)/hierarchy.vcd $(foreach copy,$(3),--copy $(subst @,$(1)/,$(copy))) \
    --out $(1)/power_forces.svh > $(1)/forces.log || exit 1

# the run: folder, seed, plusargs, log prefix
lockstep_run = start=$$(date +%s); status=0; $(LOCKSTEP_POPPY) -f $(1)/files.f --top tb -I $(1) --seed $(2) \
  +seed=$(2) $(3) > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^($(4):|FATAL)|: error' $(1)/run.log | head -60; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

# release 2.3 against release 2.2
LOCKSTEP_2_3_DIR := $(SIM_BUILD)/lockstep_2_3
LOCKSTEP_2_3_FAULT_DIR := $(SIM_BUILD)/lockstep_2_3_fault
LOCKSTEP_2_3_BENCH := tests/lockstep_2_3/tb_lockstep_2_3.sv
LOCKSTEP_2_3_FAULTS := $(sort $(wildcard tests/lockstep_2_3/faults/*.patch))
LOCKSTEP_2_3_SEED ?= $(SIM_SEED)
LOCKSTEP_2_3_CYCLES ?= 300000
LOCKSTEP_2_3_COPIES := u_release_2_3:@newer/bioko_de.sv:bioko_de \
  u_release_2_2:@older/release_2_2_bioko_de.sv:release_2_2_bioko_de

sim-lockstep-2.3:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@$(call lockstep_copies,$(LOCKSTEP_2_3_DIR),$(RELEASE_2_3_SRC),$(RELEASE_2_2_SRC),release_2_2_,)
	@$(call lockstep_prepare,$(LOCKSTEP_2_3_DIR),$(LOCKSTEP_2_3_BENCH),$(LOCKSTEP_2_3_COPIES))
	@$(call lockstep_run,$(LOCKSTEP_2_3_DIR),$(LOCKSTEP_2_3_SEED),+cycles=$(LOCKSTEP_2_3_CYCLES),lockstep_2_3); \
	  test $$status -eq 0 && grep -q '^lockstep_2_3: PASS' $(LOCKSTEP_2_3_DIR)/run.log

# each fault patch is applied to a copy of release 2.3's sources, and the
# test passes only when every run stops on a difference at an output port
sim-lockstep-2.3-test:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@test -n "$(LOCKSTEP_2_3_FAULTS)" || { echo "lockstep_2_3 test: FAIL, no fault patch"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@missed=""; for patch in $(LOCKSTEP_2_3_FAULTS); do \
	  dir=$(LOCKSTEP_2_3_FAULT_DIR)/$$(basename $$patch .patch); \
	  $(call lockstep_copies,$$dir,$(RELEASE_2_3_SRC),$(RELEASE_2_2_SRC),release_2_2_,$$patch) || exit 1; \
	  $(call lockstep_prepare,$$dir,$(LOCKSTEP_2_3_BENCH),$(LOCKSTEP_2_3_COPIES)); \
	  $(call lockstep_run,$$dir,$(LOCKSTEP_2_3_SEED),+cycles=$(LOCKSTEP_2_3_CYCLES),lockstep_2_3); \
	  if test $$status -ne 0 && grep -qE '^lockstep_2_3: FAIL [a-z_]+ at cycle' $$dir/run.log; then \
	    echo "lockstep_2_3 test: $$patch caught"; \
	  else echo "lockstep_2_3 test: $$patch not caught"; missed="$$missed $$patch"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "lockstep_2_3 test: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "lockstep_2_3 test: PASS, every fault caught"

# release 2.2 against release 2.1 under flagged ingest beats, where bit 4 of
# STATUS read data is the only bit left out
KEEP_LOCKSTEP_DIR := $(SIM_BUILD)/keep_error_lockstep
KEEP_LOCKSTEP_FAULT_DIR := $(SIM_BUILD)/keep_error_lockstep_fault
KEEP_LOCKSTEP_BENCH := tests/keep_error_lockstep/tb_keep_error_lockstep.sv
KEEP_LOCKSTEP_FAULTS := $(sort $(wildcard tests/keep_error_lockstep/faults/*.patch))
KEEP_LOCKSTEP_SEED ?= $(SIM_SEED)
KEEP_LOCKSTEP_CYCLES ?= 300000
KEEP_LOCKSTEP_COPIES := u_release_2_2:@newer/bioko_de.sv:bioko_de \
  u_release_2_1:@older/release_2_1_bioko_de.sv:release_2_1_bioko_de

sim-keep-error-lockstep:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@$(call lockstep_copies,$(KEEP_LOCKSTEP_DIR),$(RELEASE_2_2_SRC),$(RELEASE_2_1_SRC),release_2_1_,)
	@$(call lockstep_prepare,$(KEEP_LOCKSTEP_DIR),$(KEEP_LOCKSTEP_BENCH),$(KEEP_LOCKSTEP_COPIES))
	@$(call lockstep_run,$(KEEP_LOCKSTEP_DIR),$(KEEP_LOCKSTEP_SEED),+cycles=$(KEEP_LOCKSTEP_CYCLES),keep_error_lockstep); \
	  test $$status -eq 0 && grep -q '^keep_error_lockstep: PASS' $(KEEP_LOCKSTEP_DIR)/run.log

# each fault patch is applied to a copy of release 2.2's sources
sim-keep-error-lockstep-test:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@test -n "$(KEEP_LOCKSTEP_FAULTS)" || { echo "keep_error_lockstep test: FAIL, no fault patch"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@missed=""; for patch in $(KEEP_LOCKSTEP_FAULTS); do \
	  dir=$(KEEP_LOCKSTEP_FAULT_DIR)/$$(basename $$patch .patch); \
	  $(call lockstep_copies,$$dir,$(RELEASE_2_2_SRC),$(RELEASE_2_1_SRC),release_2_1_,$$patch) || exit 1; \
	  $(call lockstep_prepare,$$dir,$(KEEP_LOCKSTEP_BENCH),$(KEEP_LOCKSTEP_COPIES)); \
	  $(call lockstep_run,$$dir,$(KEEP_LOCKSTEP_SEED),+cycles=$(KEEP_LOCKSTEP_CYCLES),keep_error_lockstep); \
	  if test $$status -ne 0 && grep -qE '^keep_error_lockstep: FAIL [a-z_]+( \(bit 4 masked\))? at cycle' $$dir/run.log; then \
	    echo "keep_error_lockstep test: $$patch caught"; \
	  else echo "keep_error_lockstep test: $$patch not caught"; missed="$$missed $$patch"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "keep_error_lockstep test: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "keep_error_lockstep test: PASS, every fault caught"

# a CLEAR cut by reg_rst_n against KEEP_ERROR, on release 2.2's RTL and on
# release 2.3's
CLEAR_RESET_DIR := $(SIM_BUILD)/keep_error_clear_reset
CLEAR_RESET_FAULT_DIR := $(SIM_BUILD)/keep_error_clear_reset_fault
CLEAR_RESET_BENCH := tests/keep_error_clear_reset/tb_keep_error_clear_reset.sv
CLEAR_RESET_FAULTS := $(sort $(wildcard tests/keep_error_clear_reset/faults/*.patch))
CLEAR_RESET_SEED ?= $(SIM_SEED)

# one run: folder, sources, fault patch or nothing
clear_reset_sim = rm -rf $(1) && mkdir -p $(1) && \
  $(PREFIX_MODULES) --design $(2)/design.json --out $(1)/rtl > /dev/null && \
  $(if $(3),patch -p2 -s --fuzz=0 -d $(1)/rtl < $(3) &&) \
  printf '%s\n' $$(cat $(1)/rtl/files.f) $(LOCKSTEP_MODELS) $(CLEAR_RESET_BENCH) > $(1)/files.f || exit 1; \
  start=$$(date +%s); status=0; $(LOCKSTEP_POPPY) -f $(1)/files.f --top tb --seed $(CLEAR_RESET_SEED) \
  +seed=$(CLEAR_RESET_SEED) > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^(keep_error_clear_reset: (FAIL|PASS|[0-9]+ points|CLEAR done|in flight)|FATAL)|: error' $(1)/run.log | head -30; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

sim-keep-error-clear-reset:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@failed=""; for release in 2_2 2_3; do \
	  case $$release in 2_2) source=$(RELEASE_2_2_SRC);; *) source=$(RELEASE_2_3_SRC);; esac; \
	  dir=$(CLEAR_RESET_DIR)/release_$$release; \
	  $(call clear_reset_sim,$$dir,$$source,); \
	  test $$status -eq 0 && grep -q '^keep_error_clear_reset: PASS' $$dir/run.log || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "keep_error_clear_reset: FAIL on release$$failed"; exit 1; fi; \
	echo "keep_error_clear_reset: PASS on releases 2.2 and 2.3"

# each fault patch is applied to a copy of release 2.2's sources
sim-keep-error-clear-reset-test:
	@test "$(GRADE)$(SPARES)" = 12001 || { echo "$@: give GRADE=1200 SPARES=1"; exit 1; }
	@test -n "$(CLEAR_RESET_FAULTS)" || { echo "keep_error_clear_reset test: FAIL, no fault patch"; exit 1; }
	@$(MAKE) --no-print-directory lockstep-sources
	@missed=""; for patch in $(CLEAR_RESET_FAULTS); do \
	  dir=$(CLEAR_RESET_FAULT_DIR)/$$(basename $$patch .patch); \
	  $(call clear_reset_sim,$$dir,$(RELEASE_2_2_SRC),$$patch); \
	  if test $$status -ne 0 && grep -q '^keep_error_clear_reset: FAIL point' $$dir/run.log; then \
	    echo "keep_error_clear_reset test: $$patch caught"; \
	  else echo "keep_error_clear_reset test: $$patch not caught"; missed="$$missed $$patch"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "keep_error_clear_reset test: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "keep_error_clear_reset test: PASS, every fault caught"

# release 4.0 against release 2.3, with BANKS=wide: record and sketch streams
# beat for beat, each release with its own handshakes. BANKS is set on each
# command line, as a caller's setting would reach both
RELEASE_4_0_SRC := build/grade_1200_spares_power_wide/src
COMPARE_4_0_DIR := $(SIM_BUILD)/compare_4_0
COMPARE_4_0_FAULT_DIR := $(SIM_BUILD)/compare_4_0_fault
COMPARE_4_0_BENCH := tests/compare_4_0/tb_compare_4_0.sv
COMPARE_4_0_FAULTS := $(sort $(wildcard tests/compare_4_0/faults/*.patch))
COMPARE_4_0_SEED ?= $(SIM_SEED)
COMPARE_4_0_CYCLES ?= 300000
COMPARE_4_0_COPIES := u_release_4_0:@newer/bioko_de.sv:bioko_de \
  u_release_2_3:@older/release_2_3_bioko_de.sv:release_2_3_bioko_de

compare-4.0-sources:
	@$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 BANKS= grade-source
	@$(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 BANKS=wide grade-source

sim-compare-4.0:
	@test "$(GRADE)$(SPARES)$(POWER)$(BANKS)" = 120011wide || { echo "$@: give GRADE=1200 SPARES=1 POWER=1 BANKS=wide"; exit 1; }
	@$(MAKE) --no-print-directory compare-4.0-sources
	@$(call lockstep_copies,$(COMPARE_4_0_DIR),$(RELEASE_4_0_SRC),$(RELEASE_2_3_SRC),release_2_3_,)
	@$(call lockstep_prepare,$(COMPARE_4_0_DIR),$(COMPARE_4_0_BENCH),$(COMPARE_4_0_COPIES))
	@$(call lockstep_run,$(COMPARE_4_0_DIR),$(COMPARE_4_0_SEED),+cycles=$(COMPARE_4_0_CYCLES),compare_4_0); \
	  test $$status -eq 0 && grep -q '^compare_4_0: PASS' $(COMPARE_4_0_DIR)/run.log

# each fault patch is applied to a copy of release 4.0's sources, and the
# test passes only when every run stops on a difference in a stream
sim-compare-4.0-test:
	@test "$(GRADE)$(SPARES)$(POWER)$(BANKS)" = 120011wide || { echo "$@: give GRADE=1200 SPARES=1 POWER=1 BANKS=wide"; exit 1; }
	@test -n "$(COMPARE_4_0_FAULTS)" || { echo "compare_4_0 test: FAIL, no fault patch"; exit 1; }
	@$(MAKE) --no-print-directory compare-4.0-sources
	@missed=""; for patch in $(COMPARE_4_0_FAULTS); do \
	  dir=$(COMPARE_4_0_FAULT_DIR)/$$(basename $$patch .patch); \
	  $(call lockstep_copies,$$dir,$(RELEASE_4_0_SRC),$(RELEASE_2_3_SRC),release_2_3_,$$patch) || exit 1; \
	  $(call lockstep_prepare,$$dir,$(COMPARE_4_0_BENCH),$(COMPARE_4_0_COPIES)); \
	  $(call lockstep_run,$$dir,$(COMPARE_4_0_SEED),+cycles=$(COMPARE_4_0_CYCLES),compare_4_0); \
	  if test $$status -ne 0 && grep -qE '^compare_4_0: FAIL (record beat|sketch word) [0-9]+ at cycle' $$dir/run.log; then \
	    echo "compare_4_0 test: $$patch caught"; \
	  else echo "compare_4_0 test: $$patch not caught"; missed="$$missed $$patch"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "compare_4_0 test: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "compare_4_0 test: PASS, every fault caught"
