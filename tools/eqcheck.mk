# Equivalence of a layout netlist with the RTL by eqcheck. It refuses inputs in its working folder
# and paths through a symbolic link, so it runs in the build folder's real path with its inputs one
# folder below. The scan outputs are taken off both sides and scan_en is held low.
# The kit has no flip-flop with a set pin outside the scan cells, so synthesis stores each register
# that resets to 1 as its complement. eqcheck's pairing hints then stop at a control hazard on such a
# register, and the search finds no relation between the registers; control_rule: off lets the hints
# serve, and leaves glitches on the clock and resets unchecked, which the timing sign-off covers.
EQ_TOOL    := eqcheck
EQ_NETLIST ?= $(BUILD)/6_final.v
EQ_DIR      = $(realpath $(BUILD))/eqcheck
EQ_LIBS     = $(LIB_SLOW) $(MACRO_LIBS_SLOW)
EQ_BUDGET  := 3600

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST) tools/eqcheck.yaml tools/remove_port.py | $(LOGS)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_LIBS) $(EQ_DIR)/in/
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(DESIGN) -G DIRECTIONS=$(DIRECTIONS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOGS)/eqcheck_ref.log 2>&1 || (tail -5 $(LOGS)/eqcheck_ref.log; exit 1)
	python3 tools/remove_port.py $(EQ_NETLIST) scan_out $(EQ_DIR)/in/net.v
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/$(notdir $(lib))',)|" -e "s|,\]|]|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -5 $(EQ_DIR)/eqcheck.out; echo "eqcheck: exit $$status on $(EQ_NETLIST)"; exit $$status
