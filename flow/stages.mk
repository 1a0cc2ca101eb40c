# Floorplan to placement

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_LEF ?= $(KIT_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= build/srams/fakeregfile_128x64.lib
PARTITION_SDC ?= constraints/partition_func.sdc constraints/partition_drivers.sdc
RESOLVER_SDC ?= constraints/resolver_func.sdc
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4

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

$(PARTITION)/partition.lef $(PARTITION)/partition_ss.lib &: $(PARTITION)/9_placed.odb flow/partition/abstract.tcl
	$(call run_stage,flow/partition/abstract.tcl,$(PARTITION)/logs/abstract.log)

$(PARTITION)/placed.png: $(PARTITION)/9_placed.odb flow/picture.tcl
	DEF=$(PARTITION)/9_placed.def PICTURE=$@ RESOLUTION=0.1 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: partition-floorplan partition-global-place partition-place partition-abstract partition-check partition-check-bad FORCE
partition-floorplan: $(PARTITION)/5_grid.odb
partition-global-place: $(PARTITION)/7_global_place.odb
partition-place: $(PARTITION)/9_placed.odb $(PARTITION)/placed.png
partition-abstract: $(PARTITION)/partition.lef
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
