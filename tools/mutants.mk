# Proofs that a survivor of the sign-off's mutant draw changes no port. Each mutant is written into a
# copy of the RTL, synthesized by tools/synth.tcl, and proved by eqcheck against a reference of the
# frozen RTL with the job of the equivalence target: three cycles of reset, scan_en and scan_mode
# held low and the scan outputs taken off. Only exit 0 is a proof. The SRAMs stay boxes that are
# compared at their pins, so a mutant that changes only an SRAM's idle pins or unused words fails.
# Each edit changes the one expression that the sign-off names, in a copy under MUTANT_BUILD.
MUTANT_BUILD   ?= $(BUILD)/mutants
MUTANT_THREADS ?= 6
MUTANT_REF      = $(MUTANT_BUILD)/reference

# u_input.close_deferred stuck at 0 in the close event
mutant_file_3   := rtl/scl_input.sv
mutant_edit_3   := s/\|\| close_deferred;/|| 1\x27b0;/

# bit 13 of the row 0 position of direction 7 stuck at 0
mutant_file_6   := rtl/scl_interpolator.sv
mutant_edit_6   := s/assign position = ROW_BASE - 20\x27\(line_offset\);/assign position = (ROW_BASE - 20\x27(line_offset)) & ~((DIRECTION == 7 && row == 0) ? 20\x27h02000 : 20\x27h00000);/

# pixel_go stuck at 1 as the select of put_now alone
mutant_file_22  := rtl/scl_input.sv
mutant_edit_22  := s/end else if \(pixel_go\) begin\n      put_now = use_stored && !use_past;\n/end else begin\n      put_now = use_stored && !use_past;\n    end\n    if (!padding && pixel_go) begin\n/

# !use_past stuck at 1 in put_now
mutant_file_24  := rtl/scl_input.sv
mutant_edit_24  := s/put_now = use_stored && !use_past;/put_now = use_stored && 1\x27b1;/

# u_window.luma_read stuck at 1
mutant_file_101 := rtl/scl_window.sv
mutant_edit_101 := s/luma_read <= 1\x27b0;/luma_read <= 1\x27b1;/; s/luma_read <= luma_fetch;/luma_read <= 1\x27b1;/

.PHONY: mutant-proofs

$(MUTANT_REF)/ref.v: $(RTL_FILES) $(EQ_LIBS)
	mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) -G DIRECTIONS=$(DIRECTIONS) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || (tail -5 $(@D)/ref.log; exit 1)

# one proof: make mutant-proof-N
mutant-proof-%: $(MUTANT_REF)/ref.v tools/eqcheck.yaml tools/remove_port.py
	rm -rf $(MUTANT_BUILD)/$*
	mkdir -p $(MUTANT_BUILD)/$*/rtl $(MUTANT_BUILD)/$*/reports $(MUTANT_BUILD)/$*/eq/in
	cp $(RTL_FILES) $(MUTANT_BUILD)/$*/rtl/
	perl -0pi -e '$(mutant_edit_$*)' $(MUTANT_BUILD)/$*/$(mutant_file_$*)
	! cmp -s $(mutant_file_$*) $(MUTANT_BUILD)/$*/$(mutant_file_$*)
	diff $(mutant_file_$*) $(MUTANT_BUILD)/$*/$(mutant_file_$*) > $(MUTANT_BUILD)/$*/mutant.diff || true
	BUILD=$(MUTANT_BUILD)/$* REPORTS=$(MUTANT_BUILD)/$*/reports THREADS=$(MUTANT_THREADS) \
	  RTL_FILES="$(addprefix $(MUTANT_BUILD)/$*/,$(RTL_FILES))" \
	  $(SYNTH_TOOL) tools/synth.tcl > $(MUTANT_BUILD)/$*/synth.log 2>&1 || (tail -20 $(MUTANT_BUILD)/$*/synth.log; exit 1)
	cp $(EQ_LIBS) $(MUTANT_REF)/ref.v $(MUTANT_REF)/ref.v.boxes $(MUTANT_BUILD)/$*/eq/in/
	cp -r $(MUTANT_BUILD)/$*/stages $(MUTANT_BUILD)/$*/eq/in/stages
	python3 tools/remove_port.py $(MUTANT_BUILD)/$*/synth.v scan_out $(MUTANT_BUILD)/$*/eq/in/net.v
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'in/$(notdir $(lib))',)|" -e "s|,\]|]|" tools/eqcheck.yaml > $(MUTANT_BUILD)/$*/eq/job.yaml
	cd "$$(realpath $(MUTANT_BUILD)/$*/eq)" && $(EQ_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -2 eqcheck.out; echo "mutant $*: eqcheck exit $$status"; exit $$status

# every proof, each to its end; the summary gives eqcheck's exit status of each
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@for n in 3 6 22 24 101; do \
	  $(MAKE) --no-print-directory mutant-proof-$$n > $(MUTANT_BUILD)/proof-$$n.log 2>&1; \
	  grep -h '^mutant [0-9]*: eqcheck exit' $(MUTANT_BUILD)/proof-$$n.log || echo "mutant $$n: no proof, see proof-$$n.log"; \
	done | tee $(MUTANT_BUILD)/proofs.txt; ! grep -qv 'exit 0$$' $(MUTANT_BUILD)/proofs.txt
