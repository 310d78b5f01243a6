# Release 2.1 against release 2.0 with gatesyn and eqcheck, the spare cells of 2.1 aside

# Release 2.0 from its commit
RELEASE_COMMIT := 6e2aead1b0addabcd90890b2697923fe5054e552
RELEASE_FILES := rtl design.json tools/synth.tcl constraints
RELEASE_DIR := build/release_2.0
RELEASE_NET := $(RELEASE_DIR)/sky130/swa.v
RELEASE_VIEW := $(RELEASE_DIR)/kit/sky130/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
RELEASE_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The netlist of release 2.0 as gatesyn 0.19.0 wrote it for the layout
RELEASE_NET_SHA256 := c1580f9315f3de97264b3bd3de76fb7a27a62c1c3f0264b9839ef2fb9e7dbc13

$(RELEASE_DIR)/inputs.stamp: FORCE
	$(call stamp,$@,/dev/null,$(RELEASE_COMMIT) $(PDK_ROOT) "$(SYN_VERSION)")

# The commit's own synthesis script runs in the extracted tree, since it reads the
# constraints by relative path
$(RELEASE_NET): $(RELEASE_DIR)/inputs.stamp
	@test -n "$(SYN_VERSION)" || { echo "synthesis: $(GATESYN) not found"; exit 1; }
	git cat-file -e $(RELEASE_COMMIT)^{commit}
	rm -rf $(RELEASE_DIR)/source $(RELEASE_DIR)/source.tar $(RELEASE_DIR)/kit $(RELEASE_DIR)/sky130
	mkdir -p $(RELEASE_DIR)/source $(RELEASE_DIR)/sky130
	git archive -o $(RELEASE_DIR)/source.tar $(RELEASE_COMMIT) $(RELEASE_FILES)
	tar -xf $(RELEASE_DIR)/source.tar -C $(RELEASE_DIR)/source
	cd $(RELEASE_DIR)/source && python3 constraints/sram_liberty.py ../kit/sky130 > /dev/null
	cd $(RELEASE_DIR)/source && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	  > ../sky130/files.f
	cd $(RELEASE_DIR)/source && $(GATESYN) tools/synth.tcl sky130 rtl ../sky130 ../sky130/files.f ../kit/sky130 \
	  > ../sky130/synth.log 2>&1 || { tail -30 $(RELEASE_DIR)/sky130/synth.log; exit 1; }
	$(call refuse_relaxed_clock,$(RELEASE_DIR)/sky130)
	@grep -h "FLOW-040" $(RELEASE_DIR)/sky130/synth.log
	@if echo "$(RELEASE_NET_SHA256)  $@" | sha256sum --check --status; then \
	  echo "release 2.0: the netlist is the released one"; \
	else echo "release 2.0: the netlist differs from the released one, so the proof holds against this rebuild"; fi

# Proof of the 2.1 netlist without its spare cells against the 2.0 netlist, register by
# register. The revision's tie cells stay and are read as constants from the Liberty view.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
RELEASE_NEW ?= $(SYN_DIR)/sky130/swa.v
RELEASE_EQ := build/eq_release

$(RELEASE_EQ)/inputs.stamp: $(RELEASE_NET) $(RELEASE_NEW) FORCE
	$(call stamp,$@,$(RELEASE_NET) $(RELEASE_NEW) scripts/drop_spares.py tools/eqcheck/release.yaml,$(PDK_ROOT) "$(SYN_VERSION)" "$(EQ_VERSION)")

$(RELEASE_EQ)/verdict.txt: $(RELEASE_EQ)/inputs.stamp
	@test -n "$(EQ_VERSION)" || { echo "equivalence: $(EQCHECK) not found"; exit 1; }
	rm -rf $(RELEASE_EQ)/reference $(RELEASE_EQ)/netlist $(RELEASE_EQ)/verdict.txt
	mkdir -p $(RELEASE_EQ)/reference $(RELEASE_EQ)/netlist
	$(GATESYN) ref --top swa --threads $(THREADS) --lib $(RELEASE_CELLS) --lib $(RELEASE_VIEW) --findings $(RELEASE_EQ)/reference/findings.txt \
	  -o $(RELEASE_EQ)/reference/swa.v $(RELEASE_NET) > $(RELEASE_EQ)/reference/ref.log 2>&1 \
	  || { tail -20 $(RELEASE_EQ)/reference/ref.log; exit 1; }
	python3 scripts/drop_spares.py $(RELEASE_NEW) --lib $(RELEASE_CELLS) --out $(RELEASE_EQ)/netlist/swa.v \
	  > $(RELEASE_EQ)/drop_spares.txt
	@cat $(RELEASE_EQ)/drop_spares.txt
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e "s|@SRAM_VIEW@|$$(realpath $(RELEASE_VIEW))|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/release.yaml > $(RELEASE_EQ)/job.yaml
	cd "$$(realpath $(RELEASE_EQ))" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq 0
	grep -h "Verdict" $(RELEASE_EQ)/run.log > $@

# Bad copies of the 2.1 netlist, each changed as a metal-only edit would change it and then
# put through the same removal and job. The wired copy moves the D pin of out_valid's register
# onto a spare nand2, whose tied inputs hold it at 1. The removal keeps spare cells that live
# logic reads, so that nand2 and its tie cell stay and the proof sees the fault. The revision
# copy moves revision bit 1 from its tie cell's LO to HI, so ID reads 0x5357_4103.
RELEASE_BAD := wired revision
RELEASE_EDIT_wired := --connect 'u_framer.out_valid$$_DFF_PP0_/D' 'g_spare[0].u_spare.u_nand/Y'
RELEASE_EDIT_revision := --swap 'u_regs.u_revision.g_bit[1].u_cell/LO' 'u_regs.u_revision.g_bit[1].u_cell/HI'
RELEASE_POINT_wired := u_framer.out_valid$$_DFF_PP0_:data
RELEASE_POINT_revision := u_regs.read_data[1]$$_DFFE_PP_:data
RELEASE_KEPT_wired := g_spare[0].u_spare.u_nand

# Each passes only where eqcheck exits 1 with a difference at the register the edit feeds
$(addprefix release-equivalence-bad-,$(RELEASE_BAD)): release-equivalence-bad-%: $(RELEASE_EQ)/verdict.txt
	rm -rf $(RELEASE_EQ)_$*
	mkdir -p $(RELEASE_EQ)_$*/edit $(RELEASE_EQ)_$*/netlist
	cp -r $(RELEASE_EQ)/reference $(RELEASE_EQ)/job.yaml $(RELEASE_EQ)_$*/
	python3 scripts/metal_edit.py $(RELEASE_NEW) $(RELEASE_EDIT_$*) --out $(RELEASE_EQ)_$*/edit/swa.v
	python3 scripts/drop_spares.py $(RELEASE_EQ)_$*/edit/swa.v --lib $(RELEASE_CELLS) --out $(RELEASE_EQ)_$*/netlist/swa.v \
	  > $(RELEASE_EQ)_$*/drop_spares.txt
	@cat $(RELEASE_EQ)_$*/drop_spares.txt
	$(if $(RELEASE_KEPT_$*),grep -qF 'kept $(RELEASE_KEPT_$*) ' $(RELEASE_EQ)_$*/drop_spares.txt)
	cd "$$(realpath $(RELEASE_EQ)_$*)" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" run.log; test $$status -eq 1
	grep -qF 'Found difference for PO: $(RELEASE_POINT_$*) ' $(RELEASE_EQ)_$*/run.log
	grep -h "Found difference for\|Verdict" $(RELEASE_EQ)_$*/run.log > $(RELEASE_EQ)_$*/verdict.txt

.PHONY: release-netlist release-equivalence release-equivalence-bad $(addprefix release-equivalence-bad-,$(RELEASE_BAD))
release-netlist: $(RELEASE_NET)
release-equivalence: $(RELEASE_EQ)/verdict.txt
release-equivalence-bad: $(addprefix release-equivalence-bad-,$(RELEASE_BAD))
