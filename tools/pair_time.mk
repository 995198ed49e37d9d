# pair times of the partition alone in poppy, on release 2.3's RTL and on
# release 4.0's, with GRADE=1200 SPARES=1 POWER=1 BANKS=wide. BANKS is set on
# each command line, as a caller's setting would reach both
PAIR_TIME_DIR := $(SIM_BUILD)/pair_time
PAIR_TIME_BENCH := tests/pair_time/tb_pair_time.sv
PAIR_TIME_2_3_SRC := build/grade_1200_spares_power/src
PAIR_TIME_4_0_SRC := build/grade_1200_spares_power_wide/src
PAIR_TIME_THREADS := 2
PAIR_TIME_SEED ?= $(SIM_SEED)
PAIR_TIME_LIMIT := 120

# one run: folder, sources, release name, defines. The partition's files are
# read in the order of their bioko_de.json, with the source copy's macro
# models and the kit's cell models, which hold the SRAM clock gates
pair_time_sim = mkdir -p $(1) && \
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/bioko_de.json > $(1)/files.f && \
  printf '%s\n' $(2)/tb/models/*.sv $(STDCELL_MODELS) $(PAIR_TIME_BENCH) >> $(1)/files.f && \
  start=$$(date +%s); status=0; timeout $(PAIR_TIME_LIMIT) $(POPPY) sim -f $(1)/files.f --top tb \
  --threads $(PAIR_TIME_THREADS) --build-threads $(PAIR_TIME_THREADS) --seed $(PAIR_TIME_SEED) \
  $(4) +release=$(3) < /dev/null > $(1)/run.log 2>&1 || status=$$?; \
  grep -E '^(pair_time|FATAL|ERROR)|: error' $(1)/run.log | head -80; \
  echo "$(1): exit $$status, $$(( $$(date +%s) - start )) s"

pair_time_sources = $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 OUTLINE= BANKS= grade-source && \
  $(MAKE) --no-print-directory GRADE=1200 SPARES=1 POWER=1 OUTLINE= BANKS=wide grade-source

.PHONY: sim-pair-time sim-pair-time-test

# both releases run even when the first fails
sim-pair-time:
	@test "$(GRADE)$(SPARES)$(POWER)$(BANKS)" = 120011wide || { echo "$@: give GRADE=1200 SPARES=1 POWER=1 BANKS=wide"; exit 1; }
	@$(pair_time_sources)
	@failed=""; \
	$(call pair_time_sim,$(PAIR_TIME_DIR)/release_2_3,$(PAIR_TIME_2_3_SRC),2.3,); \
	test $$status -eq 0 && grep -q '^pair_time: PASS' $(PAIR_TIME_DIR)/release_2_3/run.log || failed="$$failed 2.3"; \
	$(call pair_time_sim,$(PAIR_TIME_DIR)/release_4_0,$(PAIR_TIME_4_0_SRC),4.0,+define+WIDE_BANKS); \
	test $$status -eq 0 && grep -q '^pair_time: PASS' $(PAIR_TIME_DIR)/release_4_0/run.log || failed="$$failed 4.0"; \
	if [ -n "$$failed" ]; then echo "pair_time: FAIL on release$$failed"; exit 1; fi; \
	echo "pair_time: PASS on releases 2.3 and 4.0"

# each row of PAIR_TIME_FAULTS (patch name, message the run must print, and
# whether the records still match the model) is applied to a copy of release
# 4.0's sources; the test passes only when every faulty copy fails as listed
PAIR_TIME_FAULTS := tests/pair_time/faults/caught.tsv
PAIR_TIME_FAULT_DIR := $(PAIR_TIME_DIR)/faults
sim-pair-time-test:
	@test "$(GRADE)$(SPARES)$(POWER)$(BANKS)" = 120011wide || { echo "$@: give GRADE=1200 SPARES=1 POWER=1 BANKS=wide"; exit 1; }
	@test -s $(PAIR_TIME_FAULTS) || { echo "pair_time test: FAIL, no rows in $(PAIR_TIME_FAULTS)"; exit 1; }
	@$(pair_time_sources)
	@missed=""; rows=0; \
	while IFS="$$(printf '\t')" read -r name expect records; do \
	  rows=$$((rows + 1)); dir=$(PAIR_TIME_FAULT_DIR)/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/src; \
	  cp -r $(PAIR_TIME_4_0_SRC)/rtl $(PAIR_TIME_4_0_SRC)/tb $$dir/src/; \
	  sed "s#$(PAIR_TIME_4_0_SRC)/#$$dir/src/#" $(PAIR_TIME_4_0_SRC)/bioko_de.json > $$dir/src/bioko_de.json; \
	  if ! patch -p1 -s --fuzz=0 -d $$dir/src < tests/pair_time/faults/$$name.patch; then \
	    echo "pair_time test: tests/pair_time/faults/$$name.patch does not apply"; missed="$$missed $$name"; continue; fi; \
	  $(call pair_time_sim,$$dir,$$dir/src,4.0-$$name,+define+WIDE_BANKS); \
	  if test $$status -eq 0 || ! grep -qE "$$expect" $$dir/run.log; then \
	    echo "pair_time test: $$name not caught as listed"; missed="$$missed $$name"; \
	  elif test "$$records" = equal && grep -qE '^pair_time: FAIL (record|unknown)' $$dir/run.log; then \
	    echo "pair_time test: $$name changed the records as well"; missed="$$missed $$name"; \
	  else echo "pair_time test: $$name caught: $$(grep -m1 -E "$$expect" $$dir/run.log)"; fi; \
	done < $(PAIR_TIME_FAULTS); \
	if [ -n "$$missed" ]; then echo "pair_time test: FAIL, not caught as listed:$$missed"; exit 1; fi; \
	echo "pair_time test: PASS, $$rows faults caught"
