# Kept value capture unit test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/keep_capture
IVERILOG ?= iverilog
VVP ?= vvp
SEEDS ?= 1 2 3 4 5 6 7 8
ASSERTIONS ?= 2000
WIDTHS ?= 16 1

MODULE = $(ROOT)/rtl/fpga/keep_capture.v
LIBRARY = $(ROOT)/rtl/lib/behav/sync_cell.v

.PHONY: test random planted late-tear clean

# Run the random test, the late tears and the planted copies
test: random late-tear planted

# Fail unless every seed reaches its PASS line
random:
	@command -v $(IVERILOG) >/dev/null || { echo "keep_capture: $(IVERILOG) not found"; exit 1; }
	@command -v $(VVP) >/dev/null || { echo "keep_capture: $(VVP) not found"; exit 1; }
	@mkdir -p $(BUILD)
	@for width in $(WIDTHS); do \
	  echo "keep_capture: building width $$width with Icarus"; \
	  $(IVERILOG) -g2012 -Wall -Wno-timescale -s keep_capture_tb -P keep_capture_tb.WIDTH=$$width \
	    -o $(BUILD)/keep_capture_tb_$$width keep_capture_tb.v $(MODULE) $(LIBRARY) || exit 1; \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/width$$width-seed$$seed.log; \
	    timeout 600 nice -n 12 $(VVP) -n $(BUILD)/keep_capture_tb_$$width +seed=$$seed +assertions=$(ASSERTIONS) > $$log 2>&1; \
	    status=$$?; \
	    cat $$log; \
	    test $$status -eq 0 || { echo "keep_capture: width $$width seed $$seed exited with $$status"; exit 1; }; \
	    grep -q "^PASS seed $$seed:" $$log || { echo "keep_capture: width $$width seed $$seed has no PASS line"; exit 1; }; \
	  done; \
	done
	@echo "keep_capture: $(words $(SEEDS)) seeds passed at widths $(WIDTHS)"

# Build against planted copies, each of which must fail
planted:
	@command -v $(IVERILOG) >/dev/null || { echo "keep_capture: $(IVERILOG) not found"; exit 1; }
	@BUILD=$(BUILD)/planted IVERILOG=$(IVERILOG) VVP=$(VVP) SEEDS="$(SEEDS)" \
	  ASSERTIONS=$(ASSERTIONS) sh ./planted.sh $(MODULE) $(LIBRARY)

# Tear one and two edges late, after resets of three edges and of two
late-tear:
	@command -v $(IVERILOG) >/dev/null || { echo "keep_capture: $(IVERILOG) not found"; exit 1; }
	@mkdir -p $(BUILD)
	$(IVERILOG) -g2012 -Wall -Wno-timescale -s keep_capture_tb -o $(BUILD)/keep_capture_tb_late \
	  keep_capture_tb.v $(MODULE) $(LIBRARY)
	@status=0; \
	for setting in "1 3" "1 2" "2 3"; do \
	  set -- $$setting; \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/late$$1-shortest$$2-seed$$seed.log; \
	    timeout 600 nice -n 12 $(VVP) -n $(BUILD)/keep_capture_tb_late +seed=$$seed +assertions=$(ASSERTIONS) \
	      +late_tear=$$1 +shortest_reset=$$2 > $$log 2>&1; \
	    grep -h '^keep_capture: error' $$log | head -2; \
	    result=$$(grep -h '^PASS seed\|^FAIL seed' $$log); \
	    echo "late-tear: clear $$1 cycles late, resets of $$2 edges or more, $${result:-seed $$seed has no summary line}"; \
	    case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	  done; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)
