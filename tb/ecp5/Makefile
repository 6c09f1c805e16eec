# Primitive model testbenches, Icarus and Verilator

ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/fpga/ecp5
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
TESTS := ehxplll eclksyncb clkdivf dcca iddrx1f oddrx1f iddrx2f oddrx2f delayg delayf trellis_io
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

.PHONY: test icarus verilator refusals

# The benches are tiny, so compile them without optimization
VERILATOR_SPEED := -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# Keep a log's final count, or count a failure when the bench printed none
record = line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1); \
	  echo "$${line:-0 passed, 1 failed}" >> $(OUT)/results.txt

test:
	@mkdir -p $(OUT)
	@rm -f $(OUT)/results.txt
	@$(MAKE) --no-print-directory icarus verilator refusals
	@awk '/passed, .* failed$$/ { p += $$1; f += $$3 } END { print "ecp5 models: " p " passed, " f " failed"; exit (f > 0 || p == 0) }' $(OUT)/results.txt

# Icarus takes its time unit from a one-line file given first
icarus: $(OUT)/timescale.v
	@for test in $(TESTS); do \
	  echo "ecp5: $$test under Icarus"; \
	  $(IVERILOG) -g2012 -I . -o $(OUT)/$$test.vvp $(OUT)/timescale.v tb_$$test.v $(MODELS) || exit 1; \
	  $(VVP) -n $(OUT)/$$test.vvp | tee $(OUT)/$$test.icarus.log; \
	  $(call record,$(OUT)/$$test.icarus.log); \
	done

verilator:
	@for test in $(TESTS); do \
	  echo "ecp5: $$test under Verilator"; \
	  $(VERILATOR) --binary --timing --timescale 1ns/1ps -I. -Mdir $(OUT)/$$test.obj $(VERILATOR_SPEED) \
	    --top-module tb_$$test -o $$test tb_$$test.v $(MODELS) > $(OUT)/$$test.build.log 2>&1 \
	    || { cat $(OUT)/$$test.build.log; echo "0 passed, 1 failed" >> $(OUT)/results.txt; continue; }; \
	  $(OUT)/$$test.obj/$$test | tee $(OUT)/$$test.verilator.log; \
	  $(call record,$(OUT)/$$test.verilator.log); \
	done

$(OUT)/timescale.v:
	@mkdir -p $(OUT)
	@echo '`timescale 1ns/1ps' > $@

# Each model with a parameter check must refuse a planted bad value
refusals: $(OUT)/timescale.v
	@for plant in delayg:PLANT_BAD_MODE:'unknown DEL_MODE' trellis_io:PLANT_BAD_DIR:'unknown DIR'; do \
	  test=$${plant%%:*}; rest=$${plant#*:}; define=$${rest%%:*}; message=$${rest#*:}; \
	  echo "ecp5: $$test with $$define must be refused"; \
	  $(IVERILOG) -g2012 -I . -D$$define -o $(OUT)/$$test.bad.vvp $(OUT)/timescale.v tb_$$test.v $(MODELS) || exit 1; \
	  $(VVP) -n $(OUT)/$$test.bad.vvp > $(OUT)/$$test.bad.log 2>&1; \
	  if grep -q "$$message" $(OUT)/$$test.bad.log && ! grep -q '^PASS' $(OUT)/$$test.bad.log; then \
	    echo "PASS $$test refuses $$define"; echo "1 passed, 0 failed" >> $(OUT)/results.txt; \
	  else \
	    cat $(OUT)/$$test.bad.log; echo "FAIL $$test accepted $$define"; echo "0 passed, 1 failed" >> $(OUT)/results.txt; \
	  fi; \
	done
