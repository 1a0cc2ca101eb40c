# Release 1.3: the 1.1 GHz grade of release 1.2's design
#
# Both levels again from synthesis of the patched sources at a 909 ps core period, in folders of
# their own, with release 1.1's floorplans. The flow's stage rules run in a make of their own with
# the grade's folders, netlists and settings, so the released builds are never touched.

GRADE := build/grade
GRADE_PERIOD_PS := 909
# The partition's window from input pin to register: 220 ps at 909 ps, against 200 ps released
GRADE_INPUT_PS := 220
GRADE_PARTITION := $(GRADE)/partition
GRADE_RESOLVER := $(GRADE)/resolver
GRADE_CHECKS := $(GRADE)/checks
GRADE_PARTITION_SETTINGS := flow/partition/settings_1100mhz.tcl
GRADE_RESOLVER_SETTINGS := flow/resolver/settings_1100mhz.tcl
GRADE_PARTITION_SIGNOFF ?= build/signoff/partition_1100mhz
GRADE_RESOLVER_SIGNOFF ?= build/signoff/resolver_1100mhz

# Synthesis may take SLVT as well as LVT and RVT, cell by cell where a path needs it
GRADE_SLOW_LIBS := $(SLOW_LIBS) $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_SLVT_,$(lib))))

# The grade's hooks read those of both levels and add its own
GRADE_HOOKS := tools/hooks/grade
GRADE_HOOKS_READ := $(wildcard tools/hooks/*.tcl)

# What the flow's stage rules take for the grade
grade_partition_vars := CORE_PERIOD_PS=$(GRADE_PERIOD_PS) PARTITION_INPUT_PS=$(GRADE_INPUT_PS) PARTITION=$(GRADE_PARTITION) \
  PARTITION_NETLIST=$(GRADE_PARTITION)/synth.v PARTITION_SETTINGS=$(GRADE_PARTITION_SETTINGS) \
  PNR_HOOKS=$(GRADE_HOOKS) PNR_HOOKS_READ='$(GRADE_HOOKS_READ)' PARTITION_PIN_MAP=flow/partition/pin_map.tcl
grade_view_vars := PARTITION_VIEW_SPEF_DIR=$(GRADE_PARTITION)/signoff_spef
grade_resolver_vars := $(grade_partition_vars) $(grade_view_vars) PARTITION_VIEWS=final \
  RESOLVER=$(GRADE_RESOLVER) RESOLVER_NETLIST=$(GRADE_RESOLVER)/synth.v RESOLVER_SETTINGS=$(GRADE_RESOLVER_SETTINGS)

.PHONY: grade grade-sources grade-synth grade-partition grade-partition-place grade-partition-views \
  grade-resolver grade-resolver-place grade-equiv-resolver grade-partition-check

# The grade's bench: the ECO's patched copy with eco/tb_grade.patch, whose idle-update sweep counts
# from an edge fixed to the commit's write, so that it holds at any ratio of pclk to clk. The
# released levels keep the ECO's copy. A hunk that needs an offset or fuzz fails, as for the ECO.
GRADE_SRC := $(GRADE)/src
GRADE_TB_PATCH := eco/tb_grade.patch

grade-sources: $(GRADE_SRC)/applied.stamp

$(GRADE_SRC)/inputs.stamp: $(ECO_SRC)/applied.stamp FORCE
	@mkdir -p $(GRADE_SRC)
	@scripts/stamp.sh $@ $(GRADE_TB_PATCH) $(sort $(wildcard $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/cells/*.sv))

$(GRADE_SRC)/applied.stamp: $(GRADE_SRC)/inputs.stamp
	rm -rf $(GRADE_SRC)/tb $(GRADE_SRC)/patch.log
	cp -r $(ECO_SRC)/tb $(GRADE_SRC)/
	@echo "grade: applying $(GRADE_TB_PATCH)"
	@patch -p1 -F0 --no-backup-if-mismatch -d $(GRADE_SRC) < $(GRADE_TB_PATCH) > $(GRADE_SRC)/patch.log 2>&1 \
	  || { cat $(GRADE_SRC)/patch.log; echo "grade: $(GRADE_TB_PATCH) does not apply"; exit 1; }
	@if grep -q "^Hunk" $(GRADE_SRC)/patch.log; then \
	  cat $(GRADE_SRC)/patch.log; echo "grade: $(GRADE_TB_PATCH) applies only with an offset"; exit 1; \
	fi
	touch $@

# Show that a grade test patch written against other sources stops the copy
.PHONY: grade-sources-bad
grade-sources-bad: eco-sources
	rm -rf $(GRADE)/sources_bad && mkdir -p $(GRADE)/sources_bad
	sed 's/^   task automatic run_idle_update();/   task automatic run_idle_update_stale();/' $(GRADE_TB_PATCH) \
	  > $(GRADE)/sources_bad/tb_grade.patch
	! $(MAKE) -s GRADE_SRC=$(GRADE)/sources_bad/src GRADE_TB_PATCH=$(GRADE)/sources_bad/tb_grade.patch \
	  grade-sources > $(GRADE)/sources_bad/make.log 2>&1
	grep -q "does not apply" $(GRADE)/sources_bad/make.log
	@echo "grade-sources-bad: the copy stopped on the stale test patch as it must"

# The grade's idle-update sweep in the simulator at 0.909 ns and 1.0 ns and at a second pclk phase
# and a third ratio, with the count of each outcome; and the locked bench's sweep, which must fail
# at 0.909 ns
.PHONY: grade-sweep grade-sweep-bad
grade-sweep: grade-sources
	tools/sweep_sim.sh $(ECO_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_CHECKS)/sweep

grade-sweep-bad: eco-sources
	@mkdir -p $(GRADE_CHECKS)
	! tools/sweep_sim.sh $(ECO_SRC)/rtl $(ECO_SRC)/tb $(GRADE_CHECKS)/sweep_bad > $(GRADE_CHECKS)/sweep_bad.log 2>&1
	grep -q "seed 10 at 0.909 ns: .*BENCH FAIL" $(GRADE_CHECKS)/sweep_bad.log
	@echo "grade-sweep-bad: the locked bench's sweep failed at 0.909 ns as it must"

# Synthesis of each level at the grade's period. The settings file holds the period too and stops
# a stage that runs with another, so it is stamped with the synthesis inputs.
grade-synth: $(GRADE_PARTITION)/synth.v $(GRADE_RESOLVER)/synth.v

$(GRADE_PARTITION)/inputs.stamp: $(SRAM_LIB) $(ECO_SRC)/applied.stamp FORCE
	@mkdir -p $(GRADE_PARTITION)
	@scripts/stamp.sh $@ $(ECO_PARTITION_RTL) constraints/partition.sdc $(PARTITION_SDC) \
	  tools/synth.tcl $(SRAM_LIB) $(GRADE_PARTITION_SETTINGS)

$(GRADE_PARTITION)/synth.v: private export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
$(GRADE_PARTITION)/synth.v: private export PARTITION_INPUT_PS := $(GRADE_INPUT_PS)
$(GRADE_PARTITION)/synth.v: private SYNTH_TOP := partition
$(GRADE_PARTITION)/synth.v: private SYNTH_OUT := $(GRADE_PARTITION)
$(GRADE_PARTITION)/synth.v: private SYNTH_RTL = $(ECO_PARTITION_RTL)
$(GRADE_PARTITION)/synth.v: private SYNTH_SDC := $(PARTITION_SDC)
$(GRADE_PARTITION)/synth.v: private SYNTH_LIBS = $(GRADE_SLOW_LIBS) $(SRAM_LIB)
$(GRADE_PARTITION)/synth.v: $(GRADE_PARTITION)/inputs.stamp
	$(synthesize)

$(GRADE_RESOLVER)/inputs.stamp: $(SRAM_LIB) $(ECO_SRC)/applied.stamp FORCE
	@mkdir -p $(GRADE_RESOLVER)
	@scripts/stamp.sh $@ $(ECO_RESOLVER_RTL) constraints/resolver.sdc $(RESOLVER_SDC) \
	  tools/synth.tcl $(GRADE_RESOLVER_SETTINGS)

$(GRADE_RESOLVER)/synth.v: private export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
$(GRADE_RESOLVER)/synth.v: private SYNTH_TOP := resolver
$(GRADE_RESOLVER)/synth.v: private SYNTH_OUT := $(GRADE_RESOLVER)
$(GRADE_RESOLVER)/synth.v: private SYNTH_RTL = $(ECO_RESOLVER_RTL)
$(GRADE_RESOLVER)/synth.v: private SYNTH_SDC := $(RESOLVER_SDC)
$(GRADE_RESOLVER)/synth.v: private SYNTH_BLACKBOX := partition
$(GRADE_RESOLVER)/synth.v: private SYNTH_LIBS = $(GRADE_SLOW_LIBS) $(SRAM_LIB)
$(GRADE_RESOLVER)/synth.v: $(GRADE_RESOLVER)/inputs.stamp
	$(synthesize)

# Equivalence of the top's grade netlist with the patched RTL
grade-equiv-resolver: private SYNTH_TOP := resolver
grade-equiv-resolver: private SYNTH_OUT := $(GRADE_RESOLVER)
grade-equiv-resolver: private SYNTH_RTL = $(ECO_RESOLVER_RTL)
grade-equiv-resolver: private SYNTH_BLACKBOX := partition
grade-equiv-resolver: private SYNTH_LIBS = $(GRADE_SLOW_LIBS) $(SRAM_LIB)
grade-equiv-resolver: private EQUIV_CLOCKS := clk pclk
grade-equiv-resolver: $(GRADE_RESOLVER)/synth.v
	$(prove_equal)

# The grade partition through placement, and to its final layout and GDS
grade-partition-place: $(GRADE_PARTITION)/synth.v
	$(MAKE) $(grade_partition_vars) partition-place

grade-partition: $(GRADE_PARTITION)/synth.v
	$(MAKE) $(grade_partition_vars) partition-final partition-gds

grade-partition-check: grade-partition-place
	$(MAKE) $(grade_partition_vars) partition-check

# The partition's views are timed on the sign-off run's extraction of each corner, copied here
$(eval $(call partition_signoff_extraction,$(GRADE_PARTITION)/signoff_spef,$(GRADE_PARTITION_SIGNOFF),partition_1100mhz))

grade-partition-views:
	$(MAKE) $(grade_partition_vars) $(grade_view_vars) partition-views

# The grade top, on the grade partition's views
grade-resolver-place: $(GRADE_RESOLVER)/synth.v
	$(MAKE) $(grade_resolver_vars) resolver-place

grade-resolver: $(GRADE_RESOLVER)/synth.v
	$(MAKE) $(grade_resolver_vars) resolver-final resolver-gds resolver-bumps

# The grade's bump feed points, written by its own bump stage, into the file that its
# configuration names; the released configurations keep theirs
GRADE_BUMP_SOURCES := signoff/resolver_1100mhz.sources.toml
.PHONY: grade-bump-sources
grade-bump-sources:
	$(MAKE) $(grade_resolver_vars) resolver-bumps
	{ echo "# Bump feed points of the 1.1 GHz grade's top, generated by flow/resolver/bumps.tcl"; \
	  echo "# (make grade-resolver) and copied here from $(GRADE_RESOLVER)/power_sources.toml by make grade-bump-sources"; \
	  tail -n +2 $(GRADE_RESOLVER)/power_sources.toml; } > $(GRADE_BUMP_SOURCES)

# The whole grade. The top reads views made from the partition's sign-off extraction, so the
# partition is signed off in between; the top's bump stage writes the feed points before its
# sign-off.
grade: grade-sources grade-synth
	$(MAKE) grade-partition
	signoff run signoff/partition_1100mhz.toml $(SIGNOFF_OPTIONS)
	$(MAKE) grade-partition-views
	$(MAKE) grade-resolver
	$(MAKE) grade-bump-sources

# Cell and wire split of each bank's worst loop path on a stage of the grade partition
# (LOOP_STAGE, 9_placed by default)
LOOP_STAGE ?= 9_placed
.PHONY: grade-loops
grade-loops: export KIT_DIR := $(KIT_DIR)
grade-loops: export LEVEL := partition
grade-loops: export BUILD_DIR := $(GRADE_PARTITION)
grade-loops: export STAGE_IN := $(LOOP_STAGE)
grade-loops: export LOOP_REPORT := $(GRADE_PARTITION)/loops_$(LOOP_STAGE).rpt
grade-loops: export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
grade-loops: export PARTITION_INPUT_PS := $(GRADE_INPUT_PS)
grade-loops: export SDC := $(PARTITION_SDC)
grade-loops: export MACRO_LEFS := $(SRAM_LEF)
grade-loops: export MACRO_LIBS := $(SRAM_LIB)
grade-loops: export SETTINGS := $(GRADE_PARTITION_SETTINGS)
grade-loops: export PNR_HOOKS := $(GRADE_HOOKS)
grade-loops: export STAGE_THREADS := $(PNR_THREADS)
grade-loops:
	@test -f $(GRADE_PARTITION)/$(LOOP_STAGE).odb || { echo "grade-loops: no $(GRADE_PARTITION)/$(LOOP_STAGE).odb"; exit 1; }
	$(call run_stage,flow/grade/loops.tcl,$(GRADE_PARTITION)/logs/loops_$(LOOP_STAGE).log)

# Correlation of the flow's timing with the sign-off run's on the grade partition: every
# endpoint's slack as the flow reads it on its own extraction, then the worst 100 endpoints of
# each check and corner by sign-off's slack, compared
.PHONY: grade-endpoints grade-correlation grade-correlation-bad
grade-endpoints: export KIT_DIR := $(KIT_DIR)
grade-endpoints: export LEVEL := partition
grade-endpoints: export BUILD_DIR := $(GRADE_PARTITION)
grade-endpoints: export ENDPOINT_REPORT := $(GRADE_PARTITION)/endpoints.txt
grade-endpoints: export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
grade-endpoints: export PARTITION_INPUT_PS := $(GRADE_INPUT_PS)
grade-endpoints: export SDC := $(PARTITION_SDC)
grade-endpoints: export MACRO_LEFS := $(SRAM_LEF)
grade-endpoints: export MACRO_LIBS := $(SRAM_LIB)
grade-endpoints: export SETTINGS := $(GRADE_PARTITION_SETTINGS)
grade-endpoints: export PNR_HOOKS := $(GRADE_HOOKS)
grade-endpoints: export STAGE_THREADS := $(PNR_THREADS)
grade-endpoints:
	@test -f $(GRADE_PARTITION)/final.odb || { echo "grade-endpoints: no $(GRADE_PARTITION)/final.odb"; exit 1; }
	$(call run_stage,flow/grade/endpoints.tcl,$(GRADE_PARTITION)/logs/endpoints.log)

GRADE_CORRELATION_SIGNOFF ?= $(GRADE_PARTITION_SIGNOFF)
grade-correlation: grade-endpoints
	scripts/correlation.py --flow $(GRADE_PARTITION)/endpoints.txt --signoff $(GRADE_CORRELATION_SIGNOFF) \
	  --count 100 --label partition_1100mhz | tee $(GRADE_PARTITION)/correlation.txt

# Show that the comparison stops where sign-off names an endpoint that the flow's file lacks
grade-correlation-bad:
	@mkdir -p $(GRADE)/correlation_bad
	@test -f $(GRADE_PARTITION)/endpoints.txt || { echo "grade-correlation-bad: run grade-correlation first"; exit 1; }
	grep -v 'u_fifo.input_word\[0\]' $(GRADE_PARTITION)/endpoints.txt > $(GRADE)/correlation_bad/endpoints.txt
	! scripts/correlation.py --flow $(GRADE)/correlation_bad/endpoints.txt --signoff $(GRADE_CORRELATION_SIGNOFF) \
	  --count 100000 --label bad > $(GRADE)/correlation_bad/correlation.log
	@cat $(GRADE)/correlation_bad/correlation.log
	grep -q "correlation: FAIL, .* have no flow slack" $(GRADE)/correlation_bad/correlation.log
	@echo "grade-correlation-bad: the comparison stopped on the missing endpoint as it must"

# The project's checks on both grade levels: scan shift through every chain, SLVT share of each
# level and of the whole block, equivalence of each grade netlist to the patched RTL, flat timing
# at SS and FF with skew and insertion, the summed drop at the grade's shares, SRAM power at
# 1.65 mW, drop maps and the four-state reset run on the patched RTL. The release's targets run
# in a make of their own with the grade's folders and settings, so that no stage is remade.
GRADE_IR_LIMITS := $(IR_SUM_LIMITS) --partition-clock-limit 0.5 --resolver-limit 1.1 --partition-limit 1.3
grade_check_vars := $(grade_resolver_vars) CHECKS=$(GRADE_CHECKS) CHECK_STAGE=final \
  PARTITION_SIGNOFF=$(GRADE_PARTITION_SIGNOFF) RESOLVER_SIGNOFF=$(GRADE_RESOLVER_SIGNOFF) SRAM_MW=1.65 \
  IR_LIMITS='$(GRADE_IR_LIMITS)' PARTITION_RTL='$(ECO_PARTITION_RTL)'

.PHONY: grade-signoff-checks grade-scan grade-vt-share grade-equiv grade-flat-timing grade-ir-check \
  grade-sram-power-check grade-ir-maps
grade-scan:
	$(MAKE) $(grade_check_vars) scan-partition scan-resolver
grade-vt-share:
	$(MAKE) $(grade_check_vars) vt-share
grade-equiv: grade-equiv-resolver
	$(MAKE) $(grade_check_vars) equiv-partition-placed
grade-flat-timing:
	$(MAKE) $(grade_check_vars) flat-timing
grade-ir-check:
	$(MAKE) $(grade_check_vars) ir-check
grade-sram-power-check:
	$(MAKE) $(grade_check_vars) sram-power-check
grade-ir-maps:
	$(MAKE) $(grade_check_vars) ir-maps

grade-signoff-checks:
	$(MAKE) grade-scan grade-vt-share grade-equiv eco-four-state
	$(MAKE) grade-flat-timing grade-ir-check grade-sram-power-check grade-ir-maps

# Show that the partition's pin stage stops on a released pin map that leaves out a port
.PHONY: grade-pins-bad
grade-pins-bad:
	@test -f $(GRADE_PARTITION)/2_macros.odb || { echo "grade-pins-bad: no $(GRADE_PARTITION)/2_macros.odb"; exit 1; }
	rm -rf $(GRADE)/pins_bad && mkdir -p $(GRADE)/pins_bad
	cp -r flow $(GRADE)/pins_bad/flow
	cp $(GRADE_PARTITION)/2_macros.odb $(GRADE)/pins_bad/
	grep -v '{{rec_valid}' flow/partition/pin_map.tcl > $(GRADE)/pins_bad/flow/partition/pin_map.tcl
	! CORE_PERIOD_PS=$(GRADE_PERIOD_PS) PARTITION_INPUT_PS=$(GRADE_INPUT_PS) KIT_DIR=$(KIT_DIR) \
	  BUILD_DIR=$(GRADE)/pins_bad SETTINGS=$(GRADE)/pins_bad/flow/partition/settings_1100mhz.tcl \
	  $(PNR) $(GRADE)/pins_bad/flow/partition/pins.tcl > $(GRADE)/pins_bad/pins.log 2>&1
	grep -qF "leaves out 1 ports (rec_valid)" $(GRADE)/pins_bad/pins.log
	@echo "grade-pins-bad: the pin stage stopped on the short pin map as it must"
