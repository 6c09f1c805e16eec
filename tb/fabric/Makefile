# Fabric link unit tests

.PHONY: test sweep

test:
	./run_tests.sh

# Phase training at every tap of offset, about 8 minutes, outside CI
sweep:
	./run_tests.sh sweep
