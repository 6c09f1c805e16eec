# Scheduler unit tests

.PHONY: test

test:
	./run.sh

.PHONY: equiv

equiv:
	./cell_buffer_equiv.sh
