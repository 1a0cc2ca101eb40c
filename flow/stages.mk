# Floorplan to placement

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_LEF ?= $(KIT_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= build/srams/fakeregfile_128x64.lib
PARTITION_SDC ?= constraints/partition_func.sdc constraints/partition_drivers.sdc
RESOLVER_SDC ?= constraints/resolver_func.sdc
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_HOOKS ?= tools/hooks
PARTITION_VIEW_SDC ?= constraints/partition_func.sdc

PARTITION ?= build/partition
RESOLVER ?= build/resolver
PARTITION_NETLIST ?= $(PARTITION)/synth.v
RESOLVER_NETLIST ?= $(RESOLVER)/synth.v
COMMON := flow/common.tcl scripts/stamp.sh

# Run a stage script and keep its log; $(1) script, $(2) log
run_stage = mkdir -p $(dir $(2)) && { $(PNR) $(1) 2>&1; echo $$? > $(2).rc; } | tee $(2); exit $$(cat $(2).rc)

# Stage rule: $(1) level folder, $(2) stage, $(3) script, $(4) stage before, $(5) other inputs.
# The stamp holds the inputs' checksums, so a stage runs again only when their content changes.
define stage
$(1)/$(2).stamp: FORCE $(if $(4),$(1)/$(4).odb) $(5)
	@scripts/stamp.sh $$@ $(3) $(COMMON) $(if $(4),$(1)/$(4).odb) $(5)

$(1)/$(2).odb: $(1)/$(2).stamp $(if $(4),$(1)/$(4).odb) $(5)
	$$(call run_stage,$(3),$(1)/logs/$(2).log)
endef

# Partition
partition_inputs := flow/partition/settings.tcl $(PARTITION_SDC) $(SRAM_LIB)

$(PARTITION)/%: export KIT_DIR := $(KIT_DIR)
$(PARTITION)/%: export BUILD_DIR := $(PARTITION)
$(PARTITION)/%: export NETLIST := $(PARTITION_NETLIST)
$(PARTITION)/%: export SDC := $(PARTITION_SDC)
$(PARTITION)/%: export MACRO_LEFS := $(SRAM_LEF)
$(PARTITION)/%: export MACRO_LIBS := $(SRAM_LIB)
$(PARTITION)/%: export SETTINGS := flow/partition/settings.tcl
$(PARTITION)/6_scan_swap.odb: export STAGE_IN := 5_grid
$(PARTITION)/6_scan_swap.odb: export STAGE_OUT := 6_scan_swap
$(PARTITION)/7_global_place.odb: export STAGE_IN := 6_scan_swap
$(PARTITION)/7_global_place.odb: export STAGE_OUT := 7_global_place
$(PARTITION)/8_scan_stitch.odb: export STAGE_IN := 7_global_place
$(PARTITION)/8_scan_stitch.odb: export STAGE_OUT := 8_scan_stitch
$(PARTITION)/9_placed.odb: export STAGE_IN := 8_scan_stitch
$(PARTITION)/9_placed.odb: export STAGE_OUT := 9_placed

$(eval $(call stage,$(PARTITION),1_floorplan,flow/partition/floorplan.tcl,,$(partition_inputs) $(PARTITION_NETLIST)))
$(eval $(call stage,$(PARTITION),2_macros,flow/partition/macros.tcl,1_floorplan,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),3_pins,flow/partition/pins.tcl,2_macros,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),4_taps,flow/partition/taps.tcl,3_pins,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),5_grid,flow/partition/grid.tcl,4_taps,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),6_scan_swap,flow/scan_swap.tcl,5_grid,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),7_global_place,flow/global_place.tcl,6_scan_swap,$(partition_inputs)))
$(eval $(call stage,$(PARTITION),8_scan_stitch,flow/scan_stitch.tcl,7_global_place,flow/partition/settings.tcl))
$(eval $(call stage,$(PARTITION),9_placed,flow/place.tcl,8_scan_stitch,$(partition_inputs)))

# Clock tree to final layout
backend_inputs := $(partition_inputs) flow/backend.tcl $(wildcard $(PNR_HOOKS)/*.tcl)

$(PARTITION)/%: export PNR_HOOKS := $(PNR_HOOKS)
$(PARTITION)/%: export STAGE_THREADS := $(PNR_THREADS)
$(PARTITION)/10_cts.odb: export STAGE_IN := 9_placed
$(PARTITION)/10_cts.odb: export STAGE_OUT := 10_cts
$(PARTITION)/11_global_route.odb: export STAGE_IN := 10_cts
$(PARTITION)/11_global_route.odb: export STAGE_OUT := 11_global_route
$(PARTITION)/12_route.odb: export STAGE_IN := 11_global_route
$(PARTITION)/12_route.odb: export STAGE_OUT := 12_route
$(PARTITION)/13_eco.odb: export STAGE_IN := 12_route
$(PARTITION)/13_eco.odb: export STAGE_OUT := 13_eco
$(PARTITION)/final.odb: export STAGE_IN := 13_eco
$(PARTITION)/final.odb: export STAGE_OUT := final

$(eval $(call stage,$(PARTITION),10_cts,flow/cts.tcl,9_placed,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),11_global_route,flow/global_route.tcl,10_cts,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),12_route,flow/route.tcl,11_global_route,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),13_eco,flow/eco.tcl,12_route,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),final,flow/final.tcl,13_eco,$(backend_inputs)))

$(PARTITION)/final.def: $(PARTITION)/final.odb

$(PARTITION)/final.gds: $(PARTITION)/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PARTITION)/final.def --out $@ --kit $(KIT_DIR) \
	  --lef $(SRAM_LEF) --allow-empty 'fakeregfile_*'

$(PARTITION)/final.png: $(PARTITION)/final.odb flow/picture.tcl
	DEF=$(PARTITION)/final.def PICTURE=$@ RESOLUTION=0.1 $(PICTURE_TOOL) flow/picture.tcl

# Hand-off views of the routed partition, each timing view in a session of its own corner.
# The slow-corner session also writes the abstract.
view_inputs := $(PARTITION)/final.odb flow/partition/views.tcl flow/backend.tcl $(PARTITION_VIEW_SDC)

$(PARTITION)/partition_ss.lib: export VIEW_CORNER := ss
$(PARTITION)/partition_tt.lib: export VIEW_CORNER := tt
$(PARTITION)/partition_ff.lib: export VIEW_CORNER := ff

$(PARTITION)/partition_%.lib: $(view_inputs)
	$(call run_stage,flow/partition/views.tcl,$(PARTITION)/logs/views_$*.log)

$(PARTITION)/partition.lef: $(PARTITION)/partition_ss.lib

# Early views from the placed partition, for a top floorplan ahead of routing
$(PARTITION)/early/%: export VIEW_DIR := $(PARTITION)/early

$(PARTITION)/early/partition.lef $(PARTITION)/early/partition_ss.lib &: $(PARTITION)/9_placed.odb flow/partition/abstract.tcl
	$(call run_stage,flow/partition/abstract.tcl,$(PARTITION)/logs/abstract.log)

$(PARTITION)/placed.png: $(PARTITION)/9_placed.odb flow/picture.tcl
	DEF=$(PARTITION)/9_placed.def PICTURE=$@ RESOLUTION=0.1 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: partition-floorplan partition-global-place partition-place partition-abstract partition-check partition-check-bad FORCE
.PHONY: partition-cts partition-global-route partition-route partition-eco partition-final partition-gds partition-views
.PHONY: partition-early-abstract
partition-floorplan: $(PARTITION)/5_grid.odb
partition-global-place: $(PARTITION)/7_global_place.odb
partition-place: $(PARTITION)/9_placed.odb $(PARTITION)/placed.png
partition-cts: $(PARTITION)/10_cts.odb
partition-global-route: $(PARTITION)/11_global_route.odb
partition-route: $(PARTITION)/12_route.odb
partition-eco: $(PARTITION)/13_eco.odb
partition-final: $(PARTITION)/final.odb $(PARTITION)/final.png
partition-gds: $(PARTITION)/final.gds
partition-views: $(PARTITION)/partition.lef $(PARTITION)/partition_ss.lib $(PARTITION)/partition_tt.lib $(PARTITION)/partition_ff.lib
partition-abstract: partition-views
partition-early-abstract: $(PARTITION)/early/partition.lef
FORCE:

partition-check: $(PARTITION)/9_placed.odb
	scripts/check_floorplan.py --level partition --settings flow/partition/settings.tcl \
	  --floorplan $(PARTITION)/1_floorplan.def --placed $(PARTITION)/9_placed.def --lef $(SRAM_LEF) --kit $(KIT_DIR)

# Top
resolver_inputs := flow/resolver/settings.tcl $(RESOLVER_SDC) $(PARTITION)/partition.lef $(PARTITION)/partition_ss.lib

$(RESOLVER)/%: export KIT_DIR := $(KIT_DIR)
$(RESOLVER)/%: export BUILD_DIR := $(RESOLVER)
$(RESOLVER)/%: export NETLIST := $(RESOLVER_NETLIST)
$(RESOLVER)/%: export SDC := $(RESOLVER_SDC)
$(RESOLVER)/%: export MACRO_LEFS := $(PARTITION)/partition.lef
$(RESOLVER)/%: export MACRO_LIBS := $(PARTITION)/partition_ss.lib
$(RESOLVER)/%: export SETTINGS := flow/resolver/settings.tcl
$(RESOLVER)/6_scan_swap.odb: export STAGE_IN := 5_grid
$(RESOLVER)/6_scan_swap.odb: export STAGE_OUT := 6_scan_swap
$(RESOLVER)/7_global_place.odb: export STAGE_IN := 6_scan_swap
$(RESOLVER)/7_global_place.odb: export STAGE_OUT := 7_global_place
$(RESOLVER)/8_scan_stitch.odb: export STAGE_IN := 7_global_place
$(RESOLVER)/8_scan_stitch.odb: export STAGE_OUT := 8_scan_stitch
$(RESOLVER)/9_placed.odb: export STAGE_IN := 8_scan_stitch
$(RESOLVER)/9_placed.odb: export STAGE_OUT := 9_placed

$(eval $(call stage,$(RESOLVER),1_floorplan,flow/resolver/floorplan.tcl,,$(resolver_inputs) $(RESOLVER_NETLIST)))
$(eval $(call stage,$(RESOLVER),2_macros,flow/resolver/macros.tcl,1_floorplan,flow/resolver/settings.tcl))
$(eval $(call stage,$(RESOLVER),3_pins,flow/resolver/pins.tcl,2_macros,flow/resolver/settings.tcl))
$(eval $(call stage,$(RESOLVER),5_grid,flow/resolver/grid.tcl,3_pins,flow/resolver/settings.tcl))
$(eval $(call stage,$(RESOLVER),6_scan_swap,flow/scan_swap.tcl,5_grid,flow/resolver/settings.tcl))
$(eval $(call stage,$(RESOLVER),7_global_place,flow/global_place.tcl,6_scan_swap,$(resolver_inputs)))
$(eval $(call stage,$(RESOLVER),8_scan_stitch,flow/scan_stitch.tcl,7_global_place,flow/resolver/settings.tcl))
$(eval $(call stage,$(RESOLVER),9_placed,flow/place.tcl,8_scan_stitch,$(resolver_inputs)))

$(RESOLVER)/power_sources.toml: $(RESOLVER)/5_grid.odb flow/resolver/bumps.tcl
	$(call run_stage,flow/resolver/bumps.tcl,$(RESOLVER)/logs/bumps.log)

$(RESOLVER)/placed.png: $(RESOLVER)/9_placed.odb flow/picture.tcl
	DEF=$(RESOLVER)/9_placed.def PICTURE=$@ RESOLUTION=0.4 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: resolver-floorplan resolver-place resolver-bumps resolver-check
resolver-floorplan: $(RESOLVER)/5_grid.odb
resolver-place: $(RESOLVER)/9_placed.odb $(RESOLVER)/placed.png
resolver-bumps: $(RESOLVER)/power_sources.toml

resolver-check: $(RESOLVER)/9_placed.odb
	scripts/check_floorplan.py --level resolver --settings flow/resolver/settings.tcl \
	  --placed $(RESOLVER)/9_placed.def --lef $(PARTITION)/partition.lef --kit $(KIT_DIR)

# Show that the check fails on a placed partition with a turned SRAM, a pin on M4 and a cut chain
partition-check-bad: $(PARTITION)/9_placed.odb
	tests/cases/bad_floorplan.py $(PARTITION)/9_placed.def $(PARTITION)/bad_placed.def
	! scripts/check_floorplan.py --level partition --settings flow/partition/settings.tcl \
	  --floorplan $(PARTITION)/1_floorplan.def --placed $(PARTITION)/bad_placed.def --lef $(SRAM_LEF) --kit $(KIT_DIR)
	@echo "check_floorplan: failed on the bad input as it must"
