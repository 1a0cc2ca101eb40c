# Drop, SRAM power and flat timing checks

.PHONY: ir-check ir-check-bad sram-power-check sram-power-check-bad ir-maps flat-timing flat-timing-bad

POWER_CHECKS := $(CHECKS)/power
PARTITION_SIGNOFF ?= build/signoff/partition
RESOLVER_SIGNOFF ?= build/signoff/resolver
CHECK_PYTHON ?= python3

# Drop at both levels, summed at every partition cell and clock buffer
IR_SUM_LIMITS := --scale 1.25 --limit 3.0 --clock-limit 2.0
IR_LIMITS := $(IR_SUM_LIMITS) --partition-clock-limit 0.6 --resolver-limit 1.0 --partition-limit 1.4

ir-check:
	$(CHECK_PYTHON) scripts/ir_check.py --partition $(PARTITION_SIGNOFF) --resolver $(RESOLVER_SIGNOFF) $(IR_LIMITS)

# Show that it fails where a partition clock buffer drops 0.7% of its own
ir-check-bad:
	@mkdir -p $(POWER_CHECKS)
	! $(CHECK_PYTHON) scripts/ir_check.py --partition tests/cases/ir_partition --resolver tests/cases/ir_resolver \
	  $(IR_LIMITS) > $(POWER_CHECKS)/ir_check_bad.log
	@cat $(POWER_CHECKS)/ir_check_bad.log
	grep -q "partition clock buffers, own drop.*FAIL" $(POWER_CHECKS)/ir_check_bad.log
	@echo "ir-check-bad: failed on the hot clock buffer as it must"

# Every SRAM at exactly its stated power
SRAM_MW := 1.5
PARTITION_SRAMS := 4

sram-power-check:
	$(CHECK_PYTHON) scripts/sram_power.py --report $(PARTITION_SIGNOFF) --macro $(MACROS) --mw $(SRAM_MW) --count $(PARTITION_SRAMS)

# Show that it fails on an SRAM that counts its clock-pin energy
sram-power-check-bad:
	@mkdir -p $(POWER_CHECKS)
	! $(CHECK_PYTHON) scripts/sram_power.py --report tests/cases/sram_power --macro $(MACROS) --mw $(SRAM_MW) \
	  --count $(PARTITION_SRAMS) > $(POWER_CHECKS)/sram_power_bad.log
	@cat $(POWER_CHECKS)/sram_power_bad.log
	grep -q "counts 6.9" $(POWER_CHECKS)/sram_power_bad.log
	@echo "sram-power-check-bad: failed on the full SRAM view as it must"

# Static drop pictures of each level at the virus power, and of both levels summed at every cell
# and clock buffer at the scaled power
ir-maps:
	@mkdir -p $(POWER_CHECKS)
	$(CHECK_PYTHON) scripts/ir_maps.py --level partition=$(PARTITION_SIGNOFF) --level resolver=$(RESOLVER_SIGNOFF) \
	  $(IR_SUM_LIMITS) --out $(POWER_CHECKS)

# Flat timing of the top with every partition copy, one corner a session
FLAT_CORNERS := SS FF
INSERTION_LIMIT := 590
SKEW_LIMIT := 100
FLAT_DATES := INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120 SEQ_220123
flat_libs = $(foreach vt,LVT RVT SLVT,$(foreach group_date,$(FLAT_DATES),\
  $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(word 1,$(subst _, ,$(group_date)))_$(vt)_$(1)_nldm_$(word 2,$(subst _, ,$(group_date))).lib*))) \
  $(SRAM_LIB)

# Folders holding each level's layout/final.v and parasitics/CORNER.spef, and the logs
FLAT_PARTITION = $(PARTITION_SIGNOFF)
FLAT_RESOLVER = $(RESOLVER_SIGNOFF)
FLAT_LOGS = $(POWER_CHECKS)

# The timer of the flat check: the layout tool's, which takes half a minute a corner, by default.
# FLAT_TIMER=$(FLAT_STA) times in OpenSTA, the timer that sign-off runs, in about six minutes.
FLAT_STA := sta -no_splash -exit
FLAT_TIMER ?= $(PNR)

# Time one corner; $(1) corner, $(2) log, $(3) extra constraints
flat_corner = { echo "flat timing: $(1), log in $(2)"; \
  CORNER=$(1) PARTITION_OUT=$(FLAT_PARTITION) RESOLVER_OUT=$(FLAT_RESOLVER) \
  LIBS='$(call flat_libs,$(1))' SDC=$(RESOLVER_SDC) EXTRA_SDC='$(3)' PARTITION_COPIES=8 SRAM=$(MACROS) \
  INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
  $(FLAT_TIMER) scripts/flat_timing.tcl > $(2) 2>&1; result=$$?; \
  grep "^flat timing" $(2); test $$result = 0; }

# Time every corner, going on past a failing one
flat_timing = @mkdir -p $(FLAT_LOGS); status=0; \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_corner,$(corner),$(FLAT_LOGS)/flat_timing_$(corner).log) || status=1;) \
  exit $$status

flat-timing: $(SRAM_LIB)
	$(flat_timing)

# Show that it fails with the first clock buffer of one partition slowed to 200 ps
flat-timing-bad: $(SRAM_LIB)
	@mkdir -p $(POWER_CHECKS)
	@! $(call flat_corner,SS,$(POWER_CHECKS)/flat_timing_bad_SS.log,tests/cases/flat_timing_late_partition.sdc)
	grep -q "FAIL.*skew" $(POWER_CHECKS)/flat_timing_bad_SS.log
	@echo "flat-timing-bad: failed on the late partition clock as it must"
