# Equivalence of release 2.2's change with eqcheck: the change list applied to release 2.1's
# routed netlist against the patched RTL, before any routing, and the ECO's routed netlist against
# the patched RTL's synthesized netlist. scan_out leaves both sides and scan_en is held at 0, as in
# the placed proof. eqcheck refuses paths through links and inputs in its own folder, so each job
# runs in the real folder with its inputs one level down.
ECO_EQ_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_EQ_VIEW = $(ECO_SYN_DIR)/kit/sky130/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
ECO_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
ECO_FINAL_NETLIST ?= $(ECO_FINAL_DIR)/final.v

# $(call eco_equivalence,FOLDER,REFERENCE INPUTS,NETLIST,STAGES,EXPECTED EXIT)
define eco_equivalence
	@test -n "$(EQ_VERSION)" || { echo "equivalence: $(EQCHECK) not found"; exit 1; }
	rm -rf $1
	mkdir -p $1/reference $1/netlist
	$(GATESYN) ref --top swa --threads $(THREADS) --lib $(ECO_EQ_CELLS) --lib $(realpath $(ECO_EQ_VIEW)) \
	  --remove-port scan_out --findings $1/reference/findings.txt -o $1/reference/swa.v $2 \
	  > $1/reference/ref.log 2>&1 || { tail -20 $1/reference/ref.log; exit 1; }
	python3 scripts/drop_output.py $3 scan_out --out $1/netlist/swa.v
	cp -r $4 $1/stages
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e "s|@SRAM_VIEW@|$$(realpath $(ECO_EQ_VIEW))|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/placed.yaml > $1/job.yaml
	cd "$$(realpath $1)" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; test $$status -eq $5
endef

ECO_LIST_EQ := build/eco/eq_list
ECO_FINAL_EQ := build/eco/eq_final

.PHONY: eco-list-equivalence eco-list-equivalence-bad eco-final-equivalence

eco-list-equivalence: eco-source $(LAYOUT_DIR)/final.v
	@mkdir -p $(ECO_LIST_EQ)
	python3 scripts/apply_changes.py $(LAYOUT_DIR)/final.v $(ECO_RELEASE_LIST) --out $(ECO_LIST_EQ).v
	$(call eco_equivalence,$(ECO_LIST_EQ),$(ECO_SOURCES),$(ECO_LIST_EQ).v,$(SYN_DIR)/sky130/stages,0)

# A list that leaves te_ready off the set term's NOR2 sets the flag on every locked tick, which
# must end NOT-EQUIVALENT
eco-list-equivalence-bad: eco-source $(LAYOUT_DIR)/final.v
	@mkdir -p $(ECO_LIST_EQ)_bad
	grep -v 'u_nor/B' $(ECO_RELEASE_LIST) > $(ECO_LIST_EQ)_bad/changes.txt
	! cmp -s $(ECO_RELEASE_LIST) $(ECO_LIST_EQ)_bad/changes.txt
	python3 scripts/apply_changes.py $(LAYOUT_DIR)/final.v $(ECO_LIST_EQ)_bad/changes.txt --out $(ECO_LIST_EQ)_bad.v
	$(call eco_equivalence,$(ECO_LIST_EQ)_bad,$(ECO_SOURCES),$(ECO_LIST_EQ)_bad.v,$(SYN_DIR)/sky130/stages,1)

eco-final-equivalence: $(ECO_FINAL_NETLIST)
	$(ECO_SYN) synth
	$(call eco_equivalence,$(ECO_FINAL_EQ),$(ECO_SYN_DIR)/sky130/swa.v,$(ECO_FINAL_NETLIST),$(ECO_SYN_DIR)/sky130/stages,0)
