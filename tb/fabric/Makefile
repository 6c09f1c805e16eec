# Fabric link unit tests

.PHONY: test

test:
	./run_tests.sh
