# four-state reset check: poppy runs tb/xcheck_tb.sv from an all-X start
SIM_TOOL    := poppy
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK      := $(BUILD)/xcheck

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK)
	$(SIM_TOOL) sim --top xcheck_tb --timescale 1ns/1ps +define+FUNCTIONAL --threads $(THREADS) --seed 1 \
	  $(RTL_FILES) $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/models/*.v -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v tb/xcheck_tb.sv \
	  > $(XCHECK)/xcheck.log 2>&1; status=$$?; tail -n 4 $(XCHECK)/xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK)/xcheck.log

# scan shift through every chain of a netlist, from an all-X start. tb/scan_trace.py traces each
# chain in the netlist and reads its length in the scan map, the stitching report; the bench fails a
# chain whose shift length differs from either. The map is exported for the floorplan check too.
SCAN_NETLIST      ?= $(BUILD)/6_final.v
SCAN_CHAIN_MAP    ?= $(REPORTS)/scan_chains.txt
SCAN_THREADS      ?= 4
SCANCHECK         ?= $(BUILD)/scancheck
export SCAN_CHAIN_MAP

.PHONY: scancheck
scancheck:
	test -f $(SCAN_NETLIST)
	mkdir -p $(SCANCHECK)
	python3 tb/scan_trace.py $(SCAN_NETLIST) --map $(SCAN_CHAIN_MAP) --chains $(SCAN_CHAINS) --args $(SCANCHECK)/lengths.args \
	  > $(SCANCHECK)/trace.log 2>&1 || (cat $(SCANCHECK)/trace.log; exit 1)
	$(SIM_TOOL) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed 1 -f $(SCANCHECK)/lengths.args \
	  $(SCAN_NETLIST) $(foreach m,$(MACROS),$(SRAM_MODELS)/$(m).v) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v tb/scan_shift_tb.sv \
	  > $(SCANCHECK)/scancheck.log 2>&1; status=$$?; grep -v '^chain .*flip-flops in the netlist' $(SCANCHECK)/trace.log; \
	  tail -n 20 $(SCANCHECK)/scancheck.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(SCANCHECK)/scancheck.log)" = "SCAN PASS"
