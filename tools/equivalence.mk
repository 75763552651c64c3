# Equivalence of a layout netlist with the RTL by eqcheck (EQ_BUILD and EQ_RTL name the ECO's build
# and patched RTL, EQ_WORK a release's own folder where its synthesis is another's), in two proofs: the synthesized netlist
# against the RTL, then the layout netlist against the synthesized one, register by register. A
# single proof from the RTL to the routed netlist took over 13 minutes; the two take about one.
# eqcheck refuses inputs in its working folder and paths through a symbolic link, so each proof runs
# in the build folder's real path with its inputs one folder below. The scan outputs are taken off
# both sides and scan_en and scan_mode are held low. The RTL proof starts both designs from three
# cycles of reset.
# The kit has no flip-flop with a set pin outside the scan cells, so synthesis stores each register
# that resets to 1 as its complement. eqcheck's pairing hints then stop at a control hazard on such a
# register, and the search finds no relation between the registers; control_rule: off lets the hints
# serve, and leaves glitches on the clock and resets unchecked, which the timing sign-off covers.
EQ_TOOL    := eqcheck
EQ_BUILD   ?= $(BUILD)
EQ_RTL     ?= $(RTL_FILES)
EQ_NETLIST ?= $(EQ_BUILD)/6_final.v
EQ_WORK    ?= $(EQ_BUILD)
EQ_DIR      = $(realpath $(EQ_WORK))/eqcheck
EQ_LIBS     = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
EQ_BUDGET  := 1800

.PHONY: equivalence
equivalence: $(EQ_BUILD)/synth.v $(EQ_NETLIST) tools/eqcheck.yaml tools/eqcheck_netlists.yaml tools/remove_port.py | $(LOGS)
	rm -rf $(EQ_DIR) $(EQ_DIR)_netlists
	mkdir -p $(EQ_DIR)/in $(EQ_DIR)_netlists/in
	cp $(EQ_LIBS) $(EQ_DIR)/in/
	cp $(EQ_LIBS) $(EQ_DIR)_netlists/in/
	cp -r $(EQ_BUILD)/stages $(EQ_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(DESIGN) -G DIRECTIONS=$(DIRECTIONS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(EQ_RTL) \
	  > $(LOGS)/eqcheck_ref.log 2>&1 || (tail -5 $(LOGS)/eqcheck_ref.log; exit 1)
	python3 tools/remove_port.py $(EQ_BUILD)/synth.v scan_out $(EQ_DIR)/in/net.v
	python3 tools/remove_port.py $(EQ_BUILD)/synth.v scan_out $(EQ_DIR)_netlists/in/synth.v
	python3 tools/remove_port.py $(EQ_NETLIST) scan_out $(EQ_DIR)_netlists/in/net.v
	for job in $(EQ_DIR)/job.yaml:tools/eqcheck.yaml $(EQ_DIR)_netlists/job.yaml:tools/eqcheck_netlists.yaml; do \
	  sed -e "s|@TOP@|$(DESIGN)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/$(notdir $(lib))',)|" -e "s|,\]|]|" $${job#*:} > $${job%%:*}; \
	done
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -2 $(EQ_DIR)/eqcheck.out; echo "eqcheck: exit $$status, $(EQ_BUILD)/synth.v against the RTL"; exit $$status
	cd $(EQ_DIR)_netlists && $(EQ_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -2 $(EQ_DIR)_netlists/eqcheck.out; echo "eqcheck: exit $$status, $(EQ_NETLIST) against $(EQ_BUILD)/synth.v"; exit $$status
