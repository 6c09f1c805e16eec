# Lookup unit test

ROOT := $(abspath ../..)
# CORE_RTL and BUILD can point a run at a planted copy of the RTL
CORE_RTL ?= $(ROOT)/rtl/core
BUILD ?= $(ROOT)/build/core/tb_lookup
SOURCES := $(ROOT)/tb/lookup/tb_lookup.v $(CORE_RTL)/lookup.v $(CORE_RTL)/secded_72_64.v \
           $(ROOT)/rtl/lib/behav/sram_1r1w.v $(ROOT)/rtl/lib/behav/clock_gate.v

.PHONY: test icarus clean

# Fail unless the run reaches its summary with no failure
test: $(BUILD)/Vtb_lookup
	$(BUILD)/Vtb_lookup | tee $(BUILD)/test.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/test.log

$(BUILD)/Vtb_lookup: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_lookup -Mdir $(BUILD) -o Vtb_lookup $(SOURCES)

icarus: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_lookup.vvp $(SOURCES)
	vvp -n $(BUILD)/tb_lookup.vvp | tee $(BUILD)/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/icarus.log

clean:
	rm -rf $(BUILD)
