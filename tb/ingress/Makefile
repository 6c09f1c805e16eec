# Ingress port unit test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/core/tb_ingress
SOURCES := $(ROOT)/tb/ingress/tb_ingress.v $(ROOT)/rtl/core/ingress_port.v \
           $(ROOT)/rtl/lib/behav/sram_1r1w.v $(ROOT)/rtl/lib/behav/clock_gate.v

.PHONY: test icarus clean

# Fail unless the run reaches its summary with no failure
test: $(BUILD)/Vtb_ingress
	$(BUILD)/Vtb_ingress | tee $(BUILD)/test.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/test.log

$(BUILD)/Vtb_ingress: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_ingress -Mdir $(BUILD) -o Vtb_ingress $(SOURCES)

icarus: $(SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_ingress.vvp $(SOURCES)
	vvp -n $(BUILD)/tb_ingress.vvp | tee $(BUILD)/icarus.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/icarus.log

clean:
	rm -rf $(BUILD)
