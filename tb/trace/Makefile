# Trace path unit test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/trace
IVERILOG ?= iverilog
VVP ?= vvp

RTL = $(ROOT)/rtl/fpga/trace_capture.v $(ROOT)/rtl/fpga/trace_status_sync.v \
      $(ROOT)/rtl/fpga/sdram_controller.v $(ROOT)/rtl/fpga/async_fifo.v \
      $(ROOT)/rtl/fpga/host_bridge.v $(ROOT)/rtl/fpga/keep_capture.v $(ROOT)/rtl/lib/behav/sync_cell.v
MODELS = $(ROOT)/tb/models/sdram_model.v $(ROOT)/tb/models/usb_fifo_host.v \
         $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v

.PHONY: test lint faults clean

test: lint
	@mkdir -p $(BUILD)
	@echo "trace: building with Icarus"
	$(IVERILOG) -g2012 -Wall -Wno-timescale -s trace_tb -o $(BUILD)/trace_tb trace_tb.v $(MODELS) $(RTL)
	@echo "trace: running"
	@timeout 1200 $(VVP) -n $(BUILD)/trace_tb | tee $(BUILD)/trace_tb.log
	@grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/trace_tb.log | tail -1 | grep -q ' 0 failed$$'

lint:
	@echo "trace: lint of the trace units"
	verilator --lint-only -Wall --timing --top-module sdram_controller \
	  $(ROOT)/sim/ecp5/ODDRX1F.v $(ROOT)/sim/ecp5/IDDRX1F.v $(RTL)
	verilator --lint-only -Wall --top-module trace_capture $(RTL)
	verilator --lint-only -Wall --top-module host_bridge $(RTL)

faults:
	./faults.sh

clean:
	rm -rf $(BUILD)
