# Hand-off views and virus activity

.PHONY: handoff handoff-views handoff-bad activity activity-bad resolver-abstract pin-table pin-table-bad
.PHONY: handoff-eco handoff-eco-bad handoff-grade handoff-grade-bad activity-period-bad

HANDOFF := build/handoff
ACTIVITY := build/activity
HANDOFF_LEVELS := partition resolver
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
comma := ,
empty :=
space := $(empty) $(empty)

# Runs whose layouts the views come from, as the run table names them
HANDOFF_RUN ?= unrecorded
HANDOFF_RUN_PARTITION ?= $(HANDOFF_RUN)
HANDOFF_RUN_RESOLVER ?= $(HANDOFF_RUN)
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

# Layouts whose views are handed off, and the sign-off configurations of their runs. Release 1.1's
# unless handoff-eco names release 1.2's.
HANDOFF_PARTITION ?= $(PARTITION)
HANDOFF_RESOLVER ?= $(RESOLVER)
HANDOFF_CONFIG_PARTITION ?= partition
HANDOFF_CONFIG_RESOLVER ?= resolver
HANDOFF_PARTITION_VIEWS := $(addprefix $(HANDOFF_PARTITION)/,partition.lef partition_ss.lib partition_tt.lib partition_ff.lib)

# Settings that the hand-off's timing sessions read. Release 1.1's unless a grade names its own.
HANDOFF_PARTITION_SETTINGS ?= flow/partition/settings.tcl
HANDOFF_RESOLVER_SETTINGS ?= flow/resolver/settings.tcl

# Parasitics of each level: the flow's extraction in its layout's folder, unless
# HANDOFF_EXTRACTION_PARTITION or HANDOFF_EXTRACTION_RESOLVER names a sign-off run's parasitics
# folder, whose file of each corner is then handed off and read wherever the hand-off times the
# layout. Such a level is timed in a folder of each corner that links its database with that SPEF.
HANDOFF_EXTRACTION_PARTITION ?=
HANDOFF_EXTRACTION_RESOLVER ?=

# A level handed off from its sign-off run: HANDOFF_SIGNOFF_PARTITION or HANDOFF_SIGNOFF_RESOLVER
# names the run's folder. The level's SPEF is then that run's extraction, its DEF is handed off
# and its netlists are written from that DEF, and the manifest stops unless the DEF and GDS are
# the files that the run's report names, the SPEF is its extraction, and the run passed. This is
# the recipe of releases 1.2.2 and later; release 1.1's make handoff names no run.
HANDOFF_SIGNOFF_PARTITION ?=
HANDOFF_SIGNOFF_RESOLVER ?=
ifneq ($(HANDOFF_SIGNOFF_PARTITION),)
HANDOFF_EXTRACTION_PARTITION := $(HANDOFF_SIGNOFF_PARTITION)/parasitics
endif
ifneq ($(HANDOFF_SIGNOFF_RESOLVER),)
HANDOFF_EXTRACTION_RESOLVER := $(HANDOFF_SIGNOFF_RESOLVER)/parasitics
endif
partition_timing = $(if $(HANDOFF_EXTRACTION_PARTITION),$(HANDOFF)/timing/partition_$(1),$(HANDOFF_PARTITION))
resolver_timing = $(if $(HANDOFF_EXTRACTION_RESOLVER),$(HANDOFF)/timing/resolver_$(1),$(HANDOFF_RESOLVER))
corner_spef = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1)))).spef

# Manifest wording
HANDOFF_TARGET ?= make handoff
HANDOFF_TITLE ?= Hand-off views
HANDOFF_STAGE ?= final
HANDOFF_NOTES ?=

# Every level from the RTL to its views. The partition is built in a make of its own, as for
# sign-off, so that the top reads its final views.
handoff:
	$(MAKE) synth-partition partition-final partition-gds partition-views
	$(MAKE) synth-resolver resolver-final resolver-gds
	$(MAKE) handoff-views

# Final netlists, with the physical cells and without them
write_final_netlist = @mkdir -p $(HANDOFF)/logs && DB=$< NETLIST=$@ $(PNR) scripts/write_netlist.tcl \
  > $(HANDOFF)/logs/$(1)_netlist.log 2>&1 || { tail -5 $(HANDOFF)/logs/$(1)_netlist.log; exit 1; }

# A level handed off from its sign-off run: the DEF that the run judged, and the netlist of it
write_def_netlist = @mkdir -p $(HANDOFF)/logs && KIT_DIR=$(KIT_DIR) MACRO_LEFS='$(2)' DEF=$< NETLIST=$@ \
  $(PNR) scripts/write_netlist.tcl > $(HANDOFF)/logs/$(1)_netlist.log 2>&1 \
  || { tail -5 $(HANDOFF)/logs/$(1)_netlist.log; exit 1; }

ifneq ($(HANDOFF_SIGNOFF_PARTITION),)
$(HANDOFF)/partition.def: $(HANDOFF_PARTITION)/final.def
	$(copy_view)

$(HANDOFF)/partition_physical.v: $(HANDOFF)/partition.def scripts/write_netlist.tcl $(SRAM_LEF)
	$(call write_def_netlist,partition,$(SRAM_LEF))
else
$(HANDOFF)/partition_physical.v: $(HANDOFF_PARTITION)/final.odb scripts/write_netlist.tcl
	$(call write_final_netlist,partition)
endif

ifneq ($(HANDOFF_SIGNOFF_RESOLVER),)
$(HANDOFF)/resolver.def: $(HANDOFF_RESOLVER)/final.def
	$(copy_view)

$(HANDOFF)/resolver_physical.v: $(HANDOFF)/resolver.def scripts/write_netlist.tcl $(HANDOFF_PARTITION)/partition.lef
	$(call write_def_netlist,resolver,$(SRAM_LEF) $(HANDOFF_PARTITION)/partition.lef)
else
$(HANDOFF)/resolver_physical.v: $(HANDOFF_RESOLVER)/final.odb scripts/write_netlist.tcl
	$(call write_final_netlist,resolver)
endif

$(HANDOFF)/partition.v $(HANDOFF)/resolver.v: $(HANDOFF)/%.v: $(HANDOFF)/%_physical.v scripts/strip_netlist.py
	scripts/strip_netlist.py $< $@

# Virus activity, from the run and the window that sign-off's power check reads. Both levels
# take it from one simulation of the final netlists, the partition from the instance that its
# own sign-off measures.
power_setting = $(shell sed -n 's/^$(1) = "\(.*\)"/\1/p' signoff/$(2).toml)
VIRUS_WORKLOAD := $(call power_setting,workload,$(HANDOFF_CONFIG_RESOLVER))
VIRUS_FROM := $(call power_setting,from_ns,$(HANDOFF_CONFIG_RESOLVER))
VIRUS_TO := $(call power_setting,to_ns,$(HANDOFF_CONFIG_RESOLVER))
ifneq ($(VIRUS_WORKLOAD) $(VIRUS_FROM) $(VIRUS_TO),$(strip $(foreach key,workload from_ns to_ns,\
  $(call power_setting,$(key),$(HANDOFF_CONFIG_PARTITION)))))
$(error the two levels' sign-off configurations name different power runs)
endif
VIRUS_PLUSARGS := $(addprefix +,$(subst $(comma), ,$(VIRUS_WORKLOAD)))

# Clock the bench at the core period that the constraints read, where a grade sets one. The
# bench takes the first period it is given, so this one comes ahead of the activity script's 1 ns,
# and the run's log must show it.
ifdef CORE_PERIOD_PS
VIRUS_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", $(CORE_PERIOD_PS) / 1000 }')
VIRUS_PLUSARGS += +period_ns=$(VIRUS_PERIOD_NS)
endif
virus_period = grep -q "clk period $(VIRUS_PERIOD_NS) ns" $(1) \
  || { echo "activity: FAIL, $(1) does not clock the bench at $(VIRUS_PERIOD_NS) ns"; exit 1; }
bench_figure = $(shell sed -n 's/^FIGURE $(1) //p' $(ACTIVITY)/bench.log)
VIRUS_RUN ?= the run
PARTITION_INSTANCE := $(shell sed -n 's/.*"instance": "\([^"]*\)".*/\1/p' designs/$(HANDOFF_CONFIG_PARTITION).json)
PARTITION_SCOPE := resolver_tb/$(subst .,/,$(PARTITION_INSTANCE))
RESOLVER_SCOPE := resolver_tb/dut

# The simulation reads the bench from tb/ and the SRAM model from rtl/ of the folder it runs in,
# which ACTIVITY_SOURCES names where that is not this one.
ACTIVITY_SOURCES ?=
activity_path = $(if $(ACTIVITY_SOURCES),$(abspath $(1)),$(1))

$(ACTIVITY)/virus_nets.saif: $(HANDOFF)/partition.v $(HANDOFF)/resolver.v tools/activity_sim.sh \
  signoff/$(HANDOFF_CONFIG_RESOLVER).toml $(wildcard $(ACTIVITY_SOURCES:%=%/)tb/*.sv) \
  $(ACTIVITY_SOURCES:%=%/)rtl/macros/fakeregfile_128x64.sv
	$(if $(ACTIVITY_SOURCES),cd $(ACTIVITY_SOURCES) && )KIT_DIR=$(KIT_DIR) $(call activity_path,tools/activity_sim.sh) \
	  $(call activity_path,$(ACTIVITY)) '$(VIRUS_PLUSARGS)' $(VIRUS_FROM) $(VIRUS_TO) \
	  $(call activity_path,$(HANDOFF)/partition.v) $(call activity_path,$(HANDOFF)/resolver.v)
ifdef CORE_PERIOD_PS
	@$(call virus_period,$(ACTIVITY)/bench.log)
	@$(call virus_period,$(ACTIVITY)/window.log)
endif

# Give each cell pin of a level the activity of its net, which the simulator counts once a net
$(ACTIVITY)/partition.saif: $(ACTIVITY)/virus_nets.saif scripts/saif_pins.py
	scripts/saif_pins.py --saif $< --scope $(PARTITION_SCOPE) --netlist $(HANDOFF)/partition.v --module partition --out $@

$(ACTIVITY)/resolver.saif: $(ACTIVITY)/virus_nets.saif scripts/saif_pins.py
	scripts/saif_pins.py --saif $< --scope $(RESOLVER_SCOPE) --netlist $(HANDOFF)/resolver.v --module resolver --out $@

# Read each level's activity on its final layout at the power corner. Sign-off's power check
# asks for the activity of 95% of the pins.
ACTIVITY_PERCENT := 95
read_activity = LIBS='$(2)' DB=$(3)/final.odb SDC='$(4)' SPEF=$(3)/final.spef SCOPE=$(strip $(5)) SAIF=$(strip $(6)) \
  MIN_PERCENT=$(ACTIVITY_PERCENT) $(PNR) scripts/read_activity.tcl > $(7) 2>&1; result=$$?; \
  grep "^activity:" $(7); test $$result = 0

$(ACTIVITY)/partition_read.log: $(ACTIVITY)/partition.saif scripts/read_activity.tcl \
  $(call partition_timing,tt)/final.odb $(SRAM_LIB) $(if $(HANDOFF_EXTRACTION_PARTITION),$(call partition_timing,tt)/final.spef)
	@$(call read_activity,partition,$(call flat_libs,TT),$(call partition_timing,tt),$(PARTITION_SDC),$(PARTITION_SCOPE),\
	  $<,$@.tmp)
	@mv $@.tmp $@

$(ACTIVITY)/resolver_read.log: $(ACTIVITY)/resolver.saif scripts/read_activity.tcl $(call resolver_timing,tt)/final.odb \
  $(HANDOFF_PARTITION)/partition_tt.lib $(if $(HANDOFF_EXTRACTION_RESOLVER),$(call resolver_timing,tt)/final.spef)
	@$(call read_activity,resolver,$(call flat_libs,TT) $(HANDOFF_PARTITION)/partition_tt.lib,$(call resolver_timing,tt),\
	  $(RESOLVER_SDC),$(RESOLVER_SCOPE),$<,$@.tmp)
	@mv $@.tmp $@

activity: $(ACTIVITY)/partition_read.log $(ACTIVITY)/resolver_read.log

# Show that the read fails on the simulator's own file, which names nets but no cell pins
activity-bad: $(ACTIVITY)/virus_nets.saif $(SRAM_LIB)
	@! $(call read_activity,partition,$(call flat_libs,TT),$(PARTITION),$(PARTITION_SDC),$(PARTITION_SCOPE),\
	  $<,$(ACTIVITY)/read_bad.log)
	grep -q "activity: FAIL, under $(ACTIVITY_PERCENT)%" $(ACTIVITY)/read_bad.log
	@echo "activity-bad: the read failed on the net activity alone, as it must"

# Top abstract and timing views, each corner in a session of its own, against the partition's
# final view of the same corner
RESOLVER_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RESOLVER)/resolver_$(corner).lib)

$(RESOLVER_TIMING_VIEWS): export MACRO_LEFS := $(HANDOFF_PARTITION)/partition.lef
$(RESOLVER_TIMING_VIEWS): export MACRO_LIBS_SS := $(HANDOFF_PARTITION)/partition_ss.lib
$(RESOLVER_TIMING_VIEWS): export MACRO_LIBS_TT := $(HANDOFF_PARTITION)/partition_tt.lib
$(RESOLVER_TIMING_VIEWS): export MACRO_LIBS_FF := $(HANDOFF_PARTITION)/partition_ff.lib
$(RESOLVER_TIMING_VIEWS): export VIEW_DIR := $(HANDOFF_RESOLVER)
$(HANDOFF_RESOLVER)/resolver_ss.lib: export VIEW_CORNER := ss
$(HANDOFF_RESOLVER)/resolver_tt.lib: export VIEW_CORNER := tt
$(HANDOFF_RESOLVER)/resolver_ff.lib: export VIEW_CORNER := ff

# Another top layout, such as release 1.2's, lies outside the top's build folder, so it takes
# the settings that the top's stages give every file there
ifneq ($(HANDOFF_RESOLVER),$(RESOLVER))
$(RESOLVER_TIMING_VIEWS): export KIT_DIR := $(KIT_DIR)
$(RESOLVER_TIMING_VIEWS): export LEVEL := resolver
$(RESOLVER_TIMING_VIEWS): export BUILD_DIR := $(HANDOFF_RESOLVER)
$(RESOLVER_TIMING_VIEWS): export SDC := $(RESOLVER_SDC)
$(RESOLVER_TIMING_VIEWS): export MACRO_LIBS := $(HANDOFF_PARTITION)/partition_ss.lib
$(RESOLVER_TIMING_VIEWS): export SETTINGS := $(HANDOFF_RESOLVER_SETTINGS)
$(RESOLVER_TIMING_VIEWS): export PNR_HOOKS := $(PNR_HOOKS)
$(RESOLVER_TIMING_VIEWS): export STAGE_THREADS := $(PNR_THREADS)
endif

# Each corner's view of a top timed on another extraction reads it from that corner's folder.
# The abstract comes from the slow-corner session, whose rule make does not see writing it, so
# its hand-off copy waits on that view too: without this a rerun on a new layout kept the
# earlier abstract.
ifneq ($(HANDOFF_EXTRACTION_RESOLVER),)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF_RESOLVER)/resolver_$(corner).lib: export BUILD_DIR := $(call resolver_timing,$(corner)))\
  $(eval $(HANDOFF_RESOLVER)/resolver_$(corner).lib: $(addprefix $(call resolver_timing,$(corner))/,final.odb final.spef)))
$(HANDOFF)/resolver.lef: $(HANDOFF_RESOLVER)/resolver_ss.lib
endif

$(HANDOFF_RESOLVER)/resolver_%.lib: $(HANDOFF_RESOLVER)/final.odb flow/resolver/views.tcl flow/resolver/backend.tcl \
  flow/backend.tcl $(RESOLVER_SDC) $(HANDOFF_PARTITION_VIEWS)
	$(call run_stage,flow/resolver/views.tcl,$(HANDOFF_RESOLVER)/logs/views_$*.log)

$(HANDOFF_RESOLVER)/resolver.lef: $(HANDOFF_RESOLVER)/resolver_ss.lib

resolver-abstract: $(HANDOFF_RESOLVER)/resolver.lef $(RESOLVER_TIMING_VIEWS)

$(HANDOFF_PARTITION)/final.spef: $(HANDOFF_PARTITION)/final.odb
$(HANDOFF_RESOLVER)/final.spef: $(HANDOFF_RESOLVER)/final.odb

# Check the timing views of both levels at every corner
LIBERTY_CHECK_PARTITION := --cell partition --clocks clk --inputs rec_valid,cfg_clear,drain_req \
  --outputs rec_credit,drain_valid,drain_data[0]
LIBERTY_CHECK_RESOLVER := --cell resolver --clocks clk,pclk --inputs tri_valid,vis_ready,l2_north_data[0],apb_psel \
  --outputs tri_ready,vis_data[0],l2_south_data[0],apb_pready
liberty_views = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF)/$(1)_$(corner).lib)

$(HANDOFF)/liberty_check.txt: scripts/check_liberty.py $(foreach level,partition resolver,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib))
	@scripts/check_liberty.py $(LIBERTY_CHECK_PARTITION) $(call liberty_views,partition) > $@.tmp \
	  && scripts/check_liberty.py $(LIBERTY_CHECK_RESOLVER) $(call liberty_views,resolver) >> $@.tmp \
	  || { cat $@.tmp; exit 1; }
	@cat $@.tmp
	@mv $@.tmp $@

# Constraints of each mode, as sign-off reads them, written out whole from the final layout
partition_func_sdc := $(PARTITION_SDC)
partition_shift_sdc := constraints/partition_shift.sdc constraints/partition_drivers.sdc
resolver_func_sdc := $(RESOLVER_SDC)
resolver_shift_sdc := constraints/resolver_shift.sdc

$(HANDOFF)/partition_%.sdc: export KIT_DIR := $(KIT_DIR)
$(HANDOFF)/partition_%.sdc: export BUILD_DIR := $(call partition_timing,ss)
$(HANDOFF)/partition_%.sdc: export SETTINGS := $(HANDOFF_PARTITION_SETTINGS)
$(HANDOFF)/partition_%.sdc: export BACKEND := flow/backend.tcl
$(HANDOFF)/partition_%.sdc: export MACRO_LIBS := $(SRAM_LIB)
$(HANDOFF)/partition_%.sdc: export SDC = $(partition_$*_sdc)
$(HANDOFF)/partition_%.sdc: export SDC_OUT = $@

$(HANDOFF)/partition_%.sdc: $(call partition_timing,ss)/final.odb $(call partition_timing,ss)/final.spef flow/mode_sdc.tcl \
  $(wildcard constraints/partition*.sdc)
	$(call run_stage,flow/mode_sdc.tcl,$(HANDOFF)/logs/partition_$*_sdc.log)

$(HANDOFF)/resolver_%.sdc: export KIT_DIR := $(KIT_DIR)
$(HANDOFF)/resolver_%.sdc: export BUILD_DIR := $(call resolver_timing,ss)
$(HANDOFF)/resolver_%.sdc: export SETTINGS := $(HANDOFF_RESOLVER_SETTINGS)
$(HANDOFF)/resolver_%.sdc: export BACKEND := flow/resolver/backend.tcl
$(HANDOFF)/resolver_%.sdc: export MACRO_LIBS_SS := $(HANDOFF_PARTITION)/partition_ss.lib
$(HANDOFF)/resolver_%.sdc: export MACRO_LIBS_FF := $(HANDOFF_PARTITION)/partition_ff.lib
$(HANDOFF)/resolver_%.sdc: export SDC = $(resolver_$*_sdc)
$(HANDOFF)/resolver_%.sdc: export SDC_OUT = $@

$(HANDOFF)/resolver_%.sdc: $(call resolver_timing,ss)/final.odb $(call resolver_timing,ss)/final.spef flow/mode_sdc.tcl \
  $(wildcard constraints/resolver*.sdc) $(HANDOFF_PARTITION_VIEWS)
	$(call run_stage,flow/mode_sdc.tcl,$(HANDOFF)/logs/resolver_$*_sdc.log)

# Views copied from each level's build: GDS, abstract, timing views and parasitics. The kit
# has one set of extraction rules, so every corner's SPEF is the same extraction.
copy_view = @mkdir -p $(HANDOFF) && cp $< $@ && echo "handoff: $@ from $<"

$(HANDOFF)/partition.gds: $(HANDOFF_PARTITION)/final.gds
	$(copy_view)

$(HANDOFF)/resolver.gds: $(HANDOFF_RESOLVER)/final.gds
	$(copy_view)

$(HANDOFF)/partition.lef: $(HANDOFF_PARTITION)/partition.lef
	$(copy_view)

$(HANDOFF)/resolver.lef: $(HANDOFF_RESOLVER)/resolver.lef
	$(copy_view)

$(HANDOFF)/partition_%.lib: $(HANDOFF_PARTITION)/partition_%.lib
	$(copy_view)

$(HANDOFF)/resolver_%.lib: $(HANDOFF_RESOLVER)/resolver_%.lib
	$(copy_view)

$(HANDOFF)/partition_%.spef: $(HANDOFF_PARTITION)/final.spef
	$(copy_view)

$(HANDOFF)/resolver_%.spef: $(HANDOFF_RESOLVER)/final.spef
	$(copy_view)

# A sign-off run's extraction instead, each corner from its own file, and the timing folders
# that link it with the layout's database
link_view = @mkdir -p $(@D) && ln -sfn $(abspath $<) $@ && echo "handoff: $@ links $<"

define extraction_views
$(HANDOFF)/$(1)_$(2).spef: $(3)/$(call corner_spef,$(2))
	$$(copy_view)

$(HANDOFF)/timing/$(1)_$(2)/final.odb: $(4)/final.odb
	$$(link_view)

$(HANDOFF)/timing/$(1)_$(2)/final.spef: $(HANDOFF)/$(1)_$(2).spef
	$$(link_view)
endef

ifneq ($(HANDOFF_EXTRACTION_PARTITION),)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call extraction_views,partition,$(corner),$(HANDOFF_EXTRACTION_PARTITION),$(HANDOFF_PARTITION))))
endif
ifneq ($(HANDOFF_EXTRACTION_RESOLVER),)
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call extraction_views,resolver,$(corner),$(HANDOFF_EXTRACTION_RESOLVER),$(HANDOFF_RESOLVER))))
endif

$(HANDOFF)/partition_virus.saif: $(ACTIVITY)/partition.saif $(ACTIVITY)/partition_read.log
	$(copy_view)

$(HANDOFF)/resolver_virus.saif: $(ACTIVITY)/resolver.saif $(ACTIVITY)/resolver_read.log
	$(copy_view)

# Every view and the manifest that names them. The manifest gives the sign-off extraction as the
# step of a level's SPEF where it is one.
partition_extraction = $(if $(HANDOFF_EXTRACTION_PARTITION),$(space)--extraction 'partition=sign-off extraction')
resolver_extraction = $(if $(HANDOFF_EXTRACTION_RESOLVER),$(space)--extraction 'resolver=sign-off extraction')
signed_levels := $(if $(HANDOFF_SIGNOFF_PARTITION),partition) $(if $(HANDOFF_SIGNOFF_RESOLVER),resolver)
signoff_manifest = $(if $(HANDOFF_SIGNOFF_PARTITION),$(space)--signoff \
  partition=signoff/$(HANDOFF_CONFIG_PARTITION).toml$(comma)$(HANDOFF_SIGNOFF_PARTITION))$(if \
  $(HANDOFF_SIGNOFF_RESOLVER),$(space)--signoff resolver=signoff/$(HANDOFF_CONFIG_RESOLVER).toml$(comma)$(HANDOFF_SIGNOFF_RESOLVER))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix $(HANDOFF)/$(level),.gds .lef .v _physical.v _virus.saif $(if $(filter $(level),$(signed_levels)),.def) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

handoff-views: $(HANDOFF_FILES) $(HANDOFF)/liberty_check.txt
	$(KLAYOUT_PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --commit $(HANDOFF_COMMIT) \
	  --level partition=$(HANDOFF_RUN_PARTITION) --level resolver=$(HANDOFF_RUN_RESOLVER) \
	  --corners $(subst $(space),$(comma),$(HANDOFF_CORNERS)) --modes $(subst $(space),$(comma),$(HANDOFF_MODES)) \
	  --scope partition=$(PARTITION_SCOPE) --scope resolver=$(RESOLVER_SCOPE) \
	  --workload "$(VIRUS_RUN) $(VIRUS_WORKLOAD) from $(call bench_figure,$(VIRUS_FROM)) to $(call bench_figure,$(VIRUS_TO)) ns" \
	  --target '$(HANDOFF_TARGET)' --title '$(HANDOFF_TITLE)' --stage '$(HANDOFF_STAGE)' \
	  $(foreach note,$(HANDOFF_NOTES),--note '$($(note))')$(partition_extraction)$(resolver_extraction)$(signoff_manifest)

# Show that the manifest stops on an empty view, and the Liberty check on swapped corners
handoff-bad: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)_bad
	mkdir -p $(HANDOFF)_bad
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF)_bad/
	rm $(HANDOFF)_bad/partition_tt.spef
	touch $(HANDOFF)_bad/partition_tt.spef
	! $(KLAYOUT_PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF)_bad --commit $(HANDOFF_COMMIT) \
	  --level partition=bad --level resolver=bad --workload "no run" > $(HANDOFF)_bad/manifest.log
	@cat $(HANDOFF)_bad/manifest.log
	grep -q "manifest: FAIL, .*partition_tt.spef is empty" $(HANDOFF)_bad/manifest.log
	! scripts/check_liberty.py $(LIBERTY_CHECK_RESOLVER) ss=$(HANDOFF)/resolver_ff.lib tt=$(HANDOFF)/resolver_tt.lib \
	  ff=$(HANDOFF)/resolver_ss.lib > $(HANDOFF)_bad/liberty.log
	@grep FAIL $(HANDOFF)_bad/liberty.log
	grep -q "liberty: FAIL, clk max: .* not in order" $(HANDOFF)_bad/liberty.log
	@echo "handoff-bad: the manifest failed the empty view and the Liberty check the swapped corners, as they must"

# Views of a release whose two levels are signed off, from those runs, into a folder of its own:
# releases 1.2.2 and 1.2.3 (make handoff-eco), 1.3.1 and 1.3.2 (make handoff-grade) and 1.4 and
# 1.4.1 (make handoff-narrow), by one recipe. Nothing is laid out or signed off here. Each level's
# SPEF of each corner is its sign-off run's extraction, on which the top's Liberty views, the SDC
# files and the activity read are timed; the partition's Liberty views were made from its run's
# extraction when its layout was built; each DEF and GDS is the file that its run's report names,
# and the netlists are written from that DEF. The virus run takes the patched bench.
#
# The input check stops before any view is written unless the layouts of both levels, the
# partition's views and a finished sign-off run of each level are in place; each run's report
# names the DEF and GDS as they are now (the top's run the partition's GDS and views too); and the
# partition's views are newer than its database and were made from its run's extraction. The SDC
# writer reads one SPEF at both corners, so each run's SS and FF files must be the same extraction.
# The manifest then checks each handed-off file against the runs again and stops on a mismatch.
signed_partition_views := partition.lef partition_ss.lib partition_tt.lib partition_ff.lib
signed_run_files = $(addprefix $(1)/,report.json parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef)
signoff_names = for file in $(2); do \
    sum=$$(sha256sum $$file | cut -d' ' -f1); \
    grep -qF "\"$$file\": \"$$sum\"" $(1) || { echo "handoff: FAIL, $(1) does not name $$file as it is now"; exit 1; }; \
  done; echo "handoff: $(1) names $(words $(2)) files as they are now"

.PHONY: handoff-inputs handoff-signed-bad
handoff-inputs:
	@test -n "$(HANDOFF_SIGNOFF_PARTITION)" -a -n "$(HANDOFF_SIGNOFF_RESOLVER)" \
	  || { echo "handoff: FAIL, name both levels' sign-off runs (HANDOFF_SIGNOFF_PARTITION, HANDOFF_SIGNOFF_RESOLVER)"; exit 1; }
	@for file in $(addprefix $(HANDOFF_PARTITION)/,final.odb final.def final.gds $(signed_partition_views)) \
	  $(addprefix $(HANDOFF_RESOLVER)/,final.odb final.def final.gds) \
	  $(call signed_run_files,$(HANDOFF_SIGNOFF_PARTITION)) $(call signed_run_files,$(HANDOFF_SIGNOFF_RESOLVER)); do \
	  test -s $$file || { echo "handoff: FAIL, no $$file; build and sign off both levels first"; exit 1; }; \
	done
	@$(call signoff_names,$(HANDOFF_SIGNOFF_PARTITION)/report.json,$(HANDOFF_PARTITION)/final.def $(HANDOFF_PARTITION)/final.gds)
	@$(call signoff_names,$(HANDOFF_SIGNOFF_RESOLVER)/report.json,$(HANDOFF_RESOLVER)/final.def $(HANDOFF_RESOLVER)/final.gds \
	  $(HANDOFF_PARTITION)/final.gds $(addprefix $(HANDOFF_PARTITION)/,$(signed_partition_views)))
	@for corner in SS TT FF; do \
	  cmp -s $(HANDOFF_PARTITION)/signoff_spef/$$corner.spef $(HANDOFF_SIGNOFF_PARTITION)/parasitics/$$corner.spef || { \
	    echo "handoff: FAIL, the partition's views were not made from $(HANDOFF_SIGNOFF_PARTITION)/parasitics/$$corner.spef"; \
	    exit 1; }; \
	done
	@for view in $(signed_partition_views); do \
	  for input in final.odb signoff_spef/SS.spef signoff_spef/TT.spef signoff_spef/FF.spef; do \
	    test $(HANDOFF_PARTITION)/$$view -nt $(HANDOFF_PARTITION)/$$input \
	      || { echo "handoff: FAIL, $(HANDOFF_PARTITION)/$$view is older than $$input"; exit 1; }; \
	  done; \
	done
	@for folder in $(HANDOFF_SIGNOFF_PARTITION) $(HANDOFF_SIGNOFF_RESOLVER); do \
	  cmp -s $$folder/parasitics/SS.spef $$folder/parasitics/FF.spef || { \
	    echo "handoff: FAIL, $$folder/parasitics/SS.spef and FF.spef differ, and the SDC writer reads one"; \
	    exit 1; }; \
	done
	@echo "handoff: the layouts, the partition's views and the sign-off runs of both levels are in place"

# Show the manifest's provenance check failing on a copy of the folder once with the partition's
# SS SPEF replaced by the flow's own extraction of the same layout, and once with the top's DEF
# replaced by one with a cell moved by a site, which the top's run does not name
signed_bad = $(HANDOFF)_bad/signed
signed_manifest = $(KLAYOUT_PYTHON) scripts/handoff_manifest.py --folder $(signed_bad) --commit $(HANDOFF_COMMIT) \
  --level partition=bad --level resolver=bad --workload "no run"$(signoff_manifest)

handoff-signed-bad: $(HANDOFF_FILES)
	@test -s $(HANDOFF_PARTITION)/final.spef || { echo "handoff-signed-bad: FAIL, no flow extraction $(HANDOFF_PARTITION)/final.spef"; exit 1; }
	rm -rf $(signed_bad) && mkdir -p $(signed_bad)
	ln -s $(abspath $(HANDOFF_FILES)) $(signed_bad)/
	ln -sfn $(abspath $(HANDOFF_PARTITION)/final.spef) $(signed_bad)/partition_ss.spef
	! cmp -s $(signed_bad)/partition_ss.spef $(HANDOFF)/partition_ss.spef
	! $(signed_manifest) > $(signed_bad)/spef.log
	@grep FAIL $(signed_bad)/spef.log
	grep -q "manifest: FAIL, partition_ss.spef differs from the sign-off extraction $(HANDOFF_SIGNOFF_PARTITION)/parasitics/SS.spef" \
	  $(signed_bad)/spef.log
	ln -sfn $(abspath $(HANDOFF)/partition_ss.spef) $(signed_bad)/partition_ss.spef
	rm $(signed_bad)/resolver.def
	awk '!done && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  sub(/PLACED \( [0-9]+ /, "PLACED ( " x + 54 " "); done = 1 } { print }' $(HANDOFF)/resolver.def > $(signed_bad)/resolver.def
	! cmp -s $(signed_bad)/resolver.def $(HANDOFF)/resolver.def
	! $(signed_manifest) > $(signed_bad)/def.log
	@grep FAIL $(signed_bad)/def.log
	grep -q "manifest: FAIL, resolver.def is not .* as $(HANDOFF_SIGNOFF_RESOLVER)/report.json names it" $(signed_bad)/def.log
	@echo "handoff-signed-bad: the manifest stopped on the SPEF that is not sign-off's and on the DEF that the run does not name, as it must"

# Release 1.2.3: the ECO partition (R16) and the top around it (R39), signed off against the ECO
# partition's views made from R16's extraction
HANDOFF_ECO := build/handoff_eco
HANDOFF_ECO_NOTE := ``resolver.gds`` holds the top layout signed off as release 1.2.3, with the GDS of the ECO partition merged in.
handoff_eco = HANDOFF=$(HANDOFF_ECO) ACTIVITY=build/activity_eco HANDOFF_PARTITION=$(ECO_PARTITION) \
  HANDOFF_RESOLVER=$(ECO_RESOLVER) HANDOFF_CONFIG_PARTITION=partition_eco HANDOFF_CONFIG_RESOLVER=resolver_eco \
  HANDOFF_SIGNOFF_PARTITION=$(ECO_PARTITION_SIGNOFF) HANDOFF_SIGNOFF_RESOLVER=$(ECO_RESOLVER_SIGNOFF) \
  ACTIVITY_SOURCES=$(ECO_SRC) VIRUS_RUN="the patched bench's run" HANDOFF_TARGET="make handoff-eco" \
  HANDOFF_TITLE="Hand-off views of release 1.2.3" HANDOFF_STAGE="bank minimum ECO" HANDOFF_NOTES=HANDOFF_ECO_NOTE

handoff-eco:
	$(MAKE) handoff-inputs $(handoff_eco)
	$(MAKE) eco-sources
	$(MAKE) handoff-views $(handoff_eco)

# Show the manifest, Liberty and provenance checks failing on the ECO's views, and the input
# check on a missing sign-off run
handoff-eco-bad:
	$(MAKE) handoff-inputs $(handoff_eco)
	$(MAKE) handoff-bad $(handoff_eco)
	$(MAKE) handoff-signed-bad $(handoff_eco)
	! $(MAKE) -s handoff-inputs $(handoff_eco) HANDOFF_SIGNOFF_PARTITION=$(HANDOFF_ECO)_bad/no_signoff \
	  > $(HANDOFF_ECO)_bad/inputs_missing.log 2>&1
	@grep FAIL $(HANDOFF_ECO)_bad/inputs_missing.log
	grep -q "handoff: FAIL, no $(HANDOFF_ECO)_bad/no_signoff/report.json" $(HANDOFF_ECO)_bad/inputs_missing.log
	@echo "handoff-eco-bad: the manifest, the Liberty check, the provenance check and the input check failed, as they must"

# Release 1.3.2: the 1.1 GHz grade (R28, R44). Every session reads the constraints at the
# grade's period and partition input window.
HANDOFF_GRADE := build/handoff_grade
HANDOFF_GRADE_PERIOD_NOTE = The Liberty views, the SDC files and the activity read are timed at the core period of the \
  grade, $(GRADE_PERIOD_PS) ps, with the partition keeping $(GRADE_INPUT_PS) ps from input pin to register, which the \
  constraints read from ``CORE_PERIOD_PS`` and ``PARTITION_INPUT_PS``. The virus run clocks the bench at that period.
handoff_grade = HANDOFF=$(HANDOFF_GRADE) ACTIVITY=build/activity_grade CORE_PERIOD_PS=$(GRADE_PERIOD_PS) \
  PARTITION_INPUT_PS=$(GRADE_INPUT_PS) \
  HANDOFF_PARTITION=$(GRADE_PARTITION) HANDOFF_RESOLVER=$(GRADE_RESOLVER) \
  HANDOFF_CONFIG_PARTITION=partition_1100mhz HANDOFF_CONFIG_RESOLVER=resolver_1100mhz \
  HANDOFF_PARTITION_SETTINGS=$(GRADE_PARTITION_SETTINGS) HANDOFF_RESOLVER_SETTINGS=$(GRADE_RESOLVER_SETTINGS) \
  HANDOFF_SIGNOFF_PARTITION=$(GRADE_PARTITION_SIGNOFF) HANDOFF_SIGNOFF_RESOLVER=$(GRADE_RESOLVER_SIGNOFF) \
  PNR_HOOKS=$(GRADE_HOOKS) \
  ACTIVITY_SOURCES=$(ECO_SRC) VIRUS_RUN="the patched bench's run" HANDOFF_TARGET="make handoff-grade" \
  HANDOFF_TITLE="Hand-off views of release 1.3.2" HANDOFF_STAGE="1.1 GHz grade" \
  HANDOFF_NOTES="HANDOFF_GRADE_PERIOD_NOTE"

handoff-grade:
	$(MAKE) handoff-inputs $(handoff_grade)
	$(MAKE) eco-sources
	$(MAKE) handoff-views $(handoff_grade)

# Show the manifest, Liberty and provenance checks failing on the grade's views, the input check
# on a missing sign-off run and on a top run whose report names another layout, and the period
# check on the virus run's log with the bench at 1 ns
handoff-grade-bad:
	$(MAKE) handoff-inputs $(handoff_grade)
	$(MAKE) handoff-bad $(handoff_grade)
	$(MAKE) handoff-signed-bad $(handoff_grade)
	rm -rf $(HANDOFF_GRADE)_bad/stale_signoff
	mkdir -p $(HANDOFF_GRADE)_bad/stale_signoff/parasitics
	ln -s $(abspath $(addprefix $(GRADE_RESOLVER_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)) \
	  $(HANDOFF_GRADE)_bad/stale_signoff/parasitics/
	sed 's|"$(GRADE_RESOLVER)/final.def": "[0-9a-f]*"|"$(GRADE_RESOLVER)/final.def": "0000"|' \
	  $(GRADE_RESOLVER_SIGNOFF)/report.json > $(HANDOFF_GRADE)_bad/stale_signoff/report.json
	! $(MAKE) -s handoff-inputs $(handoff_grade) HANDOFF_SIGNOFF_PARTITION=$(HANDOFF_GRADE)_bad/no_signoff \
	  > $(HANDOFF_GRADE)_bad/inputs_missing.log 2>&1
	@grep FAIL $(HANDOFF_GRADE)_bad/inputs_missing.log
	grep -q "handoff: FAIL, no $(HANDOFF_GRADE)_bad/no_signoff/report.json" $(HANDOFF_GRADE)_bad/inputs_missing.log
	! $(MAKE) -s handoff-inputs $(handoff_grade) HANDOFF_SIGNOFF_RESOLVER=$(HANDOFF_GRADE)_bad/stale_signoff \
	  > $(HANDOFF_GRADE)_bad/inputs_stale.log 2>&1
	@grep FAIL $(HANDOFF_GRADE)_bad/inputs_stale.log
	grep -q "handoff: FAIL, .*stale_signoff/report.json does not name $(GRADE_RESOLVER)/final.def" \
	  $(HANDOFF_GRADE)_bad/inputs_stale.log
	$(MAKE) activity-period-bad $(handoff_grade)
	@echo "handoff-grade-bad: the manifest, the Liberty check, the provenance check, the input check and the period check failed, as they must"

# Show that the virus run's period check fails on its log with the bench clocked at 1 ns
activity-period-bad: $(ACTIVITY)/virus_nets.saif
	@test -n "$(VIRUS_PERIOD_NS)" || { echo "activity-period-bad: FAIL, no CORE_PERIOD_PS to check against"; exit 1; }
	@mkdir -p $(HANDOFF)_bad
	sed 's/clk period $(VIRUS_PERIOD_NS) ns/clk period 1.000 ns/' $(ACTIVITY)/bench.log > $(HANDOFF)_bad/bench.log
	! ( $(call virus_period,$(HANDOFF)_bad/bench.log) ) > $(HANDOFF)_bad/period.log
	@cat $(HANDOFF)_bad/period.log
	grep -q "activity: FAIL, $(HANDOFF)_bad/bench.log does not clock the bench at $(VIRUS_PERIOD_NS) ns" \
	  $(HANDOFF)_bad/period.log

# Release 1.4.1: the narrow derivative (R36, R40), laid out for the cluster's slot at 1.0 GHz.
# Every session reads the constraints with the partition's input window of the derivative. Its top
# has bump feed points of its own, which its sign-off configuration includes. The pin and bump
# tables are written beside the views from that file, so that every feed point is checked against
# the derivative's bumps before any view is written.
HANDOFF_NARROW := build/handoff_narrow
HANDOFF_NARROW_NOTE := ``resolver.gds`` holds the top layout of the narrow derivative signed off as release 1.4.1, \
  with the GDS of its square partition merged in.
HANDOFF_NARROW_SOURCES_NOTE = The drop analysis of the top in its sign-off run feeds the bumps at the points of \
  ``$(NARROW_SOURCES)``, which the bump stage of the narrow derivative writes for its outline. \
  ``integration_pins.rst`` and ``integration_bumps.rst`` in this folder give the pins and bumps of the top.
HANDOFF_NARROW_WINDOW_NOTE = The partition keeps $(NARROW_INPUT_PS) ps from input pin to register, against 200 ps in \
  release 1.2.2, in its Liberty views, its SDC files and its activity read, which the constraints read from \
  ``PARTITION_INPUT_PS``.
handoff_narrow = HANDOFF=$(HANDOFF_NARROW) ACTIVITY=build/activity_narrow PARTITION_INPUT_PS=$(NARROW_INPUT_PS) \
  HANDOFF_PARTITION=$(NARROW_PARTITION) HANDOFF_RESOLVER=$(NARROW_RESOLVER) \
  HANDOFF_CONFIG_PARTITION=partition_narrow HANDOFF_CONFIG_RESOLVER=resolver_narrow \
  HANDOFF_PARTITION_SETTINGS=$(NARROW_PARTITION_SETTINGS) HANDOFF_RESOLVER_SETTINGS=$(NARROW_RESOLVER_SETTINGS) \
  HANDOFF_SIGNOFF_PARTITION=$(NARROW_PARTITION_SIGNOFF) HANDOFF_SIGNOFF_RESOLVER=$(NARROW_RESOLVER_SIGNOFF) \
  HANDOFF_SOURCES=$(NARROW_SOURCES) PIN_TABLES=$(HANDOFF_NARROW)/integration \
  ACTIVITY_SOURCES=$(ECO_SRC) VIRUS_RUN="the patched bench's run" HANDOFF_TARGET="make handoff-narrow" \
  HANDOFF_TITLE="Hand-off views of release 1.4.1" HANDOFF_STAGE="narrow derivative" \
  HANDOFF_NOTES="HANDOFF_NARROW_NOTE HANDOFF_NARROW_WINDOW_NOTE HANDOFF_NARROW_SOURCES_NOTE"

.PHONY: handoff-narrow handoff-narrow-bad narrow-pin-table
# The derivative's pin and bump tables of the integration notes, from its top's final layout of
# run HANDOFF_RUN_RESOLVER and its own bump feed points
narrow-pin-table:
	$(MAKE) pin-table HANDOFF_RESOLVER=$(NARROW_RESOLVER) HANDOFF_SOURCES=$(NARROW_SOURCES) \
	  PIN_TABLES=doc/integration_narrow

handoff-narrow:
	$(MAKE) handoff-inputs $(handoff_narrow)
	$(MAKE) pin-table $(handoff_narrow)
	$(MAKE) eco-sources
	$(MAKE) handoff-views $(handoff_narrow)

# Show the manifest, Liberty and provenance checks failing on the derivative's views, the input
# check on a missing sign-off run and on a top run whose report names another layout, and the
# pin table on the released feed points, which lie off the derivative's bumps
handoff-narrow-bad:
	$(MAKE) handoff-inputs $(handoff_narrow)
	$(MAKE) handoff-bad $(handoff_narrow)
	$(MAKE) handoff-signed-bad $(handoff_narrow)
	rm -rf $(HANDOFF_NARROW)_bad/stale_signoff
	mkdir -p $(HANDOFF_NARROW)_bad/stale_signoff/parasitics
	ln -s $(abspath $(addprefix $(NARROW_RESOLVER_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)) \
	  $(HANDOFF_NARROW)_bad/stale_signoff/parasitics/
	sed 's|"$(NARROW_RESOLVER)/final.def": "[0-9a-f]*"|"$(NARROW_RESOLVER)/final.def": "0000"|' \
	  $(NARROW_RESOLVER_SIGNOFF)/report.json > $(HANDOFF_NARROW)_bad/stale_signoff/report.json
	! $(MAKE) -s handoff-inputs $(handoff_narrow) HANDOFF_SIGNOFF_PARTITION=$(HANDOFF_NARROW)_bad/no_signoff \
	  > $(HANDOFF_NARROW)_bad/inputs_missing.log 2>&1
	@grep FAIL $(HANDOFF_NARROW)_bad/inputs_missing.log
	grep -q "handoff: FAIL, no $(HANDOFF_NARROW)_bad/no_signoff/report.json" $(HANDOFF_NARROW)_bad/inputs_missing.log
	! $(MAKE) -s handoff-inputs $(handoff_narrow) HANDOFF_SIGNOFF_RESOLVER=$(HANDOFF_NARROW)_bad/stale_signoff \
	  > $(HANDOFF_NARROW)_bad/inputs_stale.log 2>&1
	@grep FAIL $(HANDOFF_NARROW)_bad/inputs_stale.log
	grep -q "handoff: FAIL, .*stale_signoff/report.json does not name $(NARROW_RESOLVER)/final.def" \
	  $(HANDOFF_NARROW)_bad/inputs_stale.log
	! $(MAKE) -s pin-table $(handoff_narrow) HANDOFF_SOURCES=signoff/resolver.sources.toml \
	  PIN_TABLES=$(HANDOFF_NARROW)_bad/integration > $(HANDOFF_NARROW)_bad/pins.log 2>&1
	@cat $(HANDOFF_NARROW)_bad/pins.log
	grep -q "pin table: FAIL, VDD feed point M9 .* lies in no VDD bump square" $(HANDOFF_NARROW)_bad/pins.log
	@echo "handoff-narrow-bad: the manifest, the Liberty check, the provenance check, the input check and the pin table failed, as they must"

# Pin and bump tables of the integration notes, from the top's final layout of run HANDOFF_RUN_RESOLVER
# and the bump feed points of its sign-off configuration. A top of another outline names its own
# feed points and writes its tables beside its views. Its bump pitch and size are the released
# settings', which a derivative's settings file reads unchanged.
HANDOFF_SOURCES ?= signoff/resolver.sources.toml
PIN_TABLES ?= doc/integration

pin-table: $(HANDOFF_RESOLVER)/final.def
	@mkdir -p $(dir $(PIN_TABLES)_pins.rst)
	scripts/pin_table.py --def $(HANDOFF_RESOLVER)/final.def --settings flow/resolver/settings.tcl \
	  --sources $(HANDOFF_SOURCES) --run $(HANDOFF_RUN_RESOLVER) \
	  --pins-out $(PIN_TABLES)_pins.rst --bumps-out $(PIN_TABLES)_bumps.rst

# Show that the tables stop on a feed point outside the bumps of its supply
pin-table-bad: $(RESOLVER)/final.def
	@mkdir -p $(HANDOFF)_bad
	! scripts/pin_table.py --def $(RESOLVER)/final.def --settings flow/resolver/settings.tcl \
	  --sources tests/cases/bump_sources_moved.toml --run bad --pins-out $(HANDOFF)_bad/pins.rst \
	  --bumps-out $(HANDOFF)_bad/bumps.rst > $(HANDOFF)_bad/pins.log
	@cat $(HANDOFF)_bad/pins.log
	grep -q "pin table: FAIL, VDD feed point M9 (65.464, 29.76) lies in no VDD bump square" $(HANDOFF)_bad/pins.log
	@echo "pin-table-bad: the tables stopped on the moved feed point, as they must"
