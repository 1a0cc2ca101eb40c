# Floorplan check of the narrow derivative

# The derivative's outline, from the specification's section on the narrow derivative: a square
# partition and a top within the cluster's slot, held in width and height, not in area alone
NARROW_PARTITION_CHECK_OPTIONS := --aspect 0.95 1.05
NARROW_RESOLVER_CHECK_OPTIONS := --die-max 450 250
NARROW_FLOORPLAN_BAD = $(NARROW_CHECKS)/floorplan

narrow_partition_floorplan_check = scripts/check_floorplan.py --level partition --settings $(NARROW_PARTITION_SETTINGS) \
  --floorplan $(NARROW_PARTITION)/1_floorplan.def --lef $(SRAM_LEF) --kit $(KIT_DIR) $(NARROW_PARTITION_CHECK_OPTIONS)
narrow_resolver_floorplan_check = scripts/check_floorplan.py --level resolver --settings $(NARROW_RESOLVER_SETTINGS) \
  --lef $(NARROW_PARTITION)/partition.lef --kit $(KIT_DIR) $(NARROW_RESOLVER_CHECK_OPTIONS)

# Run a check that must fail, and keep and show its report
define narrow_floorplan_failure
! $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

.PHONY: narrow-floorplan narrow-floorplan-partition narrow-floorplan-resolver
.PHONY: narrow-floorplan-bad narrow-floorplan-tall-bad narrow-floorplan-pin-bad narrow-floorplan-aspect-bad

narrow-floorplan: narrow-floorplan-partition narrow-floorplan-resolver

narrow-floorplan-partition: narrow-partition-place
	$(MAKE) $(narrow_partition_vars) PARTITION_CHECK_OPTIONS='$(NARROW_PARTITION_CHECK_OPTIONS)' partition-check

narrow-floorplan-resolver: narrow-resolver-place
	$(MAKE) $(narrow_resolver_vars) RESOLVER_CHECK_OPTIONS='$(NARROW_RESOLVER_CHECK_OPTIONS)' resolver-check

narrow-floorplan-bad: narrow-floorplan-tall-bad narrow-floorplan-pin-bad narrow-floorplan-aspect-bad

# The spine may grow to a die 249.48 um tall. One row more is over the slot, while the area
# (110,277 um2) still meets the goal, so the check must fail on the height alone.
narrow-floorplan-tall-bad: narrow-resolver-place
	mkdir -p $(NARROW_FLOORPLAN_BAD)
	tests/cases/bad_outline.py $(NARROW_RESOLVER)/9_placed.def $(NARROW_FLOORPLAN_BAD)/tall.def --height 250.02
	$(call narrow_floorplan_failure,$(narrow_resolver_floorplan_check) --placed $(NARROW_FLOORPLAN_BAD)/tall.def,$(NARROW_FLOORPLAN_BAD)/tall.log)
	grep -q "^FAIL outline: die .* x 250.020 um .*0.020 um taller than the slot" $(NARROW_FLOORPLAN_BAD)/tall.log
	grep -qx "check_floorplan: 1 failed" $(NARROW_FLOORPLAN_BAD)/tall.log
	@echo "narrow-floorplan-tall-bad: the check failed the top one row over the slot as it must"

# Show that the check fails on a top with an east pin 1 um inside the die
narrow-floorplan-pin-bad: narrow-resolver-place
	mkdir -p $(NARROW_FLOORPLAN_BAD)
	tests/cases/bad_outline.py $(NARROW_RESOLVER)/9_placed.def $(NARROW_FLOORPLAN_BAD)/pin.def --east-pin-inset 1
	$(call narrow_floorplan_failure,$(narrow_resolver_floorplan_check) --placed $(NARROW_FLOORPLAN_BAD)/pin.def,$(NARROW_FLOORPLAN_BAD)/pin.log)
	grep -q "^FAIL pin sides: .* on no edge, wants east" $(NARROW_FLOORPLAN_BAD)/pin.log
	grep -qx "check_floorplan: 1 failed" $(NARROW_FLOORPLAN_BAD)/pin.log
	@echo "narrow-floorplan-pin-bad: the check failed the east pin off its edge as it must"

# Show that the check fails on a partition 13 M5 steps wider than its own, aspect 1.052
narrow-floorplan-aspect-bad: narrow-partition-place
	mkdir -p $(NARROW_FLOORPLAN_BAD)
	tests/cases/bad_outline.py $(NARROW_PARTITION)/9_placed.def $(NARROW_FLOORPLAN_BAD)/wide.def --width 105.624
	$(call narrow_floorplan_failure,$(narrow_partition_floorplan_check) --placed $(NARROW_FLOORPLAN_BAD)/wide.def,$(NARROW_FLOORPLAN_BAD)/wide.log)
	grep -q "^FAIL outline: .*aspect 1.052 outside 0.95 to 1.05" $(NARROW_FLOORPLAN_BAD)/wide.log
	grep -qx "check_floorplan: 1 failed" $(NARROW_FLOORPLAN_BAD)/wide.log
	@echo "narrow-floorplan-aspect-bad: the check failed the wide partition as it must"
