# synthesis runs gatesyn, every layout stage runs laypnr
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# one layout stage: $(call layout,stage name,script)
layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(LOGS)/$(1).log $(2) > $(LOGS)/$(1).out 2>&1 \
  || (grep -hE 'ERROR|Error' $(LOGS)/$(1).log $(LOGS)/$(1).out | tail -5; exit 1)

$(BUILD)/synth.v: $(RTL_FILES) $(SDC_FUNC) $(MACRO_LIBS_SLOW) tools/synth.tcl flow/config.mk | $(LOGS) $(REPORTS)
	rm -rf $(BUILD)/stages
	$(SYNTH_TOOL) tools/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	grep -E 'FLOW-04[06]' $(LOGS)/synth.log
	@cat $(REPORTS)/synth_count.txt

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds it
CTS_TOOL_ARGS := -max_skew 0.15

# laypnr's router stops with violations left once its own time limit has passed
DRT_TOOL_ARGS := -droute_time_limit 5400
