# Floorplan to placement

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
SRAM_LEF ?= $(KIT_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB ?= build/srams/fakeregfile_128x64.lib
PARTITION_SDC ?= constraints/partition_func.sdc constraints/partition_drivers.sdc
RESOLVER_SDC ?= constraints/resolver_func.sdc
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_HOOKS ?= tools/hooks
# Hook files that the level's hooks read beside their own folder's, stamped with each stage
PNR_HOOKS_READ ?=
PARTITION_VIEW_SDC ?= constraints/partition_func.sdc
# Settings of each level; a grade of the design gives its own, which read these first
PARTITION_SETTINGS ?= flow/partition/settings.tcl
RESOLVER_SETTINGS ?= flow/resolver/settings.tcl
partition_settings_files = $(sort flow/partition/settings.tcl $(PARTITION_SETTINGS))
# A released pin map that a grade's partition keeps, stamped with its pin stage
PARTITION_PIN_MAP ?=
resolver_settings_files = $(sort flow/resolver/settings.tcl $(RESOLVER_SETTINGS))

PARTITION ?= build/partition
RESOLVER ?= build/resolver
PARTITION_NETLIST ?= $(PARTITION)/synth.v
RESOLVER_NETLIST ?= $(RESOLVER)/synth.v
COMMON := flow/common.tcl scripts/stamp.sh

# Run a stage script and keep its log; $(1) script, $(2) log
run_stage = mkdir -p $(dir $(2)) && { $(PNR) $(1) 2>&1; echo $$? > $(2).rc; } | tee $(2); exit $$(cat $(2).rc)

# Stage rule: $(1) level folder, $(2) stage, $(3) script, $(4) stage before, $(5) other inputs.
# The stamp holds the inputs' checksums, so a stage runs again only when their content changes.
# The database depends on the stamp alone: its inputs are the stamp's prerequisites, and a
# newer date on an input whose content is unchanged (a new checkout, a stage before that ran
# again and wrote the same database) leaves the stamp, and so the stage, alone.
define stage
$(1)/$(2).stamp: FORCE $(if $(4),$(1)/$(4).odb) $(5)
	@scripts/stamp.sh $$@ $(3) $(COMMON) $(if $(4),$(1)/$(4).odb) $(5)

$(1)/$(2).odb: $(1)/$(2).stamp
	$$(call run_stage,$(3),$(1)/logs/$(2).log)
endef

# Partition
partition_inputs := $(partition_settings_files) $(PARTITION_SDC) $(SRAM_LIB) $(wildcard $(PNR_HOOKS)/*.tcl) \
  $(wildcard $(PNR_HOOKS)/partition/*.tcl) $(PNR_HOOKS_READ)

$(PARTITION)/%: export KIT_DIR := $(KIT_DIR)
$(PARTITION)/%: export LEVEL := partition
$(PARTITION)/%: export BUILD_DIR := $(PARTITION)
$(PARTITION)/%: export NETLIST := $(PARTITION_NETLIST)
$(PARTITION)/%: export SDC := $(PARTITION_SDC)
$(PARTITION)/%: export MACRO_LEFS := $(SRAM_LEF)
$(PARTITION)/%: export MACRO_LIBS := $(SRAM_LIB)
$(PARTITION)/%: export SETTINGS := $(PARTITION_SETTINGS)
$(PARTITION)/6_scan_swap.odb: export STAGE_IN := 5_grid
$(PARTITION)/6_scan_swap.odb: export STAGE_OUT := 6_scan_swap
$(PARTITION)/7_global_place.odb: export STAGE_IN := 6_scan_swap
$(PARTITION)/7_global_place.odb: export STAGE_OUT := 7_global_place
$(PARTITION)/8_scan_stitch.odb: export STAGE_IN := 7_global_place
$(PARTITION)/8_scan_stitch.odb: export STAGE_OUT := 8_scan_stitch
$(PARTITION)/9_placed.odb: export STAGE_IN := 8_scan_stitch
$(PARTITION)/9_placed.odb: export STAGE_OUT := 9_placed

$(eval $(call stage,$(PARTITION),1_floorplan,flow/partition/floorplan.tcl,,$(partition_inputs) $(PARTITION_NETLIST)))
$(eval $(call stage,$(PARTITION),2_macros,flow/partition/macros.tcl,1_floorplan,$(partition_settings_files)))
$(eval $(call stage,$(PARTITION),3_pins,flow/partition/pins.tcl,2_macros,$(partition_settings_files) $(PARTITION_PIN_MAP)))
$(eval $(call stage,$(PARTITION),4_taps,flow/partition/taps.tcl,3_pins,$(partition_settings_files)))
$(eval $(call stage,$(PARTITION),5_grid,flow/partition/grid.tcl,4_taps,$(partition_settings_files)))
$(eval $(call stage,$(PARTITION),6_scan_swap,flow/scan_swap.tcl,5_grid,$(partition_settings_files)))
$(eval $(call stage,$(PARTITION),7_global_place,flow/global_place.tcl,6_scan_swap,$(partition_inputs)))
$(eval $(call stage,$(PARTITION),8_scan_stitch,flow/scan_stitch.tcl,7_global_place,$(partition_settings_files)))
$(eval $(call stage,$(PARTITION),9_placed,flow/place.tcl,8_scan_stitch,$(partition_inputs)))

# Clock tree to final layout
backend_inputs := $(partition_inputs) flow/backend.tcl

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

$(eval $(call stage,$(PARTITION),10_cts,flow/cts.tcl,9_placed,$(backend_inputs) flow/scan_order.tcl))
$(eval $(call stage,$(PARTITION),11_global_route,flow/global_route.tcl,10_cts,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),12_route,flow/route.tcl,11_global_route,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),13_eco,flow/eco.tcl,12_route,$(backend_inputs)))
$(eval $(call stage,$(PARTITION),final,flow/final.tcl,13_eco,$(backend_inputs)))

$(PARTITION)/final.def: $(PARTITION)/final.odb

$(PARTITION)/final.gds: $(PARTITION)/final.odb $(PARTITION)/final.def scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PARTITION)/final.def --out $@ --kit $(KIT_DIR) \
	  --lef $(SRAM_LEF) --allow-empty 'fakeregfile_*'

# Show that the merge stops on a DEF whose SRAM is in none of the LEFs it is given
.PHONY: gds-merge-bad
gds-merge-bad: $(PARTITION)/final.odb
	@mkdir -p $(PARTITION)/merge_bad
	sed 's/fakeregfile_128x64/fakeregfile_renamed/' $(SRAM_LEF) > $(PARTITION)/merge_bad/sram.lef
	! $(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(PARTITION)/final.def --out $(PARTITION)/merge_bad/final.gds \
	  --kit $(KIT_DIR) --lef $(PARTITION)/merge_bad/sram.lef --allow-empty 'fakeregfile_*' 2> $(PARTITION)/merge_bad/merge.log
	grep -q "masters of the DEF are in no LEF: fakeregfile_128x64" $(PARTITION)/merge_bad/merge.log
	@echo "gds-merge-bad: the merge stopped on the unknown SRAM as it must"

$(PARTITION)/final.png: $(PARTITION)/final.odb flow/picture.tcl
	DEF=$(PARTITION)/final.def PICTURE=$@ RESOLUTION=0.1 $(PICTURE_TOOL) flow/picture.tcl

# Views of a routed partition, each timing view in a session of its own corner, for every
# partition layout of the project. The slow-corner session also writes the abstract. A view is
# timed on the sign-off run's extraction of its corner where the layout's views take it (copied
# into a folder by partition_signoff_extraction below), else on the flow's own.
# $(1) layout folder, $(2) settings, $(3) hooks folder, $(4) folder of the sign-off extraction or empty
define partition_views
$(1)/partition_%.lib: export KIT_DIR := $$(KIT_DIR)
$(1)/partition_%.lib: export LEVEL := partition
$(1)/partition_%.lib: export BUILD_DIR := $(1)
$(1)/partition_%.lib: export SDC := $$(PARTITION_SDC)
$(1)/partition_%.lib: export MACRO_LEFS := $$(SRAM_LEF)
$(1)/partition_%.lib: export MACRO_LIBS := $$(SRAM_LIB)
$(1)/partition_%.lib: export SETTINGS := $(2)
$(1)/partition_%.lib: export PNR_HOOKS := $(3)
$(1)/partition_%.lib: export STAGE_THREADS := $$(PNR_THREADS)
$(1)/partition_%.lib: export VIEW_SPEF_DIR := $(4)
$(1)/partition_ss.lib: export VIEW_CORNER := ss
$(1)/partition_tt.lib: export VIEW_CORNER := tt
$(1)/partition_ff.lib: export VIEW_CORNER := ff

$(1)/partition_%.lib: $(1)/final.odb flow/partition/views.tcl flow/backend.tcl $$(PARTITION_VIEW_SDC) \
  $(if $(4),$(addprefix $(4)/,SS.spef TT.spef FF.spef))
	$$(call run_stage,flow/partition/views.tcl,$(1)/logs/views_$$*.log)

$(1)/partition.lef: $(1)/partition_ss.lib
$(addprefix $(1)/partition_,ss.latency tt.latency ff.latency): $(1)/partition_%.latency: $(1)/partition_%.lib ;
endef

# A copy of a sign-off run's extraction of each corner, from which a partition's views are made,
# so that a later run, which empties its folder, leaves them be. A copy is rewritten only when
# its content changes, so the views are made again only then.
# $(1) folder of the copy, $(2) sign-off run folder, $(3) its configuration
define partition_signoff_extraction
$(1)/%.spef: FORCE
	@test -f $(2)/parasitics/$$*.spef \
	  || { echo "views: no sign-off extraction $(2)/parasitics/$$*.spef; run signoff/$(3).toml first"; exit 1; }
	@mkdir -p $$(dir $$@)
	@cmp -s $(2)/parasitics/$$*.spef $$@ || cp $(2)/parasitics/$$*.spef $$@
endef

# This build's partition. A grade names the copy of its sign-off extraction in PARTITION_VIEW_SPEF_DIR.
PARTITION_VIEW_SPEF_DIR ?=
$(eval $(call partition_views,$(PARTITION),$(PARTITION_SETTINGS),$(PNR_HOOKS),$(PARTITION_VIEW_SPEF_DIR)))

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

# Outline bounds of a derivative, such as --aspect LOW HIGH or --die-max WIDTH HEIGHT
PARTITION_CHECK_OPTIONS ?=
partition-check: $(PARTITION)/9_placed.odb
	scripts/check_floorplan.py --level partition --settings $(PARTITION_SETTINGS) \
	  --floorplan $(PARTITION)/1_floorplan.def --placed $(PARTITION)/9_placed.def \
	  --lef $(SRAM_LEF) --kit $(KIT_DIR) $(PARTITION_CHECK_OPTIONS)

# Top

# Partition views for the top: the routed ones once all four exist, else the placed abstract.
# The placed abstract has an ideal clock inside, so the top times a copy of it that carries the
# partition's clock latency and the input of a clock root buffer on its clock pin. The latency at
# SS is the partition's stated one. The abstract has no FF view, so FF reuses the SS arcs with the
# latency that the partition's own tree showed at FF, which makes top hold at FF an estimate.
PARTITION_FINAL_VIEWS := $(addprefix $(PARTITION)/,partition.lef partition_ss.lib partition_tt.lib partition_ff.lib)
PARTITION_VIEWS ?= $(if $(filter-out $(wildcard $(PARTITION_FINAL_VIEWS)),$(PARTITION_FINAL_VIEWS)),early,final)
PARTITION_EARLY_LATENCY ?= 250
PARTITION_EARLY_LATENCY_FF ?= 140
PARTITION_EARLY_CLOCK_CAP ?= 2.26

ifeq ($(PARTITION_VIEWS),final)
RESOLVER_PARTITION_LEF := $(PARTITION)/partition.lef
RESOLVER_PARTITION_SS := $(PARTITION)/partition_ss.lib
RESOLVER_PARTITION_FF := $(PARTITION)/partition_ff.lib
RESOLVER_PARTITION_LATENCY := $(PARTITION)/partition_ff.latency
else
RESOLVER_PARTITION_LEF := $(PARTITION)/early/partition.lef
RESOLVER_PARTITION_SS := $(RESOLVER)/views/partition_ss.lib
RESOLVER_PARTITION_FF := $(RESOLVER)/views/partition_ff.lib
endif

$(RESOLVER)/views/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(PARTITION)/early/partition_ss.lib scripts/early_view.py

$(RESOLVER)/views/partition_ss.lib: $(RESOLVER)/views/inputs.stamp
	scripts/early_view.py $(PARTITION)/early/partition_ss.lib $@ \
	  --latency $(PARTITION_EARLY_LATENCY) --clock-pin-cap $(PARTITION_EARLY_CLOCK_CAP)

$(RESOLVER)/views/partition_ff.lib: $(RESOLVER)/views/inputs.stamp
	scripts/early_view.py $(PARTITION)/early/partition_ss.lib $@ --library-name partition_ff \
	  --latency $(PARTITION_EARLY_LATENCY_FF) --clock-pin-cap $(PARTITION_EARLY_CLOCK_CAP)

# The partition's views are checksummed with each stage's inputs but never made from here,
# so that a top run leaves the partition's own stages alone. Build them first with
# partition-views or partition-early-abstract.
resolver_views := $(sort $(RESOLVER_PARTITION_LEF) $(RESOLVER_PARTITION_SS) $(RESOLVER_PARTITION_FF) \
  $(RESOLVER_PARTITION_LATENCY))
resolver_view_files := $(filter $(RESOLVER)/%,$(resolver_views))
resolver_inputs := $(resolver_settings_files) $(RESOLVER_SDC) $(wildcard $(PNR_HOOKS)/*.tcl) \
  $(wildcard $(PNR_HOOKS)/resolver/*.tcl) $(PNR_HOOKS_READ)

# Stage rule of the top: $(1) stage, $(2) script, $(3) stage before, $(4) other inputs; the
# database depends on the stamp alone, as in the partition's rule
define resolver_stage
$(RESOLVER)/$(1).stamp: FORCE $(if $(3),$(RESOLVER)/$(3).odb) $(4) $(resolver_view_files)
	@scripts/stamp.sh $$@ $(2) $(COMMON) $(if $(3),$(RESOLVER)/$(3).odb) $(4) $(resolver_views)

$(RESOLVER)/$(1).odb: $(RESOLVER)/$(1).stamp
	$$(call run_stage,$(2),$(RESOLVER)/logs/$(1).log)
endef

$(RESOLVER)/%: export KIT_DIR := $(KIT_DIR)
$(RESOLVER)/%: export LEVEL := resolver
$(RESOLVER)/%: export BUILD_DIR := $(RESOLVER)
$(RESOLVER)/%: export NETLIST := $(RESOLVER_NETLIST)
$(RESOLVER)/%: export SDC := $(RESOLVER_SDC)
$(RESOLVER)/%: export MACRO_LEFS := $(RESOLVER_PARTITION_LEF)
$(RESOLVER)/%: export MACRO_LIBS := $(RESOLVER_PARTITION_SS)
$(RESOLVER)/%: export MACRO_LIBS_SS := $(RESOLVER_PARTITION_SS)
$(RESOLVER)/%: export MACRO_LIBS_FF := $(RESOLVER_PARTITION_FF)
$(RESOLVER)/%: export PARTITION_LATENCY_FF := $(RESOLVER_PARTITION_LATENCY)
$(RESOLVER)/%: export SETTINGS := $(RESOLVER_SETTINGS)
$(RESOLVER)/%: export PNR_HOOKS := $(PNR_HOOKS)
$(RESOLVER)/%: export STAGE_THREADS := $(PNR_THREADS)
$(RESOLVER)/6_scan_swap.odb: export STAGE_IN := 5_grid
$(RESOLVER)/6_scan_swap.odb: export STAGE_OUT := 6_scan_swap
$(RESOLVER)/7_global_place.odb: export STAGE_IN := 6_scan_swap
$(RESOLVER)/7_global_place.odb: export STAGE_OUT := 7_global_place
$(RESOLVER)/8_scan_stitch.odb: export STAGE_IN := 7_global_place
$(RESOLVER)/8_scan_stitch.odb: export STAGE_OUT := 8_scan_stitch
$(RESOLVER)/9_placed.odb: export STAGE_IN := 8_scan_stitch
$(RESOLVER)/9_placed.odb: export STAGE_OUT := 9_placed
$(RESOLVER)/10_cts.odb: export STAGE_IN := 9_placed
$(RESOLVER)/10_cts.odb: export STAGE_OUT := 10_cts
$(RESOLVER)/11_global_route.odb: export STAGE_IN := 10_cts
$(RESOLVER)/11_global_route.odb: export STAGE_OUT := 11_global_route
$(RESOLVER)/12_route.odb: export STAGE_IN := 11_global_route
$(RESOLVER)/12_route.odb: export STAGE_OUT := 12_route
$(RESOLVER)/13_eco.odb: export STAGE_IN := 12_route
$(RESOLVER)/13_eco.odb: export STAGE_OUT := 13_eco
$(RESOLVER)/final.odb: export STAGE_IN := 13_eco
$(RESOLVER)/final.odb: export STAGE_OUT := final

$(eval $(call resolver_stage,1_floorplan,flow/resolver/floorplan.tcl,,$(resolver_inputs) $(RESOLVER_NETLIST)))
$(eval $(call resolver_stage,2_macros,flow/resolver/macros.tcl,1_floorplan,$(resolver_settings_files)))
$(eval $(call resolver_stage,3_pins,flow/resolver/pins.tcl,2_macros,$(resolver_settings_files) flow/resolver/straps.tcl \
  flow/resolver/side_pins.tcl))
$(eval $(call resolver_stage,5_grid,flow/resolver/grid.tcl,3_pins,$(resolver_settings_files) flow/resolver/straps.tcl))
$(eval $(call resolver_stage,6_scan_swap,flow/scan_swap.tcl,5_grid,$(resolver_settings_files)))
$(eval $(call resolver_stage,7_global_place,flow/global_place.tcl,6_scan_swap,$(resolver_inputs)))
$(eval $(call resolver_stage,8_scan_stitch,flow/scan_stitch.tcl,7_global_place,$(resolver_settings_files)))
$(eval $(call resolver_stage,9_placed,flow/place.tcl,8_scan_stitch,$(resolver_inputs)))

# Clock tree to final layout
resolver_backend := $(resolver_inputs) flow/backend.tcl flow/resolver/backend.tcl

$(eval $(call resolver_stage,10_cts,flow/resolver/cts.tcl,9_placed,$(resolver_backend) flow/scan_order.tcl))
$(eval $(call resolver_stage,11_global_route,flow/resolver/global_route.tcl,10_cts,$(resolver_backend)))
$(eval $(call resolver_stage,12_route,flow/resolver/route.tcl,11_global_route,$(resolver_backend)))
$(eval $(call resolver_stage,13_eco,flow/resolver/eco.tcl,12_route,$(resolver_backend)))
$(eval $(call resolver_stage,final,flow/resolver/final.tcl,13_eco,$(resolver_backend)))

$(RESOLVER)/final.def: $(RESOLVER)/final.odb

# The partition's layout is merged in, so a new partition GDS makes the top's again
$(RESOLVER)/final.gds: $(RESOLVER)/final.odb $(RESOLVER)/final.def $(PARTITION)/final.gds scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(RESOLVER)/final.def --out $@ --kit $(KIT_DIR) \
	  --lef $(RESOLVER_PARTITION_LEF) --gds $(PARTITION)/final.gds

$(RESOLVER)/power_sources.toml: $(RESOLVER)/5_grid.odb flow/resolver/bumps.tcl $(resolver_settings_files)
	$(call run_stage,flow/resolver/bumps.tcl,$(RESOLVER)/logs/bumps.log)

$(RESOLVER)/placed.png: $(RESOLVER)/9_placed.odb flow/picture.tcl
	DEF=$(RESOLVER)/9_placed.def PICTURE=$@ RESOLUTION=0.4 $(PICTURE_TOOL) flow/picture.tcl

$(RESOLVER)/final.png: $(RESOLVER)/final.odb flow/picture.tcl
	DEF=$(RESOLVER)/final.def PICTURE=$@ RESOLUTION=0.4 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: resolver-floorplan resolver-place resolver-bumps resolver-check resolver-views
.PHONY: resolver-cts resolver-global-route resolver-route resolver-eco resolver-final resolver-gds
.PHONY: resolver-route-check-bad resolver-drivers-bad
resolver-views:
	@echo "views: the top reads the partition's $(PARTITION_VIEWS) views: $(resolver_views)"
resolver-floorplan: $(RESOLVER)/5_grid.odb
resolver-place: $(RESOLVER)/9_placed.odb $(RESOLVER)/placed.png
resolver-bumps: $(RESOLVER)/power_sources.toml
resolver-cts: $(RESOLVER)/10_cts.odb
resolver-global-route: $(RESOLVER)/11_global_route.odb
resolver-route: $(RESOLVER)/12_route.odb
resolver-eco: $(RESOLVER)/13_eco.odb
resolver-final: $(RESOLVER)/final.odb $(RESOLVER)/final.png $(RESOLVER)/power_sources.toml
resolver-gds: $(RESOLVER)/final.gds

# Show that the route stage's marker count fails on a routed top with a moved clocked cell
resolver-route-check-bad: export KIT_DIR := $(KIT_DIR)
resolver-route-check-bad: export BUILD_DIR := $(RESOLVER)
resolver-route-check-bad: export SDC := $(RESOLVER_SDC)
resolver-route-check-bad: export MACRO_LEFS := $(RESOLVER_PARTITION_LEF)
resolver-route-check-bad: export MACRO_LIBS := $(RESOLVER_PARTITION_SS)
resolver-route-check-bad: export SETTINGS := flow/resolver/settings.tcl
resolver-route-check-bad: $(RESOLVER)/12_route.odb tests/cases/bad_route.tcl
	$(call run_stage,tests/cases/bad_route.tcl,$(RESOLVER)/logs/bad_route.log)
	@echo "resolver-route-check-bad: the marker count failed the moved cell as it must"

# Show that the driver check fails on a top whose port buffer drives its own input net
resolver-drivers-bad: export KIT_DIR := $(KIT_DIR)
resolver-drivers-bad: export BUILD_DIR := $(RESOLVER)
resolver-drivers-bad: export SDC := $(RESOLVER_SDC)
resolver-drivers-bad: export MACRO_LEFS := $(RESOLVER_PARTITION_LEF)
resolver-drivers-bad: export MACRO_LIBS := $(RESOLVER_PARTITION_SS)
resolver-drivers-bad: export SETTINGS := flow/resolver/settings.tcl
resolver-drivers-bad: $(RESOLVER)/10_cts.odb tests/cases/bad_drivers.tcl
	! ( $(call run_stage,tests/cases/bad_drivers.tcl,$(RESOLVER)/logs/bad_drivers.log) )
	grep -q "nets without exactly one driver" $(RESOLVER)/logs/bad_drivers.log
	@echo "resolver-drivers-bad: the driver check failed the rewired buffer as it must"

# Show that the pin stage stops on a released pin map that leaves out a side port
.PHONY: resolver-pins-bad
resolver-pins-bad: $(RESOLVER)/2_macros.odb
	rm -rf $(RESOLVER)/pins_bad && mkdir -p $(RESOLVER)/pins_bad
	cp -r flow $(RESOLVER)/pins_bad/flow
	cp $(RESOLVER)/2_macros.odb $(RESOLVER)/pins_bad/
	grep -v '{{tri_data\[5\]}' flow/resolver/side_pins.tcl > $(RESOLVER)/pins_bad/flow/resolver/side_pins.tcl
	! KIT_DIR=$(KIT_DIR) BUILD_DIR=$(RESOLVER)/pins_bad $(PNR) $(RESOLVER)/pins_bad/flow/resolver/pins.tcl \
	  > $(RESOLVER)/pins_bad/pins.log 2>&1
	grep -qF "leaves out 1 side ports ({tri_data[5]})" $(RESOLVER)/pins_bad/pins.log
	@echo "resolver-pins-bad: the pin stage stopped on the short pin map as it must"

RESOLVER_CHECK_OPTIONS ?=
resolver-check: $(RESOLVER)/9_placed.odb
	scripts/check_floorplan.py --level resolver --settings $(RESOLVER_SETTINGS) \
	  --placed $(RESOLVER)/9_placed.def --lef $(RESOLVER_PARTITION_LEF) --kit $(KIT_DIR) $(RESOLVER_CHECK_OPTIONS)

# Show that the check fails on a placed partition with a turned SRAM, a pin on M4 and a cut chain
partition-check-bad: $(PARTITION)/9_placed.odb
	tests/cases/bad_floorplan.py $(PARTITION)/9_placed.def $(PARTITION)/bad_placed.def
	! scripts/check_floorplan.py --level partition --settings $(PARTITION_SETTINGS) \
	  --floorplan $(PARTITION)/1_floorplan.def --placed $(PARTITION)/bad_placed.def \
	  --lef $(SRAM_LEF) --kit $(KIT_DIR) $(PARTITION_CHECK_OPTIONS)
	@echo "check_floorplan: failed on the bad input as it must"
