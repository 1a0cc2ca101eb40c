# Project checks

CHECKS := build/checks
.PHONY: checks checks-bad scan-partition scan-resolver scan-partition-bad scan-resolver-bad \
  four-state four-state-bad vt-share vt-share-bad equiv-partition-placed equiv-partition-placed-bad

checks: scan-partition scan-resolver four-state vt-share equiv-partition-placed
checks-bad: scan-partition-bad scan-resolver-bad four-state-bad vt-share-bad equiv-partition-placed-bad \
  partition-check-bad resolver-route-check-bad resolver-drivers-bad gds-merge-bad ir-check-bad \
  sram-power-check-bad flat-timing-bad handoff-bad activity-bad pin-table-bad hotspots-bad \
  cell-groups-bad resolver-pins-bad eco-sources-bad eco-locate-bad eco-latency-bad eco-top-kept-bad eco-equiv-partition-bad \
  handoff-eco-bad eco-view-shift-bad grade-correlation-bad grade-pins-bad handoff-grade-bad grade-sources-bad grade-sweep-bad \
  narrow-pins-bad narrow-floorplan-bad narrow-equiv-bad handoff-narrow-bad path-groups-bad \
  narrow-clock-trunk-bad crossing-tests-bad

# Netlists of the placed databases, or of a later stage given as CHECK_STAGE
CHECK_STAGE ?= 9_placed
PARTITION_CHECK_NETLIST = $(CHECKS)/partition_$(CHECK_STAGE).v
RESOLVER_CHECK_NETLIST = $(CHECKS)/resolver_$(CHECK_STAGE).v

$(PARTITION_CHECK_NETLIST): $(PARTITION)/$(CHECK_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(CHECKS)
	DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(CHECKS)/partition_$(CHECK_STAGE).log 2>&1 \
	  || { tail -5 $(CHECKS)/partition_$(CHECK_STAGE).log; exit 1; }

$(RESOLVER_CHECK_NETLIST): $(RESOLVER)/$(CHECK_STAGE).odb scripts/write_netlist.tcl
	@mkdir -p $(CHECKS)
	DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(CHECKS)/resolver_$(CHECK_STAGE).log 2>&1 \
	  || { tail -5 $(CHECKS)/resolver_$(CHECK_STAGE).log; exit 1; }

# Scan shift through every chain
# The top runs with the placed partition netlist behind each of its eight instances,
# so the partitions' chains are shifted through the top's ports 6N to 6N+5.
PARTITION_STITCH_LOG := $(PARTITION)/logs/8_scan_stitch.log
RESOLVER_STITCH_LOG := $(RESOLVER)/logs/8_scan_stitch.log

scan-partition: $(PARTITION_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/scan_partition
	scripts/scan_bench.py --netlist $< --top partition --stitch-log $(PARTITION_STITCH_LOG) \
	  --out $(CHECKS)/scan_partition/bench.sv
	KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $(CHECKS)/scan_partition $(CHECKS)/scan_partition/bench.sv $<

scan-resolver: $(RESOLVER_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/scan_resolver
	scripts/scan_bench.py --netlist $< --top resolver --stitch-log $(RESOLVER_STITCH_LOG) \
	  --partition-log $(PARTITION_STITCH_LOG) --out $(CHECKS)/scan_resolver/bench.sv
	KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $(CHECKS)/scan_resolver $(CHECKS)/scan_resolver/bench.sv $^

# Show that the shift fails with a cut link or two swapped links
scan-partition-bad: $(PARTITION_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/scan_partition_bad
	@for mode in cut swap; do \
	  bad=$(CHECKS)/scan_partition_bad/$$mode; mkdir -p $$bad; \
	  tests/cases/scan_chain_break.py --mode $$mode $< $$bad/partition.v || exit 1; \
	  scripts/scan_bench.py --netlist $$bad/partition.v --top partition \
	    --stitch-log $(PARTITION_STITCH_LOG) --out $$bad/bench.sv || exit 1; \
	  if KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $$bad $$bad/bench.sv $$bad/partition.v; then \
	    echo "scan-partition-bad: the $$mode netlist passed"; exit 1; \
	  fi; \
	  grep -q "SCAN SHIFT FAIL" $$bad/scan.log || exit 1; \
	  echo "scan-partition-bad: failed on the $$mode netlist as it must"; \
	done

scan-resolver-bad: $(RESOLVER_CHECK_NETLIST) $(PARTITION_CHECK_NETLIST)
	@mkdir -p $(CHECKS)/scan_resolver_bad
	tests/cases/scan_chain_break.py --mode swap $< $(CHECKS)/scan_resolver_bad/resolver.v
	scripts/scan_bench.py --netlist $(CHECKS)/scan_resolver_bad/resolver.v --top resolver \
	  --stitch-log $(RESOLVER_STITCH_LOG) --partition-log $(PARTITION_STITCH_LOG) \
	  --out $(CHECKS)/scan_resolver_bad/bench.sv
	! KIT_DIR=$(KIT_DIR) tools/scan_sim.sh $(CHECKS)/scan_resolver_bad $(CHECKS)/scan_resolver_bad/bench.sv \
	  $(CHECKS)/scan_resolver_bad/resolver.v $(PARTITION_CHECK_NETLIST)
	grep -q "SCAN SHIFT FAIL" $(CHECKS)/scan_resolver_bad/scan.log
	@echo "scan-resolver-bad: failed on the swapped netlist as it must"

# No unknown control output after both resets, on the RTL
four-state:
	tools/four_state.sh rtl $(CHECKS)/four_state

# Show that it fails when one control register has no reset
four-state-bad:
	rm -rf $(CHECKS)/four_state_bad
	mkdir -p $(CHECKS)/four_state_bad
	cp -r rtl $(CHECKS)/four_state_bad/rtl
	patch -s -d $(CHECKS)/four_state_bad -p1 < tests/cases/four_state_no_reset.patch
	! tools/four_state.sh $(CHECKS)/four_state_bad/rtl $(CHECKS)/four_state_bad
	grep -q "apb_pslverr is x" $(CHECKS)/four_state_bad/reset_apb.log
	@echo "four-state-bad: failed on the RTL without the reset as it must"

# Threshold voltage shares of both levels, the design counting eight partitions
vt-share: $(PARTITION)/$(CHECK_STAGE).odb $(RESOLVER)/$(CHECK_STAGE).odb
	scripts/vt_share.py $(PARTITION)/$(CHECK_STAGE).def:8 $(RESOLVER)/$(CHECK_STAGE).def

vt-share-bad:
	@mkdir -p $(CHECKS)
	! scripts/vt_share.py tests/cases/vt_share_slvt.v > $(CHECKS)/vt_share_bad.log
	@cat $(CHECKS)/vt_share_bad.log
	grep -q "SLVT .* is over" $(CHECKS)/vt_share_bad.log
	@echo "vt-share-bad: failed on the SLVT-heavy netlist as it must"

# Equivalence of the placed, scan-stitched partition with its RTL
# SLVT views are read too, so that a cell from any threshold can be compared.
PLACED_LIBS = $(SLOW_LIBS) $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_SLVT_,$(lib)))) $(SRAM_LIB)

equiv-partition-placed: $(PARTITION_CHECK_NETLIST) $(SRAM_LIB)
	EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_scan.sh partition $< $(CHECKS)/equiv_partition_placed \
	  $(PARTITION)/stages '$(PLACED_LIBS)' '$(MACROS)' $(PARTITION_RTL)

# Show that it fails with one gate changed
equiv-partition-placed-bad: $(PARTITION_CHECK_NETLIST) $(SRAM_LIB)
	@mkdir -p $(CHECKS)/equiv_bad
	tests/cases/gate_change.py $< $(CHECKS)/equiv_bad/partition.v
	! EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_scan.sh partition $(CHECKS)/equiv_bad/partition.v \
	  $(CHECKS)/equiv_partition_placed_bad $(PARTITION)/stages '$(PLACED_LIBS)' '$(MACROS)' $(PARTITION_RTL)
	grep -q "NOT-EQUIVALENT (exit 1)" $(CHECKS)/equiv_partition_placed_bad/run.log
	@echo "equiv-partition-placed-bad: failed on the changed netlist as it must"

# Placed cells of each level by net group, kind and the stage that added them
CELLS := build/cells
CELL_STAGES := 6_scan_swap 7_global_place 8_scan_stitch 9_placed 10_cts 11_global_route 12_route 13_eco final
.PHONY: cell-groups cell-groups-bad

cell-groups: $(CELLS)/partition.txt $(CELLS)/resolver.txt

$(CELLS)/partition.txt: $(PARTITION)/final.odb scripts/cell_groups.tcl scripts/cell_stages.py
	@mkdir -p $(CELLS)
	scripts/cell_stages.py --out $(CELLS)/partition_stages.txt $(foreach s,$(CELL_STAGES),$(s)=$(PARTITION)/$(s).def)
	DB=$< LEVEL=partition STAGES=$(CELLS)/partition_stages.txt $(PNR) scripts/cell_groups.tcl > $(CELLS)/partition.log 2>&1 \
	  || { tail -5 $(CELLS)/partition.log; exit 1; }
	grep "^cells:\|^area:\|^stages:" $(CELLS)/partition.log > $@
	@cat $@

$(CELLS)/resolver.txt: $(RESOLVER)/final.odb scripts/cell_groups.tcl scripts/cell_stages.py
	@mkdir -p $(CELLS)
	scripts/cell_stages.py --out $(CELLS)/resolver_stages.txt $(foreach s,$(CELL_STAGES),$(s)=$(RESOLVER)/$(s).def)
	DB=$< LEVEL=resolver STAGES=$(CELLS)/resolver_stages.txt $(PNR) scripts/cell_groups.tcl > $(CELLS)/resolver.log 2>&1 \
	  || { tail -5 $(CELLS)/resolver.log; exit 1; }
	grep "^cells:\|^area:\|^stages:" $(CELLS)/resolver.log > $@
	@cat $@

# Show that the stage list stops on a DEF without components, and the count on a cell that the
# stage list does not name
cell-groups-bad: $(PARTITION)/final.odb
	@mkdir -p $(CELLS)/bad
	sed '/^COMPONENTS/,/^END COMPONENTS/d' $(PARTITION)/final.def > $(CELLS)/bad/no_components.def
	! scripts/cell_stages.py --out $(CELLS)/bad/stages.txt 6_scan_swap=$(PARTITION)/6_scan_swap.def \
	  final=$(CELLS)/bad/no_components.def 2> $(CELLS)/bad/stages.log
	grep -q "has no COMPONENTS section" $(CELLS)/bad/stages.log
	printf '# stages 6_scan_swap\n' > $(CELLS)/bad/empty_stages.txt
	! DB=$< LEVEL=partition STAGES=$(CELLS)/bad/empty_stages.txt $(PNR) scripts/cell_groups.tcl > $(CELLS)/bad/groups.log 2>&1
	grep -q "ERROR: the stage file does not name" $(CELLS)/bad/groups.log
	@echo "cell-groups-bad: both stopped on their bad inputs as they must"
