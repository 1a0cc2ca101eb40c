# Release 1.2 checks

.PHONY: eco-signoff-checks eco-scan-partition eco-scan-resolver eco-four-state eco-vt-share \
  eco-equiv-partition eco-equiv-partition-bad eco-flat-timing eco-flat-timing-layout \
  eco-ir-check eco-ir-maps eco-sram-power-check

ECO_CHECKS := $(ECO)/checks
ECO_PARTITION_LAYOUT ?= $(ECO_PARTITION)
ECO_RESOLVER_LAYOUT ?= $(ECO_RESOLVER)

# Every check of the ECO, the partition views' latency ahead of the top's timing
eco-signoff-checks:
	$(MAKE) eco-scan-partition eco-scan-resolver eco-four-state eco-vt-share eco-equiv-partition
	$(MAKE) eco-latency eco-top-kept eco-flat-timing eco-ir-check eco-sram-power-check eco-ir-maps

# Run a command and keep its printout; $(1) command, $(2) log
eco_logged = mkdir -p $(dir $(2)) && { $(1) 2>&1; echo $$? > $(2).rc; } | tee $(2); exit $$(cat $(2).rc)

# Netlists of the ECO layouts
# The layouts are read, never remade here, so that a check can't start an ECO stage. Each
# database's checksum is stamped, and a missing database stops the check.
ECO_PARTITION_NETLIST := $(ECO_CHECKS)/partition_final.v
ECO_RESOLVER_NETLIST := $(ECO_CHECKS)/resolver_final.v

# Write a database's netlist; $(1) database, $(2) netlist, $(3) log
eco_netlist = echo "eco checks: writing $(2) from $(1)"; \
  DB=$(1) NETLIST=$(2) $(PNR) scripts/write_netlist.tcl > $(3) 2>&1 || { rm -f $(2); tail -5 $(3); exit 1; }

$(ECO_CHECKS)/partition_final.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO_PARTITION_LAYOUT)/final.odb scripts/write_netlist.tcl

$(ECO_PARTITION_NETLIST): $(ECO_CHECKS)/partition_final.stamp
	@$(call eco_netlist,$(ECO_PARTITION_LAYOUT)/final.odb,$@,$(ECO_CHECKS)/partition_final.log)

$(ECO_CHECKS)/resolver_final.stamp: FORCE
	@scripts/stamp.sh $@ $(ECO_RESOLVER_LAYOUT)/final.odb scripts/write_netlist.tcl

$(ECO_RESOLVER_NETLIST): $(ECO_CHECKS)/resolver_final.stamp
	@$(call eco_netlist,$(ECO_RESOLVER_LAYOUT)/final.odb,$@,$(ECO_CHECKS)/resolver_final.log)

# Scan shift through every chain
# The ECO did not restitch the partition, so release 1.1's stitch logs still name its chains.
eco-scan-partition: $(ECO_PARTITION_NETLIST)
	@mkdir -p $(ECO_CHECKS)/scan_partition
	scripts/scan_bench.py --netlist $< --top partition --stitch-log $(PARTITION_STITCH_LOG) \
	  --out $(ECO_CHECKS)/scan_partition/bench.sv
	KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $(ECO_CHECKS)/scan_partition $(ECO_CHECKS)/scan_partition/bench.sv $<

eco-scan-resolver: $(ECO_RESOLVER_NETLIST) $(ECO_PARTITION_NETLIST)
	@mkdir -p $(ECO_CHECKS)/scan_resolver
	scripts/scan_bench.py --netlist $< --top resolver --stitch-log $(RESOLVER_STITCH_LOG) \
	  --partition-log $(PARTITION_STITCH_LOG) --out $(ECO_CHECKS)/scan_resolver/bench.sv
	KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $(ECO_CHECKS)/scan_resolver $(ECO_CHECKS)/scan_resolver/bench.sv $^

# No unknown control output after both resets, on the patched RTL and bench
eco-four-state: $(ECO_SRC)/applied.stamp
	tools/four_state.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/four_state $(ECO_SRC)/tb

# Threshold voltage shares, the ECO partition counted eight times
eco-vt-share:
	@$(call eco_logged,scripts/vt_share.py $(ECO_PARTITION_LAYOUT)/final.def:8 $(ECO_RESOLVER_LAYOUT)/final.def,\
	  $(ECO_CHECKS)/vt_share.log)

# Equivalence of the ECO partition, scan stitched, with the patched RTL
eco-equiv-partition: $(ECO_PARTITION_NETLIST) $(ECO_PARTITION)/synth.v $(SRAM_LIB)
	EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_scan.sh partition $< $(ECO_CHECKS)/equiv_partition \
	  $(ECO_PARTITION)/stages '$(PLACED_LIBS)' '$(MACROS)' $(ECO_PARTITION_RTL)

# Show that the proof fails on release 1.1's routed partition, which keeps the old compare
eco-equiv-partition-bad:
	@mkdir -p $(ECO_CHECKS)/equiv_bad
	! $(MAKE) -s ECO_PARTITION_LAYOUT=$(PARTITION) ECO_CHECKS=$(ECO_CHECKS)/equiv_bad eco-equiv-partition \
	  > $(ECO_CHECKS)/equiv_bad/make.log 2>&1
	@tail -5 $(ECO_CHECKS)/equiv_bad/make.log
	grep -q "NOT-EQUIVALENT (exit 1)" $(ECO_CHECKS)/equiv_bad/equiv_partition/run.log
	@echo "eco-equiv-partition-bad: failed on release 1.1's partition as it must"

# Flat timing with the ECO partition behind every instance, from the sign-off runs as in release 1.1
eco-flat-timing: FLAT_PARTITION = $(ECO_PARTITION_SIGNOFF)
eco-flat-timing: FLAT_RESOLVER = $(ECO_RESOLVER_SIGNOFF)
eco-flat-timing: FLAT_LOGS = $(ECO_CHECKS)/power
eco-flat-timing: $(SRAM_LIB)
	$(flat_timing)

# Flat timing on the ECO layouts' own netlists and extraction, before the sign-off runs exist
# The flow's extraction differs from sign-off's, which moved release 1.1's flat hold by up to 11 ps,
# so only eco-flat-timing's figures count. One extraction stands for both corners, as in the flow.
# Link each netlist and extraction into the folder shape of a sign-off run.
eco_flat_folder = test -f $(2) || { echo "eco flat timing: FAIL, missing $(2)"; exit 1; }; \
  rm -rf $(3) && mkdir -p $(3)/layout $(3)/parasitics && \
  ln -s $(abspath $(1)) $(3)/layout/final.v && \
  $(foreach corner,$(FLAT_CORNERS),ln -s $(abspath $(2)) $(3)/parasitics/$(corner).spef &&) \
  echo "eco flat timing: $(3) holds $(1) and $(2)"

eco-flat-timing-layout: FLAT_PARTITION = $(ECO_CHECKS)/flat_timing_layout/partition
eco-flat-timing-layout: FLAT_RESOLVER = $(ECO_CHECKS)/flat_timing_layout/resolver
eco-flat-timing-layout: FLAT_LOGS = $(ECO_CHECKS)/flat_timing_layout
eco-flat-timing-layout: $(ECO_PARTITION_NETLIST) $(ECO_RESOLVER_NETLIST) $(SRAM_LIB)
	@$(call eco_flat_folder,$(ECO_PARTITION_NETLIST),$(ECO_PARTITION_LAYOUT)/final.spef,$(FLAT_PARTITION))
	@$(call eco_flat_folder,$(ECO_RESOLVER_NETLIST),$(ECO_RESOLVER_LAYOUT)/final.spef,$(FLAT_RESOLVER))
	$(flat_timing)

# Drop, SRAM power and drop maps from the ECO sign-off runs
eco-ir-check:
	@$(call eco_logged,$(CHECK_PYTHON) scripts/ir_check.py --partition $(ECO_PARTITION_SIGNOFF) \
	  --resolver $(ECO_RESOLVER_SIGNOFF) $(IR_LIMITS),$(ECO_CHECKS)/ir_check.log)

eco-sram-power-check:
	@$(call eco_logged,$(CHECK_PYTHON) scripts/sram_power.py --report $(ECO_PARTITION_SIGNOFF) --macro $(MACROS) \
	  --mw $(SRAM_MW) --count $(PARTITION_SRAMS),$(ECO_CHECKS)/sram_power.log)

eco-ir-maps:
	@mkdir -p $(ECO_CHECKS)/power
	$(CHECK_PYTHON) scripts/ir_maps.py --level partition=$(ECO_PARTITION_SIGNOFF) --level resolver=$(ECO_RESOLVER_SIGNOFF) \
	  $(IR_SUM_LIMITS) --out $(ECO_CHECKS)/power

# Release 1.2.2: the top's slack at each partition pin, on its sign-off run, with the ECO
# partition's views made from the flow's extraction (those of release 1.2.1, R18) beside those
# made from the partition's sign-off extraction. Setup at SS and hold at FF, in each mode.
.PHONY: eco-view-shift eco-view-shift-bad
ECO_FLOW_VIEWS := $(ECO)/flow_views
VIEW_SHIFT := $(ECO_CHECKS)/view_shift
VIEW_SHIFT_MODES := func shift
view_shift_sdc = constraints/resolver_$(1).sdc

$(ECO_FLOW_VIEWS)/final.odb: $(ECO_PARTITION)/final.odb
	@mkdir -p $(@D) && ln -sfn $(abspath $<) $@
$(ECO_FLOW_VIEWS)/final.spef: $(ECO_PARTITION)/final.odb
	@mkdir -p $(@D) && ln -sfn $(abspath $(ECO_PARTITION)/final.spef) $@
$(ECO_FLOW_VIEWS)/partition_ss.lib $(ECO_FLOW_VIEWS)/partition_tt.lib $(ECO_FLOW_VIEWS)/partition_ff.lib: \
  $(ECO_FLOW_VIEWS)/final.spef
$(eval $(call partition_views,$(ECO_FLOW_VIEWS),flow/partition/settings.tcl,$(PNR_HOOKS),))

# $(1) corner, $(2) mode, $(3) views folder, $(4) file
view_slack = CORNER=$(1) MODE=$(2) LIBS='$(call flat_libs,$(1))' \
  PARTITION_LIB=$(3)/partition_$(shell echo $(1) | tr A-Z a-z).lib TOP_OUT=$(ECO_RESOLVER_SIGNOFF) \
  SDC=$(call view_shift_sdc,$(2)) SLACK_OUT=$(4) $(PNR) scripts/view_slack.tcl > $(4).log 2>&1 \
  || { tail -5 $(4).log; exit 1; }; grep "^view slack" $(4).log

view_shift_pairs = $(foreach mode,$(VIEW_SHIFT_MODES),$(foreach corner,SS FF,\
  --pair $(mode)/$(corner)=$(VIEW_SHIFT)/flow_$(mode)_$(corner).tsv,$(VIEW_SHIFT)/signoff_$(mode)_$(corner).tsv))

eco-view-shift: $(addprefix $(ECO_FLOW_VIEWS)/,partition_ss.lib partition_ff.lib) \
  $(addprefix $(ECO_PARTITION)/,partition_ss.lib partition_ff.lib) $(SRAM_LIB)
	@test -s $(ECO_RESOLVER_SIGNOFF)/report.json || { echo "view shift: FAIL, no sign-off run $(ECO_RESOLVER_SIGNOFF)"; exit 1; }
	@mkdir -p $(VIEW_SHIFT)
	@$(foreach mode,$(VIEW_SHIFT_MODES),$(foreach corner,SS FF,\
	  $(call view_slack,$(corner),$(mode),$(ECO_FLOW_VIEWS),$(VIEW_SHIFT)/flow_$(mode)_$(corner).tsv) && \
	  $(call view_slack,$(corner),$(mode),$(ECO_PARTITION),$(VIEW_SHIFT)/signoff_$(mode)_$(corner).tsv) &&)) true
	scripts/view_shift.py --count 10 $(view_shift_pairs) | tee $(VIEW_SHIFT)/view_shift.txt

# Show that the comparison stops on a slack file that lacks one pin of the other
eco-view-shift-bad: eco-view-shift
	@mkdir -p $(VIEW_SHIFT)/bad
	sed '3d' $(VIEW_SHIFT)/signoff_func_SS.tsv > $(VIEW_SHIFT)/bad/signoff_func_SS.tsv
	! scripts/view_shift.py --pair func/SS=$(VIEW_SHIFT)/flow_func_SS.tsv,$(VIEW_SHIFT)/bad/signoff_func_SS.tsv \
	  > $(VIEW_SHIFT)/bad/view_shift.log
	@cat $(VIEW_SHIFT)/bad/view_shift.log
	grep -q "view shift: FAIL, func/SS: 1 pins are timed with one set of views only" $(VIEW_SHIFT)/bad/view_shift.log
	@echo "eco-view-shift-bad: the comparison stopped on the missing pin as it must"

# The top's sign-off timing with the flow's views of the ECO partition, as R18 timed it: a copy
# of the top's configuration, written here, that names those views instead, run for its slack
# check alone with a folder of its own. The copy keeps every other file and limit.
ECO_FLOW_VIEWS_CONFIG := $(VIEW_SHIFT)/resolver_eco_flow_views.toml
.PHONY: eco-flow-views-timing
eco-flow-views-timing: $(addprefix $(ECO_FLOW_VIEWS)/,partition_ss.lib partition_tt.lib partition_ff.lib)
	@mkdir -p $(VIEW_SHIFT)
	sed 's#"$(ECO_PARTITION)/partition_\(ss\|tt\|ff\)\.lib"#"$(ECO_FLOW_VIEWS)/partition_\1.lib"#g' \
	  signoff/resolver_eco.toml > $(ECO_FLOW_VIEWS_CONFIG)
	test $$(grep -o '"$(ECO_FLOW_VIEWS)/partition_[a-z]*\.lib"' $(ECO_FLOW_VIEWS_CONFIG) | wc -l) = 3 \
	  || { echo "eco-flow-views-timing: FAIL, the copy does not name the three flow views"; exit 1; }
	signoff run $(ECO_FLOW_VIEWS_CONFIG) --only slack --out $(VIEW_SHIFT)/flow_views_signoff
