# Host bridge unit test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top/host
IVERILOG ?= iverilog
VVP ?= vvp

SOURCES = host_tb.v $(ROOT)/tb/models/usb_fifo_host.v $(ROOT)/rtl/fpga/host_bridge.v \
          $(ROOT)/rtl/fpga/register_router.v $(ROOT)/rtl/fpga/reset_control.v $(ROOT)/rtl/fpga/keep_capture.v \
          $(ROOT)/rtl/lib/behav/sync_cell.v

.PHONY: test lint clean

test: lint
	@mkdir -p $(BUILD)
	@echo "host: building with Icarus"
	$(IVERILOG) -g2012 -Wall -Wno-timescale -s host_tb -o $(BUILD)/host_tb $(SOURCES)
	@echo "host: running"
	@timeout 600 $(VVP) -n $(BUILD)/host_tb | tee $(BUILD)/host_tb.log
	@grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/host_tb.log | tail -1 | grep -q ' 0 failed$$'

lint:
	@echo "host: lint of the USB FIFO host model"
	verilator --lint-only --timing -Wno-fatal -Wno-DECLFILENAME -Wno-MULTIDRIVEN \
	  $(ROOT)/tb/models/usb_fifo_host.v --top-module usb_fifo_host

clean:
	rm -rf $(BUILD)
