# Release 1.4 checks

# The project's checks on both derivative levels: scan shift through every chain, Vt share of each
# level and of the whole block, equivalence of both derivative netlists with the patched RTL, flat
# timing at SS and FF with skew and insertion, the summed drop and each level's own share, SRAM
# power, drop maps and the four-state reset run on the patched RTL. The derivative runs at the
# released period with the released drop shares and SRAM power, so the release's limits stand
# (IR_LIMITS, SRAM_MW). The release's targets run in a make of their own with the derivative's
# folders and settings, so that no stage is remade.
narrow_check_vars = $(narrow_resolver_vars) CHECKS=$(NARROW_CHECKS) CHECK_STAGE=final \
  PARTITION_SIGNOFF=$(NARROW_PARTITION_SIGNOFF) RESOLVER_SIGNOFF=$(NARROW_RESOLVER_SIGNOFF)

.PHONY: narrow-signoff-checks narrow-scan narrow-vt-share narrow-equiv narrow-equiv-partition \
  narrow-equiv-resolver narrow-equiv-bad narrow-flat-timing narrow-ir-check narrow-sram-power-check narrow-ir-maps

narrow-scan:
	$(MAKE) $(narrow_check_vars) scan-partition scan-resolver
narrow-vt-share:
	$(MAKE) $(narrow_check_vars) vt-share
narrow-equiv: narrow-equiv-partition narrow-equiv-resolver
narrow-flat-timing:
	$(MAKE) $(narrow_check_vars) flat-timing
narrow-ir-check:
	$(MAKE) $(narrow_check_vars) ir-check
narrow-sram-power-check:
	$(MAKE) $(narrow_check_vars) sram-power-check
narrow-ir-maps:
	$(MAKE) $(narrow_check_vars) ir-maps

narrow-signoff-checks:
	$(MAKE) narrow-scan narrow-vt-share narrow-equiv eco-four-state
	$(MAKE) narrow-flat-timing narrow-ir-check narrow-sram-power-check narrow-ir-maps
	$(MAKE) narrow-clock-trunk

# The shape of the top's clock tree (the plan's section on clocking): from the clk port a trunk of
# repeaters along the spine, with one tap per partition column that feeds both of its partitions'
# clock pins and lies within the column. It reads the signed-off DEF and fails where the file is
# missing. The bad input moves the west column's tap into the third column.
NARROW_CLOCK_TRUNK_DEF ?= $(NARROW_RESOLVER)/final.def
NARROW_CLOCK_TRUNK_BAD := $(NARROW_CHECKS)/clock_trunk_bad
clock_trunk_run = scripts/clock_trunk.py --def $(1) --lef $(NARROW_PARTITION)/partition.lef

.PHONY: narrow-clock-trunk narrow-clock-trunk-bad
narrow-clock-trunk:
	@mkdir -p $(NARROW_CHECKS)
	$(call clock_trunk_run,$(NARROW_CLOCK_TRUNK_DEF)) > $(NARROW_CHECKS)/clock_trunk.log 2>&1; \
	  status=$$?; cat $(NARROW_CHECKS)/clock_trunk.log; exit $$status

narrow-clock-trunk-bad:
	@rm -rf $(NARROW_CLOCK_TRUNK_BAD) && mkdir -p $(NARROW_CLOCK_TRUNK_BAD)
	scripts/def_move_driver.py --def $(NARROW_CLOCK_TRUNK_DEF) --out $(NARROW_CLOCK_TRUNK_BAD)/moved_tap.def \
	  --pin u_partition0/clk --to 277.0 123.12
	! $(call clock_trunk_run,$(NARROW_CLOCK_TRUNK_BAD)/moved_tap.def) > $(NARROW_CLOCK_TRUNK_BAD)/check.log 2>&1
	grep -q "clock trunk: tap .* at (277.000, 123.120) lies outside the column x 5.616" $(NARROW_CLOCK_TRUNK_BAD)/check.log
	grep -q "clock trunk: FAIL" $(NARROW_CLOCK_TRUNK_BAD)/check.log
	@rm -f $(NARROW_CLOCK_TRUNK_BAD)/moved_tap.def
	@echo "narrow-clock-trunk-bad: a tap moved out of its column failed the check, as it must"

# Equivalence of the derivative partition, scan stitched, with the patched RTL
# Its layout starts from the ECO's synthesis, so the proof reads that synthesis's stage hints,
# not those of the layout's folder, which has none. The release's rule writes the netlist.
NARROW_PARTITION_CHECK_NETLIST = $(NARROW_CHECKS)/partition_final.v
narrow_partition_proof = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_scan.sh partition $(NARROW_PARTITION_CHECK_NETLIST) \
  $(1) $(ECO_PARTITION)/stages '$(PLACED_LIBS)' '$(MACROS)' $(2)

narrow-equiv-partition: $(SRAM_LIB)
	$(MAKE) $(narrow_check_vars) $(NARROW_PARTITION_CHECK_NETLIST)
	$(call narrow_partition_proof,$(NARROW_CHECKS)/equiv_partition_placed,$(ECO_PARTITION_RTL))

# Show that the proof fails against release 1.1's RTL, whose bank compare the patch replaces
narrow-equiv-bad: $(SRAM_LIB)
	$(MAKE) $(narrow_check_vars) $(NARROW_PARTITION_CHECK_NETLIST)
	! $(call narrow_partition_proof,$(NARROW_CHECKS)/equiv_bad,$(PARTITION_RTL)) > $(NARROW_CHECKS)/equiv_bad.log 2>&1
	@tail -5 $(NARROW_CHECKS)/equiv_bad.log
	grep -q "NOT-EQUIVALENT (exit 1)" $(NARROW_CHECKS)/equiv_bad/run.log
	@echo "narrow-equiv-bad: failed against release 1.1's RTL as it must"

# Equivalence of the derivative top's netlist, the released top synthesis, with the patched RTL
# The proof works in a copy of the netlist and its stage hints, so that the released proof of the
# same netlist against rtl/ (make equiv-resolver) keeps its folder.
NARROW_EQUIV_RESOLVER := $(NARROW_CHECKS)/equiv_resolver

$(NARROW_EQUIV_RESOLVER)/synth.v: $(NARROW_RESOLVER_NETLIST)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(dir $<)stages $(@D)/stages
	cp $< $@

narrow-equiv-resolver: private SYNTH_TOP := resolver
narrow-equiv-resolver: private SYNTH_OUT := $(NARROW_EQUIV_RESOLVER)
narrow-equiv-resolver: private SYNTH_RTL = $(ECO_RESOLVER_RTL)
narrow-equiv-resolver: private SYNTH_BLACKBOX := partition
narrow-equiv-resolver: private EQUIV_CLOCKS := clk pclk
narrow-equiv-resolver: $(NARROW_EQUIV_RESOLVER)/synth.v $(ECO_SRC)/applied.stamp $(SRAM_LIB)
	$(prove_equal)

# The square partition's longer paths beside release 1.2.2's: from the lanes' registers to the banks
# (their registers and SRAMs), from the SRAMs' read data to the drain registers, and each bank's
# loop (every path between its own registers and SRAM, through the compare), worst setup at
# SS and hold at FF on a sign-off run's netlist and extraction. PATH_GROUPS_SIGNOFF names the run's
# folder and PATH_GROUPS_INPUT_PS its input window (the constraints read it; no group starts at an
# input). A group that matches no cell or no path stops the target.
PATH_GROUPS_SIGNOFF ?= $(NARROW_PARTITION_SIGNOFF)
PATH_GROUPS_INPUT_PS ?= $(NARROW_INPUT_PS)
PATH_GROUPS_OUT ?= $(NARROW_CHECKS)/path_groups
PATH_GROUPS_LANES ?= g_lane*.u_lane.*
PATH_GROUPS := "lanes to banks|$(PATH_GROUPS_LANES)|g_bank*.u_bank.*" \
  "SRAM read data to drain|g_bank*.u_bank.u_sram.u_sram|u_output.drain_data*" \
  $(foreach bank,0 1 2 3,"bank loop $(bank)|g_bank[$(bank)].u_bank.*|g_bank[$(bank)].u_bank.*")
path_groups_run = mkdir -p $(PATH_GROUPS_OUT) && CORNER=$(1) SIGNOFF_OUT=$(PATH_GROUPS_SIGNOFF) \
  LIBS='$(call flat_libs,$(1))' SDC='$(PARTITION_SDC)' PARTITION_INPUT_PS=$(PATH_GROUPS_INPUT_PS) \
  GROUPS='$(PATH_GROUPS)' OUT=$(PATH_GROUPS_OUT)/$(1).tsv \
  $(HOTSPOT_STA) scripts/path_groups.tcl > $(PATH_GROUPS_OUT)/$(1).log 2>&1; \
  status=$$?; grep "path groups" $(PATH_GROUPS_OUT)/$(1).log; \
  if [ $$status -ne 0 ] || ! grep -q "path groups $(1): wrote" $(PATH_GROUPS_OUT)/$(1).log; then \
    tail -3 $(PATH_GROUPS_OUT)/$(1).log; exit 1; fi

.PHONY: path-groups path-groups-bad
path-groups: $(SRAM_LIB)
	@$(call path_groups_run,SS)
	@$(call path_groups_run,FF)

# Show the target stopping on a group whose cells do not exist
path-groups-bad: $(SRAM_LIB)
	! $(MAKE) -s path-groups PATH_GROUPS_LANES='g_lanes*.u_lane.*' PATH_GROUPS_OUT=$(NARROW_CHECKS)/path_groups_bad
	grep -q "path groups SS: FAIL, no cell matches g_lanes\*.u_lane.\*" $(NARROW_CHECKS)/path_groups_bad/SS.log
	@echo "path-groups-bad: stopped on a group that matches no cell, as it must"
