# Unit testbenches of the history loop and the scatter-add

UNIT_RUN = tests/unit/run.sh

.PHONY: unit unit-history unit-scatter-add unit-history-mutant unit-scatter-add-mutant

# Run both testbenches on the RTL and on their mutated copies
unit: unit-history unit-scatter-add unit-history-mutant unit-scatter-add-mutant

unit-history:
	$(UNIT_RUN) history

unit-scatter-add:
	$(UNIT_RUN) scatter_add

# Each mutated copy must fail its testbench
unit-history-mutant:
	$(UNIT_RUN) history --mutant

unit-scatter-add-mutant:
	$(UNIT_RUN) scatter_add --mutant
