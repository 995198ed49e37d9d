# commands of the machine image that no package registry serves; a missing
# one stops the target that needs it with its name
REQUIRED_COMMANDS := signoff gatesyn laypnr eqcheck poppy openroad sta yosys verilator klayout

tools-present:
	@missing=""; \
	for command in $(REQUIRED_COMMANDS); do \
	  command -v $$command >/dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "not installed on this machine:$$missing" >&2; exit 1; fi
