# Release 1.2: the bank minimum as an ECO on release 1.1's layouts

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PARTITION := $(ECO)/partition
ECO_RESOLVER := $(ECO)/resolver
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/tb_crossing.patch
ECO_PARTITION_SIGNOFF ?= build/signoff/partition_eco
ECO_RESOLVER_SIGNOFF ?= build/signoff/resolver_eco

.PHONY: eco eco-sources eco-synth eco-equiv eco-sources-bad

# Patched copy of the frozen sources
# A hunk that needs an offset or fuzz fails, so that a patch applies to
# release 1.1's sources exactly as it was written.
eco-sources: $(ECO_SRC)/applied.stamp

$(ECO_SRC)/inputs.stamp: FORCE
	@mkdir -p $(ECO_SRC)
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/*.sh tb/cells/*.sv))

$(ECO_SRC)/applied.stamp: $(ECO_SRC)/inputs.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/patch.log
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "eco: $$patch does not apply"; exit 1; }; \
	  if grep -q "^Hunk" $(ECO_SRC)/patch.log; then \
	    cat $(ECO_SRC)/patch.log; echo "eco: $$patch applies only with an offset"; exit 1; \
	  fi; \
	done
	touch $@

# Show that a patch written against other sources stops the copy
eco-sources-bad:
	rm -rf $(ECO)/sources_bad && mkdir -p $(ECO)/sources_bad
	sed 's/^   assign result = wins/   assign result = winner/' eco/rtl.patch > $(ECO)/sources_bad/rtl.patch
	! $(MAKE) -s ECO_SRC=$(ECO)/sources_bad/src ECO_PATCHES=$(ECO)/sources_bad/rtl.patch eco-sources \
	  > $(ECO)/sources_bad/make.log 2>&1
	grep -q "does not apply" $(ECO)/sources_bad/make.log
	@echo "eco-sources-bad: the copy stopped on the stale patch as it must"

# Show that the two crossing tests fail on the RTL before the crossing mend, each on its own check
CROSSING_BAD := $(ECO)/crossing_bad
CROSSING_BAD_LOGS := $(CROSSING_BAD)/build/tb/logs

.PHONY: crossing-tests-bad
crossing-tests-bad: eco-sources
	rm -rf $(CROSSING_BAD) && mkdir -p $(CROSSING_BAD)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CROSSING_BAD)/
	patch -p1 -F0 --forward --no-backup-if-mismatch -d $(CROSSING_BAD) < tests/cases/rtl_before_crossing_mend.patch
	! $(CROSSING_BAD)/tb/run.sh > $(CROSSING_BAD)/run.log 2>&1
	grep "^FAIL  test=held_commit,seed=13 " $(CROSSING_BAD)/run.log
	grep "^FAIL  test=status_reset,seed=14 " $(CROSSING_BAD)/run.log
	grep -m 1 "held commit trial [0-9]*: the tile was resolved with pattern" '$(CROSSING_BAD_LOGS)/test=held_commit,seed=13.log'
	grep -m 1 "read with rst_n low [0-9]* cycles after its setup edge (during the read) ended with pslverr 0" \
	  '$(CROSSING_BAD_LOGS)/test=status_reset,seed=14.log'
	@echo "crossing-tests-bad: held_commit and status_reset failed on the RTL before the mend as they must"

# Patched sources
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(PARTITION_RTL))
ECO_RESOLVER_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RESOLVER_RTL))

# Synthesis of the patched partition, the reference of the ECO's equivalence
eco-synth: $(ECO_PARTITION)/synth.v

$(ECO_PARTITION)/inputs.stamp: $(SRAM_LIB) $(ECO_SRC)/applied.stamp FORCE
	@mkdir -p $(ECO_PARTITION)
	@scripts/stamp.sh $@ $(ECO_PARTITION_RTL) constraints/partition.sdc $(PARTITION_SDC) \
	  tools/synth.tcl $(SRAM_LIB)

$(ECO_PARTITION)/synth.v: private SYNTH_TOP := partition
$(ECO_PARTITION)/synth.v: private SYNTH_OUT := $(ECO_PARTITION)
$(ECO_PARTITION)/synth.v: private SYNTH_RTL = $(ECO_PARTITION_RTL)
$(ECO_PARTITION)/synth.v: private SYNTH_SDC := $(PARTITION_SDC)
$(ECO_PARTITION)/synth.v: $(ECO_PARTITION)/inputs.stamp
	$(synthesize)

eco-equiv: private SYNTH_TOP := partition
eco-equiv: private SYNTH_OUT := $(ECO_PARTITION)
eco-equiv: private SYNTH_RTL = $(ECO_PARTITION_RTL)
eco-equiv: private EQUIV_CLOCKS := clk
eco-equiv: $(ECO_PARTITION)/synth.v
	$(prove_equal)

# Partition ECO on release 1.1's routed database
ECO_PATCH := $(ECO_PARTITION)/patch
ECO_BANKS := 0 1 2 3
ECO_PATCH_NETLISTS := $(foreach bank,$(ECO_BANKS),$(ECO_PATCH)/bank$(bank)/synth.v)
FLOW_DONT_USE := $(DONT_USE)

.PHONY: eco-locate eco-measure eco-patch eco-partition

# Each step below is redone when its inputs' content changes, as the flow's stages are.

# Find each bank's compare outputs and write its patch
eco-locate: $(ECO_PATCH)/compare.json

$(ECO_PATCH)/locate.stamp: FORCE $(PARTITION)/final.odb
	@scripts/stamp.sh $@ $(PARTITION)/final.v scripts/bank_compare.py

$(ECO_PATCH)/compare.json: $(ECO_PATCH)/locate.stamp
	scripts/bank_compare.py --netlist $(PARTITION)/final.v --kit $(KIT_DIR) --out $(ECO_PATCH) \
	  | tee $(ECO_PATCH)/locate.log

# Show that the finder stops on a partition whose banks already take the new rule
.PHONY: eco-locate-bad
eco-locate-bad: $(ECO_PARTITION)/final.odb
	@mkdir -p $(ECO)/locate_bad
	! scripts/bank_compare.py --netlist $(ECO_PARTITION)/final.v --kit $(KIT_DIR) --out $(ECO)/locate_bad \
	  > $(ECO)/locate_bad/locate.log 2>&1
	grep -q "does not match release 1.1's rule" $(ECO)/locate_bad/locate.log
	@echo "eco-locate-bad: the finder stopped on the patched partition as it must"

# Read each bank's loop slack and the patch budgets on the routed database
eco-measure: $(ECO_PATCH)/loop_slack.rpt

$(ECO_PATCH)/measure.stamp: FORCE $(ECO_PATCH)/compare.json
	@scripts/stamp.sh $@ $(PARTITION)/final.odb $(PARTITION)/final.spef flow/bank_minimum/measure.tcl \
	  flow/bank_minimum/loops.tcl $(foreach bank,$(ECO_BANKS),$(ECO_PATCH)/patch_bank$(bank).tcl)

$(ECO_PATCH)/loop_slack.rpt: private export KIT_DIR := $(KIT_DIR)
$(ECO_PATCH)/loop_slack.rpt: private export LEVEL := partition
$(ECO_PATCH)/loop_slack.rpt: private export BUILD_DIR := $(PARTITION)
$(ECO_PATCH)/loop_slack.rpt: private export STAGE_IN := final
$(ECO_PATCH)/loop_slack.rpt: private export PATCH_DIR := $(ECO_PATCH)
$(ECO_PATCH)/loop_slack.rpt: private export SDC := $(PARTITION_SDC)
$(ECO_PATCH)/loop_slack.rpt: private export MACRO_LEFS := $(SRAM_LEF)
$(ECO_PATCH)/loop_slack.rpt: private export MACRO_LIBS := $(SRAM_LIB)
$(ECO_PATCH)/loop_slack.rpt: private export SETTINGS := flow/partition/settings.tcl
$(ECO_PATCH)/loop_slack.rpt: private export PNR_HOOKS := $(PNR_HOOKS)
$(ECO_PATCH)/loop_slack.rpt: $(ECO_PATCH)/measure.stamp
	$(call run_stage,flow/bank_minimum/measure.tcl,$(ECO_PARTITION)/logs/measure.log)

# Map each bank's patch to gates of two to four inputs at the slow corner, LVT and RVT
eco-patch: $(ECO_PATCH_NETLISTS)
	@cat $(ECO_PATCH)/bank*/results.rpt | awk '$$1 == "cells" {total += $$2} END {print "eco: patch logic of", total, "cells"}'

$(ECO_PATCH)/bank%/inputs.stamp: FORCE $(ECO_PATCH)/loop_slack.rpt
	@scripts/stamp.sh $@ $(ECO_PATCH)/patch_bank$*.sv $(ECO_PATCH)/patch_bank$*.sdc $(ECO_PATCH)/wide_cells.txt \
	  tools/synth.tcl

$(ECO_PATCH)/bank%/synth.v: private SYNTH_TOP = bank_minimum_patch_$*
$(ECO_PATCH)/bank%/synth.v: private SYNTH_OUT = $(ECO_PATCH)/bank$*
$(ECO_PATCH)/bank%/synth.v: private SYNTH_RTL = $(ECO_PATCH)/patch_bank$*.sv
$(ECO_PATCH)/bank%/synth.v: private SYNTH_SDC = $(ECO_PATCH)/patch_bank$*.sdc
$(ECO_PATCH)/bank%/synth.v: private SYNTH_LIBS = $(SLOW_LIBS)
$(ECO_PATCH)/bank%/synth.v: private DONT_USE = $(FLOW_DONT_USE) $(shell cat $(ECO_PATCH)/wide_cells.txt)
$(ECO_PATCH)/bank%/synth.v: $(ECO_PATCH)/bank%/inputs.stamp
	$(synthesize)

# Insert, place and route the patch, then swap, refill and write the layout
$(ECO_PATCH)/cells_bank%.tcl: $(ECO_PATCH)/bank%/synth.v scripts/patch_cells.py
	scripts/patch_cells.py $< $@

eco_apply_inputs := $(foreach bank,$(ECO_BANKS),$(ECO_PATCH)/cells_bank$(bank).tcl $(ECO_PATCH)/patch_bank$(bank).tcl) \
  $(ECO_PATCH)/wide_cells.txt flow/bank_minimum/apply.tcl flow/bank_minimum/loops.tcl $(COMMON) $(backend_inputs)

$(ECO_PARTITION)/apply.stamp: FORCE $(eco_apply_inputs) $(PARTITION)/final.odb
	@scripts/stamp.sh $@ $(eco_apply_inputs) $(PARTITION)/final.odb

$(ECO_PARTITION)/final.odb: private export KIT_DIR := $(KIT_DIR)
$(ECO_PARTITION)/final.odb: private export LEVEL := partition
$(ECO_PARTITION)/final.odb: private export BUILD_DIR := $(PARTITION)
$(ECO_PARTITION)/final.odb: private export STAGE_IN := final
$(ECO_PARTITION)/final.odb: private export PATCH_DIR := $(ECO_PATCH)
$(ECO_PARTITION)/final.odb: private export ECO_DIR := $(ECO_PARTITION)
$(ECO_PARTITION)/final.odb: private export SDC := $(PARTITION_SDC)
$(ECO_PARTITION)/final.odb: private export MACRO_LEFS := $(SRAM_LEF)
$(ECO_PARTITION)/final.odb: private export MACRO_LIBS := $(SRAM_LIB)
$(ECO_PARTITION)/final.odb: private export SETTINGS := flow/partition/settings.tcl
$(ECO_PARTITION)/final.odb: private export PNR_HOOKS := $(PNR_HOOKS)
$(ECO_PARTITION)/final.odb: private export STAGE_THREADS := $(PNR_THREADS)
$(ECO_PARTITION)/final.odb: $(ECO_PARTITION)/apply.stamp
	$(call run_stage,flow/bank_minimum/apply.tcl,$(ECO_PARTITION)/logs/apply.log)

eco-partition: $(ECO_PARTITION)/final.odb

# Views of the ECO partition, each timing view in a session of its own corner, made from
# partition_eco's sign-off extraction of that corner as the grade's are, so that the top is timed
# on the parasitics that signed the partition off. make eco signs the partition off first.
ECO_PARTITION_VIEW_SPEF_DIR := $(ECO_PARTITION)/signoff_spef
$(eval $(call partition_signoff_extraction,$(ECO_PARTITION_VIEW_SPEF_DIR),$(ECO_PARTITION_SIGNOFF),partition_eco))
$(eval $(call partition_views,$(ECO_PARTITION),flow/partition/settings.tcl,$(PNR_HOOKS),$(ECO_PARTITION_VIEW_SPEF_DIR)))

$(ECO_PARTITION)/final.def: $(ECO_PARTITION)/final.odb

$(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/final.odb scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_PARTITION)/final.def --out $@ --kit $(KIT_DIR) \
	  --lef $(SRAM_LEF) --allow-empty 'fakeregfile_*'

$(ECO_PARTITION)/final.png: export KIT_DIR := $(KIT_DIR)
$(ECO_PARTITION)/final.png: export MACRO_LEFS := $(SRAM_LEF)
$(ECO_PARTITION)/final.png: $(ECO_PARTITION)/final.odb flow/picture.tcl
	DEF=$(ECO_PARTITION)/final.def PICTURE=$@ RESOLUTION=0.1 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: eco-partition-views eco-partition-gds eco-latency eco-latency-bad
eco-partition-views: $(addprefix $(ECO_PARTITION)/,partition.lef partition_ss.lib partition_tt.lib partition_ff.lib)
eco-partition-gds: $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/final.png

# Hold the ECO partition's clock latency to release 1.1's at SS and FF, before the top reads its views
eco-latency: $(ECO_PARTITION)/partition_ss.latency $(ECO_PARTITION)/partition_ff.latency
	scripts/check_latency.py --limit 1.0 \
	  ss=$(PARTITION)/partition_ss.latency,$(ECO_PARTITION)/partition_ss.latency \
	  ff=$(PARTITION)/partition_ff.latency,$(ECO_PARTITION)/partition_ff.latency

# Show that the check fails on a partition view whose FF latency is 2.1 ps later
eco-latency-bad: $(PARTITION)/partition_ff.latency
	! scripts/check_latency.py --limit 1.0 ff=$(PARTITION)/partition_ff.latency,tests/cases/latency_ff_late.latency
	@echo "eco-latency-bad: the latency check failed on the late view as it must"

# Top of release 1.2: release 1.1's routed top against the ECO partition's views, changed only
# by a timing ECO of its own where those views need it. Release 1.1's top is kept as a file of
# its own, the start of the frozen check.
$(ECO_RESOLVER)/start.def: $(RESOLVER)/final.odb
	@mkdir -p $(ECO_RESOLVER)
	cp $(RESOLVER)/final.def $@

# The start of the sign-off command's frozen check: release 1.1's top database, written from its
# final DEF by OpenROAD in the schema that the check reads, which the layout tool's database is not
DB_TOOL ?= openroad -exit -no_init -threads 1
$(ECO_RESOLVER)/start.odb: export KIT_DIR := $(KIT_DIR)
$(ECO_RESOLVER)/start.odb: export MACRO_LEFS := $(PARTITION)/partition.lef
$(ECO_RESOLVER)/start.odb: $(RESOLVER)/final.odb flow/bank_minimum/start_db.tcl
	@mkdir -p $(ECO_RESOLVER)/logs
	DEF=$(RESOLVER)/final.def DB=$@ $(DB_TOOL) flow/bank_minimum/start_db.tcl > $(ECO_RESOLVER)/logs/start_db.log 2>&1 \
	  || { tail -5 $(ECO_RESOLVER)/logs/start_db.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_RESOLVER)/logs/start_db.log

eco_top_inputs := flow/bank_minimum/top.tcl $(resolver_backend) \
  $(addprefix $(ECO_PARTITION)/,partition.lef partition_ss.lib partition_ff.lib partition_ff.latency)

$(ECO_RESOLVER)/final.odb: private export KIT_DIR := $(KIT_DIR)
$(ECO_RESOLVER)/final.odb: private export LEVEL := resolver
$(ECO_RESOLVER)/final.odb: private export BUILD_DIR := $(RESOLVER)
$(ECO_RESOLVER)/final.odb: private export STAGE_IN := final
$(ECO_RESOLVER)/final.odb: private export ECO_DIR := $(ECO_RESOLVER)
$(ECO_RESOLVER)/final.odb: private export NETLIST := $(RESOLVER_NETLIST)
$(ECO_RESOLVER)/final.odb: private export SDC := $(RESOLVER_SDC)
$(ECO_RESOLVER)/final.odb: private export MACRO_LEFS := $(ECO_PARTITION)/partition.lef
$(ECO_RESOLVER)/final.odb: private export MACRO_LIBS := $(ECO_PARTITION)/partition_ss.lib
$(ECO_RESOLVER)/final.odb: private export MACRO_LIBS_SS := $(ECO_PARTITION)/partition_ss.lib
$(ECO_RESOLVER)/final.odb: private export MACRO_LIBS_FF := $(ECO_PARTITION)/partition_ff.lib
$(ECO_RESOLVER)/final.odb: private export PARTITION_LATENCY_FF := $(ECO_PARTITION)/partition_ff.latency
$(ECO_RESOLVER)/final.odb: private export SETTINGS := flow/resolver/settings.tcl
$(ECO_RESOLVER)/final.odb: private export PNR_HOOKS := $(PNR_HOOKS)
$(ECO_RESOLVER)/final.odb: private export STAGE_THREADS := $(PNR_THREADS)
$(ECO_RESOLVER)/final.odb: $(eco_top_inputs) $(RESOLVER)/final.odb $(ECO_RESOLVER)/start.def
	$(call run_stage,flow/bank_minimum/top.tcl,$(ECO_RESOLVER)/logs/top.log)

$(ECO_RESOLVER)/final.def: $(ECO_RESOLVER)/final.odb

# The ECO partition's layout is merged into the top's
$(ECO_RESOLVER)/final.gds: $(ECO_RESOLVER)/final.odb $(ECO_PARTITION)/final.gds scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_RESOLVER)/final.def --out $@ --kit $(KIT_DIR) \
	  --lef $(ECO_PARTITION)/partition.lef --gds $(ECO_PARTITION)/final.gds

$(ECO_RESOLVER)/final.png: export KIT_DIR := $(KIT_DIR)
$(ECO_RESOLVER)/final.png: export MACRO_LEFS := $(ECO_PARTITION)/partition.lef
$(ECO_RESOLVER)/final.png: $(ECO_RESOLVER)/final.odb flow/picture.tcl
	DEF=$(ECO_RESOLVER)/final.def PICTURE=$@ RESOLUTION=0.4 $(PICTURE_TOOL) flow/picture.tcl

.PHONY: eco-resolver eco-resolver-gds
eco-resolver: $(ECO_RESOLVER)/final.odb
eco-resolver-gds: $(ECO_RESOLVER)/final.gds $(ECO_RESOLVER)/final.png

# The whole ECO of release 1.2 on release 1.1's layouts. The top reads views made from the ECO
# partition's sign-off extraction (release 1.2.2), so the partition is signed off in between.
eco: eco-sources eco-synth
	$(MAKE) eco-partition eco-partition-gds
	signoff run signoff/partition_eco.toml $(SIGNOFF_OPTIONS)
	$(MAKE) eco-partition-views
	$(MAKE) eco-resolver eco-resolver-gds $(ECO_RESOLVER)/start.odb

include eco_checks.mk
.SECONDARY: $(foreach bank,$(ECO_BANKS),$(ECO_PATCH)/bank$(bank)/inputs.stamp $(ECO_PATCH)/cells_bank$(bank).tcl)

# Hold the top of release 1.2 to release 1.1's, file for file, where the sign-off command's
# frozen check can't run because the two layouts are one
.PHONY: eco-top-kept eco-top-kept-bad
eco-top-kept: $(ECO_RESOLVER)/final.odb $(ECO_RESOLVER)/start.def
	cmp $(ECO_RESOLVER)/start.def $(ECO_RESOLVER)/final.def
	@echo "eco-top-kept: the top's layout is release 1.1's, so its logic, placement, pins, pin order and outline are kept"

# Show that it fails on a top with one cell moved by a site
eco-top-kept-bad: $(ECO_RESOLVER)/start.def
	@mkdir -p $(ECO)/top_kept_bad
	awk '!done && match($$0, /PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  sub(/PLACED \( [0-9]+ /, "PLACED ( " x + 54 " "); done = 1 } { print }' \
	  $(ECO_RESOLVER)/start.def > $(ECO)/top_kept_bad/moved.def
	! cmp $(ECO_RESOLVER)/start.def $(ECO)/top_kept_bad/moved.def
	@echo "eco-top-kept-bad: the comparison failed on the moved cell as it must"
