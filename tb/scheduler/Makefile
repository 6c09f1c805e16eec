# Scheduler unit tests

.PHONY: test

test:
	./run.sh
