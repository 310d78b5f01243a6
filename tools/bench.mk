# Testbench runs in poppy, four-state: make -f tools/bench.mk bench-fourstate [BENCH_TESTS="bounds registers"]
# [BENCH_DESIGN=OTHER.json] [BENCH_DEFINES="SWA_DEPTH=256"]

PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/tb/fourstate
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 12.58
# Bound assertions on the crossing run here only, since the sign-off's bench may not reach inside the design
BENCH_CHECKS ?= tb/swa_reg_cdc_checks.sv
BENCH_DESIGN ?= design.json
BENCH_TOP ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN))
BENCH_TESTS ?= $(shell python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN))
BENCH_DEFINES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines", [])))' $(BENCH_DESIGN))
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# File list with absolute paths, because each run starts in BENCH_DIR
$(BENCH_DIR)/files.f: $(BENCH_DESIGN) FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(addprefix +define+,$(BENCH_DEFINES)) $(BENCH_MODELS) > $@
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(os.path.abspath(p) for p in d["files"] + d["bench"]["files"] + sys.argv[2:]))' $(BENCH_DESIGN) $(BENCH_CHECKS) >> $@
	@ln -sfn $(CURDIR)/tests $(BENCH_DIR)/tests

.PHONY: bench-fourstate FORCE
FORCE:

bench-fourstate: $(BENCH_DIR)/files.f
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  (cd $(BENCH_DIR) && poppy sim -f files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --timescale 1ns/1ps +test=$$test +period_ns=$(BENCH_PERIOD_NS) \
	    --error-exit 1 > $$test.log 2>&1); \
	  run_status=$$?; \
	  if [ $$run_status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/$$test.log && \
	    ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log && ! grep -q '^ERROR:' $(BENCH_DIR)/$$test.log; then \
	    echo "pass  $$test"; \
	  else \
	    echo "FAIL  $$test (see $(BENCH_DIR)/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
