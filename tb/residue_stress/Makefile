# Residue store stress testbench

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/residue_stress
RTL ?= $(ROOT)/rtl
PYTHON ?= python3
SEED ?= 1
SCALE ?= 1
SOURCES := $(sort $(wildcard $(RTL)/core/*.v)) $(sort $(wildcard $(RTL)/lib/behav/*.v))
CHECKS := $(ROOT)/tb/models/residue_tail_check.v
VERILATOR_FLAGS := --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
                   -CFLAGS -O1

SEEDS ?= $(shell seq 1 30)

.PHONY: test test3 seeds clean

# Store cases, then the segmenter with two classes and with the image's three
test: $(BUILD)/store/Vresidue_store $(BUILD)/two/Vsegmenter $(BUILD)/three/Vsegmenter $(BUILD)/registers.txt
	$(BUILD)/store/Vresidue_store | tee $(BUILD)/store.log
	@mkdir -p $(BUILD)/two_run $(BUILD)/three_run
	cp $(BUILD)/registers.txt $(BUILD)/two_run/ && cp $(BUILD)/registers.txt $(BUILD)/three_run/
	$(BUILD)/two/Vsegmenter --classes 2 --seed $(SEED) --scale $(SCALE) --build $(BUILD)/two_run --root $(ROOT) \
	  --python $(PYTHON) | tee $(BUILD)/segmenter.log
	$(BUILD)/three/Vsegmenter --classes 3 --seed $(SEED) --scale $(SCALE) --build $(BUILD)/three_run --root $(ROOT) \
	  --python $(PYTHON) | tee $(BUILD)/segmenter3.log
	@awk '/^[0-9]+ passed, [0-9]+ failed$$/ {runs += 1; passed += $$1; failed += $$3} \
	  END {if (runs != 3) {print "a testbench ended without its summary"; failed += 1} \
	  print passed " passed, " failed " failed"; exit failed != 0}' $(BUILD)/store.log $(BUILD)/segmenter.log \
	  $(BUILD)/segmenter3.log

test3: $(BUILD)/three/Vsegmenter $(BUILD)/registers.txt
	$(BUILD)/three/Vsegmenter --classes 3 --seed $(SEED) --scale $(SCALE) --build $(BUILD) --root $(ROOT) --python $(PYTHON)

# Three-class segmenter cases on every seed in SEEDS, outside CI
seeds: $(BUILD)/three/Vsegmenter $(BUILD)/registers.txt
	@passed=0; failed=0; \
	for seed in $(SEEDS); do \
	  mkdir -p $(BUILD)/seed$$seed && cp $(BUILD)/registers.txt $(BUILD)/seed$$seed/; \
	  $(BUILD)/three/Vsegmenter --classes 3 --seed $$seed --scale $(SCALE) --build $(BUILD)/seed$$seed --root $(ROOT) \
	    --python $(PYTHON) > $(BUILD)/seed$$seed/segmenter.log 2>&1; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/seed$$seed/segmenter.log | tail -1); \
	  if [ -n "$$summary" ] && [ "$$(echo $$summary | cut -d' ' -f3)" = 0 ]; then \
	    echo "seeds: seed $$seed $$summary"; passed=$$((passed + 1)); \
	  else \
	    echo "seeds: seed $$seed FAIL ($${summary:-no summary line}, see $(BUILD)/seed$$seed/segmenter.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(BUILD)/registers.txt: $(ROOT)/tb/residue_stress/register_map.py $(wildcard $(ROOT)/doc/units/segmenter_registers.rst)
	@mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/tb/residue_stress/register_map.py $(ROOT)/doc/units/segmenter_registers.rst $@

$(BUILD)/store/Vresidue_store: $(SOURCES) store_stress.cpp
	@mkdir -p $(BUILD)/store
	verilator $(VERILATOR_FLAGS) --top-module residue_store -Mdir $(BUILD)/store -o Vresidue_store $(SOURCES) \
	  $(CURDIR)/store_stress.cpp

$(BUILD)/two/Vsegmenter: $(SOURCES) $(CHECKS) residue_stress.cpp
	@mkdir -p $(BUILD)/two
	verilator $(VERILATOR_FLAGS) --top-module segmenter -GCLASSES=2 -Mdir $(BUILD)/two -o Vsegmenter $(SOURCES) $(CHECKS) \
	  $(CURDIR)/residue_stress.cpp

$(BUILD)/three/Vsegmenter: $(SOURCES) $(CHECKS) residue_stress.cpp
	@mkdir -p $(BUILD)/three
	verilator $(VERILATOR_FLAGS) --top-module segmenter -GCLASSES=3 -Mdir $(BUILD)/three -o Vsegmenter $(SOURCES) $(CHECKS) \
	  $(CURDIR)/residue_stress.cpp

clean:
	rm -rf $(BUILD)
