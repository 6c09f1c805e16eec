# Fabric link unit tests

STEPS := $(shell ./run_tests.sh steps)

.PHONY: test sweep steps $(STEPS)

# Run the steps side by side under the caller's job limit, then count every
# step's results, so a step that stopped early still fails the tally
test:
	@./run_tests.sh clear
	@$(MAKE) --no-print-directory -k steps || echo "fabric: a step stopped early"
	@./run_tests.sh tally

steps: $(STEPS)

$(STEPS):
	@./run_tests.sh step $@

cell-file: icarus-tb_fabric_tx

# Phase training at every tap of offset, about 8 minutes, outside CI
sweep:
	./run_tests.sh sweep
