# Team tools

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
SIM = poppy sim
EQUIV = eqcheck

# Synthesize $(SYNTH_TOP) into $(SYNTH_OUT) with tools/synth.tcl
define synthesize
	@echo "synth: $(SYNTH_TOP) into $(SYNTH_OUT)"
	@mkdir -p $(SYNTH_OUT)
	@SYNTH_TOP='$(SYNTH_TOP)' SYNTH_OUT='$(SYNTH_OUT)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOX='$(SYNTH_BLACKBOX)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_RTL='$(SYNTH_RTL)' SYNTH_SDC='$(SYNTH_SDC)' \
	$(SYNTH) tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -h "Warning\|FLOW-040\|PROOF-001" $(SYNTH_OUT)/synth.log || true
endef

# Prove the netlist in $(SYNTH_OUT) equal to its RTL
define prove_equal
	@EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv.sh '$(SYNTH_TOP)' '$(SYNTH_OUT)' '$(EQUIV_CLOCKS)' \
	  '$(SYNTH_LIBS)' '$(SYNTH_BLACKBOX) $(MACROS)' '$(SYNTH_PARAMETERS)' $(SYNTH_RTL)
endef

# Check that every team tool is installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$(  $$tool --version 2>&1 | head -1)"; \
	done
