# Unit testbenches of the history loop, the scatter-add and the collector

UNIT_RUN = tests/unit/run.sh

.PHONY: unit unit-history unit-scatter-add unit-collector unit-history-mutant unit-scatter-add-mutant \
  unit-collector-mutant

# Run the testbenches on the RTL and on their mutated copies
unit: unit-history unit-scatter-add unit-collector unit-history-mutant unit-scatter-add-mutant unit-collector-mutant

unit-history:
	$(UNIT_RUN) history

unit-scatter-add:
	$(UNIT_RUN) scatter_add

unit-collector:
	$(UNIT_RUN) collector

# Each mutated copy must fail its testbench
unit-history-mutant:
	$(UNIT_RUN) history --mutant

unit-scatter-add-mutant:
	$(UNIT_RUN) scatter_add --mutant

unit-collector-mutant:
	$(UNIT_RUN) collector --mutant
