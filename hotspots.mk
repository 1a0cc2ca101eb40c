# Static drop hot spots

.PHONY: hotspots hotspots-partition hotspots-resolver hotspots-compare hotspots-bad hotspots-eco hotspots-grade \
  hotspots-narrow hotspots-narrow-fix

HOTSPOT_OUT ?= build/hotspots
HOTSPOT_TABLES ?= runs
HOTSPOT_PARTITION_SIGNOFF ?= $(PARTITION_SIGNOFF)
HOTSPOT_RESOLVER_SIGNOFF ?= $(RESOLVER_SIGNOFF)
HOTSPOT_PARTITION_RUN ?= R11
HOTSPOT_RESOLVER_RUN ?= R12
HOTSPOT_VIEWS ?= $(PARTITION)
HOTSPOT_SOURCES ?= signoff/resolver.sources.toml
HOTSPOT_CORNERS := SS FF
HOTSPOT_INSERTED_PORTS := scan_in* scan_out*

# The regions of an earlier run, FILE:LABEL, to time again at their boxes in this one
HOTSPOT_EARLIER ?=
hotspot_earlier = $(if $(HOTSPOT_EARLIER),--areas-from $(HOTSPOT_EARLIER))

# The named areas: each bank's forward registers, the clock cells at each SRAM, and each column's broadcast stage
HOTSPOT_PARTITION_AREAS := --area 'bank loop=g_bank\[(\d+)\]\.u_bank\.(?:forward|second)_word' \
  --clock-area 'SRAM clock buffers=$(MACROS)'
HOTSPOT_RESOLVER_AREAS := --area 'broadcast spine=u_spine\.gen_column\[(\d+)\]\.(?:shared_register|u_record_delay)' \
  $(HOTSPOT_RESOLVER_EXTRA_AREAS)
HOTSPOT_RESOLVER_EXTRA_AREAS ?=

# The regions are timed in OpenSTA, the timer that sign-off runs. The layout tool's timer read the
# partition of R14 at SS 5 ps apart from sign-off's on a high-fanout input (rec_valid, hold
# +20.2 against +25.2 ps); OpenSTA reads +25.2 ps.
HOTSPOT_STA ?= sta -no_splash -exit

# Time one level's regions at one corner; $(1) level, $(2) corner, $(3) sign-off folder, $(4) libraries,
# $(5) constraints, $(6) macros whose inputs end paths
hotspot_timing = echo "hotspots: timing $(1) at $(2)"; \
  CORNER=$(2) SIGNOFF_OUT=$(3) TOP=$(1) LIBS='$(4)' SDC='$(5)' MACROS='$(6)' INSERTED_PORTS='$(HOTSPOT_INSERTED_PORTS)' \
  REGIONS=$(HOTSPOT_OUT)/$(1)/regions.txt TIMING_OUT=$(HOTSPOT_OUT)/$(1)/timing_$(2).tsv \
  $(HOTSPOT_STA) scripts/hotspot_timing.tcl > $(HOTSPOT_OUT)/$(1)/timing_$(2).log 2>&1 \
  || { grep "hotspot timing" $(HOTSPOT_OUT)/$(1)/timing_$(2).log; tail -5 $(HOTSPOT_OUT)/$(1)/timing_$(2).log; exit 1; }; \
  grep "hotspot timing $(2): level" $(HOTSPOT_OUT)/$(1)/timing_$(2).log

hotspots: hotspots-partition hotspots-resolver

hotspots-partition: $(SRAM_LIB)
	@mkdir -p $(HOTSPOT_OUT)/partition
	$(CHECK_PYTHON) scripts/hotspots.py find --level partition --signoff $(HOTSPOT_PARTITION_SIGNOFF) \
	  --top $(HOTSPOT_RESOLVER_SIGNOFF) --feed M5 --pins M6 $(HOTSPOT_PARTITION_AREAS) $(hotspot_earlier) --prefix P \
	  --out $(HOTSPOT_OUT)/partition
	@$(foreach corner,$(HOTSPOT_CORNERS),$(call hotspot_timing,partition,$(corner),$(HOTSPOT_PARTITION_SIGNOFF),\
	  $(call flat_libs,$(corner)),$(PARTITION_SDC),$(MACROS)) &&) true
	$(CHECK_PYTHON) scripts/hotspots.py table --regions $(HOTSPOT_OUT)/partition/regions.json \
	  $(foreach corner,$(HOTSPOT_CORNERS),--timing $(corner)=$(HOTSPOT_OUT)/partition/timing_$(corner).tsv) \
	  --run $(HOTSPOT_PARTITION_RUN) --out $(HOTSPOT_TABLES)/hotspots-partition.inc

hotspots-resolver: $(SRAM_LIB)
	@mkdir -p $(HOTSPOT_OUT)/resolver
	$(CHECK_PYTHON) scripts/hotspots.py find --level resolver --signoff $(HOTSPOT_RESOLVER_SIGNOFF) \
	  --partition $(HOTSPOT_PARTITION_SIGNOFF) --sources $(HOTSPOT_SOURCES) --feed M7 $(HOTSPOT_RESOLVER_AREAS) $(hotspot_earlier) \
	  --prefix T --out $(HOTSPOT_OUT)/resolver
	@$(foreach corner,$(HOTSPOT_CORNERS),$(call hotspot_timing,resolver,$(corner),$(HOTSPOT_RESOLVER_SIGNOFF),\
	  $(call flat_libs,$(corner)) $(HOTSPOT_VIEWS)/partition_$(shell echo $(corner) | tr A-Z a-z).lib,\
	  $(RESOLVER_SDC),partition) &&) true
	$(CHECK_PYTHON) scripts/hotspots.py table --regions $(HOTSPOT_OUT)/resolver/regions.json \
	  $(foreach corner,$(HOTSPOT_CORNERS),--timing $(corner)=$(HOTSPOT_OUT)/resolver/timing_$(corner).tsv) \
	  --run $(HOTSPOT_RESOLVER_RUN) --out $(HOTSPOT_TABLES)/hotspots-resolver.inc

# Release 1.2: the bank loops of the partition before the ECO and after it, each found and timed
# as hotspots-partition does on its own sign-off run, and summed with the top run beside it
HOTSPOT_ECO_OUT ?= build/hotspots_eco
HOTSPOT_ECO_BEFORE_RUN ?= R14
HOTSPOT_ECO_BEFORE_TOP ?= R15
HOTSPOT_ECO_AFTER_RUN ?= R16
HOTSPOT_ECO_AFTER_TOP ?= R17

hotspots-eco:
	$(MAKE) hotspots-partition HOTSPOT_OUT=$(HOTSPOT_ECO_OUT)/before HOTSPOT_TABLES=$(HOTSPOT_ECO_OUT)/before \
	  HOTSPOT_PARTITION_SIGNOFF=$(PARTITION_SIGNOFF) HOTSPOT_RESOLVER_SIGNOFF=$(RESOLVER_SIGNOFF) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_ECO_BEFORE_RUN)
	$(MAKE) hotspots-partition HOTSPOT_OUT=$(HOTSPOT_ECO_OUT)/after HOTSPOT_TABLES=$(HOTSPOT_ECO_OUT)/after \
	  HOTSPOT_PARTITION_SIGNOFF=$(ECO_PARTITION_SIGNOFF) HOTSPOT_RESOLVER_SIGNOFF=$(ECO_RESOLVER_SIGNOFF) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_ECO_AFTER_RUN)
	$(CHECK_PYTHON) scripts/hotspots.py areas --title 'bank loop \d+' \
	  --before $(HOTSPOT_ECO_OUT)/before/partition --before-run $(HOTSPOT_ECO_BEFORE_RUN) \
	  --before-top $(HOTSPOT_ECO_BEFORE_TOP) --after $(HOTSPOT_ECO_OUT)/after/partition \
	  --after-run $(HOTSPOT_ECO_AFTER_RUN) --after-top $(HOTSPOT_ECO_AFTER_TOP) \
	  --out $(HOTSPOT_TABLES)/hotspots-bank-loops-eco.inc

# Compare a run's regions with the same boxes in a later run that was found with HOTSPOT_EARLIER
hotspots-compare:
	$(CHECK_PYTHON) scripts/hotspots.py compare --before $(HOTSPOT_BEFORE) --before-run $(HOTSPOT_BEFORE_RUN) \
	  --after $(HOTSPOT_AFTER) --after-run $(HOTSPOT_AFTER_RUN) --out $(HOTSPOT_COMPARE_OUT)

# Show that the region finder fails on a level whose drop file leaves out a cell
hotspots-bad:
	@mkdir -p $(HOTSPOT_OUT)/bad
	! $(CHECK_PYTHON) scripts/hotspots.py find --level partition --signoff tests/cases/hotspots_bad --feed M5 \
	  --pins M6 --prefix P --out $(HOTSPOT_OUT)/bad > $(HOTSPOT_OUT)/bad/find.log
	@cat $(HOTSPOT_OUT)/bad/find.log
	grep -q "FAIL, 1 instances lack a voltage on a rail, first u_hot" $(HOTSPOT_OUT)/bad/find.log
	@echo "hotspots-bad: the region finder failed on the cell without a voltage as it must"

# Release 1.3: the grade's regions beside release 1.2's, each level found and timed on its own
# sign-off runs (release 1.2's at 1,000 ps, the grade's at 909 ps): the bank loops and the clock
# buffers at the SRAM pins of the partition, and the north pass-through stage, whose port buffers
# and registers stand at the top's north edge. The grade is placed anew, so an area's box is where
# each layout put its cells, and the boxes are not held to each other.
HOTSPOT_GRADE_OUT ?= build/hotspots_grade
HOTSPOT_GRADE_BEFORE_RUN ?= R16
HOTSPOT_GRADE_BEFORE_TOP ?= R18
HOTSPOT_GRADE_AFTER_RUN ?= unrecorded
HOTSPOT_GRADE_AFTER_TOP ?= unrecorded
hotspot_north := HOTSPOT_RESOLVER_EXTRA_AREAS="--area 'north pass-through stage=u_passthrough\.(data_stage|sideband_stage)'"
hotspots-grade:
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_GRADE_OUT)/before \
	  HOTSPOT_TABLES=$(HOTSPOT_GRADE_OUT)/before HOTSPOT_PARTITION_SIGNOFF=$(ECO_PARTITION_SIGNOFF) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(ECO_RESOLVER_SIGNOFF) HOTSPOT_VIEWS=$(ECO_PARTITION) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_GRADE_BEFORE_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_GRADE_BEFORE_TOP) \
	  $(hotspot_north)
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_GRADE_OUT)/after \
	  HOTSPOT_TABLES=$(HOTSPOT_GRADE_OUT)/after HOTSPOT_PARTITION_SIGNOFF=$(GRADE_PARTITION_SIGNOFF) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(GRADE_RESOLVER_SIGNOFF) HOTSPOT_VIEWS=$(GRADE_PARTITION) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_GRADE_AFTER_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_GRADE_AFTER_TOP) \
	  HOTSPOT_SOURCES=$(GRADE_BUMP_SOURCES) CORE_PERIOD_PS=$(GRADE_PERIOD_PS) PARTITION_INPUT_PS=$(GRADE_INPUT_PS) $(hotspot_north)
	$(CHECK_PYTHON) scripts/hotspots.py areas --title '(bank loop \d+|SRAM clock buffers .*)' \
	  --before $(HOTSPOT_GRADE_OUT)/before/partition --before-run $(HOTSPOT_GRADE_BEFORE_RUN) \
	  --before-top $(HOTSPOT_GRADE_BEFORE_TOP) --after $(HOTSPOT_GRADE_OUT)/after/partition \
	  --after-run $(HOTSPOT_GRADE_AFTER_RUN) --after-top $(HOTSPOT_GRADE_AFTER_TOP) \
	  --box-tolerance 1000 --out $(HOTSPOT_TABLES)/hotspots-partition-grade.inc
	$(CHECK_PYTHON) scripts/hotspots.py areas --title 'north pass-through stage .*' \
	  --before $(HOTSPOT_GRADE_OUT)/before/resolver --before-run $(HOTSPOT_GRADE_BEFORE_TOP) \
	  --before-top $(HOTSPOT_GRADE_BEFORE_TOP) --after $(HOTSPOT_GRADE_OUT)/after/resolver \
	  --after-run $(HOTSPOT_GRADE_AFTER_TOP) --after-top $(HOTSPOT_GRADE_AFTER_TOP) \
	  --box-tolerance 1000 --out $(HOTSPOT_TABLES)/hotspots-resolver-grade.inc

# Release 1.4: the derivative's regions beside release 1.2.2's, each level found and timed on its
# own sign-off runs (the derivative's partition with its own input window), and each top fed at the
# bump points of its own outline: the bank loops and the clock buffers at the SRAM pins of the
# partition, and the north pass-through stage, whose port buffers were the released top's hot spot
# and stand at a north edge 17% shorter in the derivative. The derivative is laid out anew in other
# outlines, so the boxes are not held to each other.
HOTSPOT_NARROW_OUT ?= build/hotspots_narrow
HOTSPOT_NARROW_BEFORE_RUN ?= R16
HOTSPOT_NARROW_BEFORE_TOP ?= R30
HOTSPOT_NARROW_AFTER_RUN ?= unrecorded
HOTSPOT_NARROW_AFTER_TOP ?= unrecorded
hotspots-narrow:
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_NARROW_OUT)/before \
	  HOTSPOT_TABLES=$(HOTSPOT_NARROW_OUT)/before HOTSPOT_PARTITION_SIGNOFF=$(ECO_PARTITION_SIGNOFF) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(ECO_RESOLVER_SIGNOFF) HOTSPOT_VIEWS=$(ECO_PARTITION) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_NARROW_BEFORE_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_NARROW_BEFORE_TOP) \
	  $(hotspot_north)
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_NARROW_OUT)/after \
	  HOTSPOT_TABLES=$(HOTSPOT_NARROW_OUT)/after HOTSPOT_PARTITION_SIGNOFF=$(NARROW_PARTITION_SIGNOFF) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(NARROW_RESOLVER_SIGNOFF) HOTSPOT_VIEWS=$(NARROW_PARTITION) \
	  HOTSPOT_SOURCES=$(NARROW_SOURCES) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_NARROW_AFTER_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_NARROW_AFTER_TOP) \
	  PARTITION_INPUT_PS=$(NARROW_INPUT_PS) $(hotspot_north)
	$(CHECK_PYTHON) scripts/hotspots.py areas --title '(bank loop \d+|SRAM clock buffers .*)' \
	  --before $(HOTSPOT_NARROW_OUT)/before/partition --before-run $(HOTSPOT_NARROW_BEFORE_RUN) \
	  --before-top $(HOTSPOT_NARROW_BEFORE_TOP) --after $(HOTSPOT_NARROW_OUT)/after/partition \
	  --after-run $(HOTSPOT_NARROW_AFTER_RUN) --after-top $(HOTSPOT_NARROW_AFTER_TOP) \
	  --box-tolerance 1000 --out $(HOTSPOT_TABLES)/hotspots-partition-narrow.inc
	$(CHECK_PYTHON) scripts/hotspots.py areas --title 'north pass-through stage .*' \
	  --before $(HOTSPOT_NARROW_OUT)/before/resolver --before-run $(HOTSPOT_NARROW_BEFORE_TOP) \
	  --before-top $(HOTSPOT_NARROW_BEFORE_TOP) --after $(HOTSPOT_NARROW_OUT)/after/resolver \
	  --after-run $(HOTSPOT_NARROW_AFTER_TOP) --after-top $(HOTSPOT_NARROW_AFTER_TOP) \
	  --box-tolerance 1000 --out $(HOTSPOT_TABLES)/hotspots-resolver-narrow.inc

# Release 1.4: the derivative's own hot spot, the clock buffers at its fourth SRAM, before the grid
# stage shared a core strap with that SRAM's flank (R33 with the top of R35, on R33's views) and
# after it (HOTSPOT_NARROW_FIX_AFTER_RUN with its top). The layouts before the fix come from an
# earlier commit, so their sign-off folders and views are given by path. The partition is placed
# again from its grid stage on, so the buffers' boxes are not held to each other.
HOTSPOT_NARROW_FIX_OUT ?= build/hotspots_narrow_fix
HOTSPOT_NARROW_FIX_BEFORE_PARTITION ?= build/signoff_release/partition_narrow
HOTSPOT_NARROW_FIX_BEFORE_RESOLVER ?= build/signoff/resolver_narrow
HOTSPOT_NARROW_FIX_BEFORE_VIEWS ?= $(NARROW_PARTITION)
HOTSPOT_NARROW_FIX_BEFORE_RUN ?= R33
HOTSPOT_NARROW_FIX_BEFORE_TOP ?= R35
HOTSPOT_NARROW_FIX_AFTER_RUN ?= unrecorded
HOTSPOT_NARROW_FIX_AFTER_TOP ?= unrecorded
.PHONY: hotspots-narrow-fix-before hotspots-narrow-fix-after
hotspots-narrow-fix: hotspots-narrow-fix-before hotspots-narrow-fix-after
	$(CHECK_PYTHON) scripts/hotspots.py areas --title 'SRAM clock buffers .*' \
	  --before $(HOTSPOT_NARROW_FIX_OUT)/before/partition --before-run $(HOTSPOT_NARROW_FIX_BEFORE_RUN) \
	  --before-top $(HOTSPOT_NARROW_FIX_BEFORE_TOP) --after $(HOTSPOT_NARROW_FIX_OUT)/after/partition \
	  --after-run $(HOTSPOT_NARROW_FIX_AFTER_RUN) --after-top $(HOTSPOT_NARROW_FIX_AFTER_TOP) \
	  --box-tolerance 1000 --out $(HOTSPOT_TABLES)/hotspots-partition-narrow-fix.inc

hotspots-narrow-fix-before:
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_NARROW_FIX_OUT)/before \
	  HOTSPOT_TABLES=$(HOTSPOT_NARROW_FIX_OUT)/before HOTSPOT_PARTITION_SIGNOFF=$(HOTSPOT_NARROW_FIX_BEFORE_PARTITION) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(HOTSPOT_NARROW_FIX_BEFORE_RESOLVER) HOTSPOT_VIEWS=$(HOTSPOT_NARROW_FIX_BEFORE_VIEWS) \
	  HOTSPOT_SOURCES=$(NARROW_SOURCES) PARTITION_INPUT_PS=$(NARROW_INPUT_PS) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_NARROW_FIX_BEFORE_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_NARROW_FIX_BEFORE_TOP)

hotspots-narrow-fix-after:
	$(MAKE) hotspots-partition hotspots-resolver HOTSPOT_OUT=$(HOTSPOT_NARROW_FIX_OUT)/after \
	  HOTSPOT_TABLES=$(HOTSPOT_NARROW_FIX_OUT)/after HOTSPOT_PARTITION_SIGNOFF=$(NARROW_PARTITION_SIGNOFF) \
	  HOTSPOT_RESOLVER_SIGNOFF=$(NARROW_RESOLVER_SIGNOFF) HOTSPOT_VIEWS=$(NARROW_PARTITION) \
	  HOTSPOT_SOURCES=$(NARROW_SOURCES) PARTITION_INPUT_PS=$(NARROW_INPUT_PS) \
	  HOTSPOT_PARTITION_RUN=$(HOTSPOT_NARROW_FIX_AFTER_RUN) HOTSPOT_RESOLVER_RUN=$(HOTSPOT_NARROW_FIX_AFTER_TOP)
