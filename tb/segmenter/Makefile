# Segmenter unit tests

.PHONY: test

test:
	sh ./run.sh
