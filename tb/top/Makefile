# Top-level testbench

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top
VERILATOR ?= verilator
IVERILOG ?= iverilog
PYTHON ?= python3
JOBS ?= 4
export PYTHONPATH := $(ROOT)
export PLUSARGS

MODELS = $(ROOT)/tb/models/rgmii_source.v $(ROOT)/tb/models/fabric_rx_model.v \
         $(ROOT)/tb/models/credit_tx_model.v $(ROOT)/tb/models/far_end_credit.v \
         $(ROOT)/tb/models/usb_fifo_host.v $(ROOT)/tb/models/sdram_model.v \
         $(ROOT)/tb/models/mdio_phy_model.v
DESIGN = $(sort $(wildcard $(ROOT)/sim/ecp5/*.v)) $(sort $(wildcard $(ROOT)/rtl/lib/behav/*.v)) \
         $(sort $(wildcard $(ROOT)/rtl/core/*.v)) $(ROOT)/rtl/fpga/fic_top.v \
         $(ROOT)/rtl/fpga/enc_8b10b.v $(ROOT)/rtl/fpga/dec_8b10b.v
FPGA_UNITS = $(sort $(wildcard $(ROOT)/rtl/fpga/*.v))
CHECKS = $(ROOT)/tb/models/residue_tail_check.v
SIMULATOR = $(BUILD)/obj/Vtop_tb
RUN = $(CURDIR)/run_case.sh

# Short cases of the CI run, then the design-review cases
CI_CASES = short_mix alternating multicast_class core_reset
REVIEW_CASES = startup stalled_card in_phase slow_card slow_share lost_rx_clock lost_credit_link lost_credit_link_trained epoch_change \
               reset_rx0 reset_eth_tx reset_fab_tx reset_crd_rx reset_sdram trace connector_pull group_move \
               trace_load trace_trigger trace_start credit_wide_eye multicast_cap class_priority_fit lost_first_message
HOST_CASES = mdio host_paths alone_rx0 alone_rx1 alone_rx2 alone_rx3 alone_rx4 alone_rx5 alone_eth_tx alone_core \
             alone_fab_tx alone_crd_rx alone_sdram alone_host alone_host_clock sync_lost slot_pair class_upset alone_rx0_cut_short \
             invalid_class sweep_last_message board_reset_trace host_clock_hold host_clock_request host_clock_command
PLANTED_CASES = mdio_late_phy mdio_expect host_paths_expect alone_rx0_expect alone_eth_tx_expect alone_core_expect \
                alone_fab_tx_expect alone_crd_rx_expect alone_sdram_expect alone_host_expect alone_host_clock_expect \
                sync_lost_expect \
                sync_lost_no_resend slot_pair_expect class_upset_expect alone_rx0_cut_late \
                alone_rx0_cut_short_expect invalid_class_expect sweep_last_message_expect sweep_message_late \
                board_reset_trace_expect

# Cases that fail on the RTL, each judged against its listed misses in known_misses.txt
MISS_CASES =

# connector_pull at ten pull settings around the committed 15 and 10, a release step
SWEEP_CASES = $(foreach after,13 14 15 16 17,$(foreach down,10 12,connector_pull_$(after)_$(down)))

# Three-class cases, outside the review set while they fail
CLASS_CASES = class_priority

# Cases on the build with a trace ring of 4,096 records, outside the coverage run
RING_CASES = trace_ring trace_slow_host trace_txe_hold
PLANTED_RING_CASES = trace_slow_host_expect trace_txe_hold_expect
RING_BUILD = $(BUILD)/ring
RING_SIMULATOR = $(RING_BUILD)/obj/Vtop_tb

# Cases on the two-class build, outside the coverage run
CLASSES2_CASES = lost_first_message_classes2
CLASSES2_BUILD = $(BUILD)/classes2
CLASSES2_SIMULATOR = $(CLASSES2_BUILD)/obj/Vtop_tb

.PHONY: test full review build clean x-check cases $(CI_CASES) $(REVIEW_CASES) full_64 full_mix full_max \
        connector-sweep $(SWEEP_CASES) \
        full_max_no_flush trace-full trace-ring ring-build trace_full $(RING_CASES) trace-check \
        host misses planted $(HOST_CASES) $(PLANTED_CASES) $(PLANTED_RING_CASES) $(CLASS_CASES) \
        classes2 classes2-build $(CLASSES2_CASES)

# Run the CI cases side by side under the caller's job limit
test: build trace-check
	@$(MAKE) --no-print-directory -k $(CI_CASES) && echo "top: $(words $(CI_CASES)) CI cases passed"

review: build ring-build classes2-build
	@$(RUN) summary $(REVIEW_CASES) $(RING_CASES) $(CLASSES2_CASES)

classes2: build classes2-build
	@$(RUN) summary $(CLASSES2_CASES)

$(CLASSES2_CASES): build classes2-build
	@$(RUN) summary $@

# Trace readout at line rate for 1.21 ms, outside CI
trace-full trace_full: build
	@$(RUN) summary trace_full

trace-ring: build ring-build
	@$(RUN) summary $(RING_CASES)

$(RING_CASES): build ring-build
	@$(RUN) summary $@

# Show the trace check failing on planted logs
trace-check:
	@$(PYTHON) check_trace.py --self-test

full: build
	@$(RUN) summary full_64 full_mix full_max

connector-sweep: build
	@$(RUN) summary $(SWEEP_CASES)

$(SWEEP_CASES): build
	@$(RUN) summary $@

# MDIO, host bridge refusals and domain resets, then the same cases with planted faults
host: build
	@$(RUN) summary $(HOST_CASES); status=$$?; $(RUN) misses $(MISS_CASES) && exit $$status

misses: build
	@$(RUN) misses $(MISS_CASES)

planted: build ring-build
	@$(RUN) planted $(PLANTED_CASES) $(PLANTED_RING_CASES)

$(HOST_CASES): build
	@$(RUN) summary $@

$(MISS_CASES): build
	@$(RUN) misses $@

$(PLANTED_CASES): build
	@$(RUN) planted $@

$(PLANTED_RING_CASES): build ring-build
	@$(RUN) planted $@

$(CI_CASES) $(REVIEW_CASES) $(CLASS_CASES) full_64 full_mix full_max full_max_no_flush: build
	@$(RUN) summary $@

build: $(SIMULATOR)

# FPGA units are found by module name, so a unit file that fic_top does not use stays out
$(SIMULATOR): top_tb.sv $(MODELS) $(DESIGN) $(FPGA_UNITS) $(CHECKS)
	@mkdir -p $(BUILD)
	@echo "top: building the Verilator model"
	@$(VERILATOR) --binary --timing -O2 -j $(JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -Mdir $(BUILD)/obj --top-module top_tb -y $(ROOT)/rtl/fpga top_tb.sv $(MODELS) $(DESIGN) $(CHECKS) \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }
	@echo "top: model built"

# Build a second model whose trace ring holds 4,096 records with a read slack of 1,024, because the
# register map has no ring size and Verilator takes no defparam below the top instance
ring-build: $(RING_SIMULATOR)

$(RING_SIMULATOR): top_tb.sv $(MODELS) $(DESIGN) $(FPGA_UNITS) $(CHECKS)
	@mkdir -p $(RING_BUILD)
	@echo "top: building the Verilator model with a trace ring of 4,096 records"
	@sed -e 's/parameter RING_BITS = 22,/parameter RING_BITS = 12,/' \
	  -e 's/parameter READ_SLACK = 131072,/parameter READ_SLACK = 1024,/' \
	  $(ROOT)/rtl/fpga/sdram_controller.v > $(RING_BUILD)/sdram_controller.v
	@grep -q 'parameter RING_BITS = 12,' $(RING_BUILD)/sdram_controller.v && \
	  grep -q 'parameter READ_SLACK = 1024,' $(RING_BUILD)/sdram_controller.v || \
	  { echo "top: cannot set the ring size in a copy of sdram_controller.v"; exit 1; }
	@$(VERILATOR) --binary --timing -O2 -j $(JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -DTRACE_RING -Mdir $(RING_BUILD)/obj --top-module top_tb -y $(ROOT)/rtl/fpga top_tb.sv \
	  $(MODELS) $(DESIGN) $(RING_BUILD)/sdram_controller.v $(CHECKS) \
	  > $(RING_BUILD)/build.log 2>&1 || { tail -30 $(RING_BUILD)/build.log; exit 1; }
	@echo "top: ring model built"

# Build a model of the two-class image, with FIC_CLASSES as the two-class synthesis sets it
classes2-build: $(CLASSES2_SIMULATOR)

$(CLASSES2_SIMULATOR): top_tb.sv $(MODELS) $(DESIGN) $(FPGA_UNITS) $(CHECKS)
	@mkdir -p $(CLASSES2_BUILD)
	@echo "top: building the Verilator model with two classes"
	@$(VERILATOR) --binary --timing -O2 -j $(JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTITOP -DFIC_CLASSES=2 -Mdir $(CLASSES2_BUILD)/obj --top-module top_tb -y $(ROOT)/rtl/fpga top_tb.sv \
	  $(MODELS) $(DESIGN) $(CHECKS) > $(CLASSES2_BUILD)/build.log 2>&1 || { tail -30 $(CLASSES2_BUILD)/build.log; exit 1; }
	@echo "top: two-class model built"

# Cases written by the generator
cases:
	cd $(ROOT) && $(PYTHON) tb/top/make_cases.py

# Four-state run after reset
x-check:
	@mkdir -p $(BUILD)/x
	@echo "x-check: building with Icarus"
	@$(IVERILOG) -g2012 -Wno-timescale -s x_check_tb -o $(BUILD)/x/x_check_tb -y $(ROOT)/rtl/fpga \
	  x_check_tb.v $(ROOT)/tb/models/usb_fifo_host.v $(ROOT)/tb/models/credit_tx_model.v $(DESIGN)
	@echo "x-check: running"
	@cd $(BUILD)/x && timeout 900 vvp -n x_check_tb $(XFLAGS) | tee x_check.log
	@grep '^[0-9]* passed, [0-9]* failed$$' $(BUILD)/x/x_check.log | tail -1 | grep -q ' 0 failed$$'

clean:
	rm -rf $(BUILD)/obj $(BUILD)/runs $(BUILD)/x $(RING_BUILD) $(CLASSES2_BUILD)
