# Line coverage of the top-level testbench

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/coverage
TOP := $(ROOT)/tb/top
VERILATOR ?= verilator
PYTHON ?= python3
JOBS ?= 4
TARGET ?= 90

# Take the sources and the case names from the top-level Makefile, so both builds run the same set
top_value = $(shell $(MAKE) -s --no-print-directory -C $(TOP) --eval 'show-value: ; @echo $(1)' show-value)
SOURCES := $(call top_value,$$(MODELS) $$(DESIGN))
CASE_LISTS = CI_CASES REVIEW_CASES HOST_CASES
CASES ?= $(call top_value,$(foreach list,$(CASE_LISTS),$$($(list))))
EMPTY_LISTS = $(foreach list,$(CASE_LISTS),$(if $(call top_value,$$($(list))),,$(list)))
FPGA_UNITS := $(sort $(wildcard $(ROOT)/rtl/fpga/*.v))
SIMULATOR := $(BUILD)/obj/Vtop_tb

.PHONY: coverage case-lists build cases report test clean

coverage: case-lists build
	@test -n "$(CASES)" || { echo "coverage: no case names found in $(TOP)/Makefile"; exit 1; }
	@mkdir -p $(BUILD)/status
	@rm -f $(BUILD)/status/*
	@echo "coverage: running $(words $(CASES)) cases, $(JOBS) at a time"
	@$(MAKE) --no-print-directory -O -j$(JOBS) cases
	@$(MAKE) --no-print-directory report

# Refuse a case list that the top-level Makefile no longer defines, so no set drops out unseen
case-lists:
	@test -z "$(strip $(EMPTY_LISTS))" || { echo "coverage: $(strip $(EMPTY_LISTS)) empty or missing in $(TOP)/Makefile"; exit 1; }
	@echo "coverage: case lists $(CASE_LISTS) found"

build: $(SIMULATOR)

$(SIMULATOR): $(TOP)/top_tb.sv $(SOURCES) $(FPGA_UNITS)
	@test -n "$(SOURCES)" || { echo "coverage: no source list found in $(TOP)/Makefile"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "coverage: building the top-level testbench with --coverage-line"
	@start=$$(date +%s); \
	$(VERILATOR) --binary --timing -O2 -j $(JOBS) --coverage-line --timescale 1ps/1ps -Wno-fatal \
	  -Wno-lint -Wno-style -Wno-MULTITOP -Mdir $(BUILD)/obj --top-module top_tb -y $(ROOT)/rtl/fpga \
	  $(TOP)/top_tb.sv $(SOURCES) > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }; \
	echo "coverage: model built in $$(( $$(date +%s) - start )) s"

# Run each case through a copy of the top-level runner, because sh reads a script as it goes and an
# edit to the runner during the run breaks the cases still running
cases: $(addprefix $(BUILD)/status/,$(CASES))

$(BUILD)/run_case.sh: $(TOP)/run_case.sh
	@mkdir -p $(BUILD)
	@cp $< $@

$(BUILD)/status/%: $(BUILD)/run_case.sh
	@mkdir -p $(BUILD)/status
	@ROOT=$(ROOT) BUILD=$(BUILD) PLUSARGS="+verilator+coverage+file+$(BUILD)/runs/$*/coverage.dat" \
	  sh $(BUILD)/run_case.sh summary $* > $(BUILD)/status/$*.out 2>&1; \
	  echo $$? > $@; \
	  grep -E '^(PASS|FAIL) $*( |$$)' $(BUILD)/status/$*.out || echo "FAIL $* (no result line)"

report:
	@$(PYTHON) coverage_report.py --root $(ROOT) --build $(BUILD) --target $(TARGET) $(CASES)

# Show the report failing on bad input, without any simulation
test:
	@$(PYTHON) coverage_report.py --self-test

clean:
	rm -rf $(BUILD)
