# Visibility resolver build

include tools/tools.mk

# The core period of a grade in ps, which the constraints read; the released builds leave it unset
ifdef CORE_PERIOD_PS
export CORE_PERIOD_PS
endif
# The partition's input window in ps, which a grade may set beside its period
ifdef PARTITION_INPUT_PS
export PARTITION_INPUT_PS
endif

.DEFAULT_GOAL := synth
.PHONY: synth synth-partition synth-resolver equiv-partition equiv-resolver srams FORCE

# Kit libraries at the slow corner, LVT and RVT, from which synthesis picks
# each cell's threshold by its slack. SLVT is left to timing repair, which
# must keep it under 32% of the cells.
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# SRAM run-time view, with internal power and leakage removed
SRAM_SOURCE := $(ASAP7_LIBS)/fakeregfile_128x64.lib
SRAM_LIB := build/srams/fakeregfile_128x64.lib
MACROS := fakeregfile_128x64
SYNTH_LIBS = $(SLOW_LIBS) $(SRAM_LIB)

# Cells kept out of synthesis: the platform's small and fractional sizes,
# flops without a scan twin (DFFHQx4, falling edge, asynchronous set and
# reset), latches, and the scan flops that the scan swap adds.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# Sources, package first
PACKAGE := rtl/resolver_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/*.sv))
PARTITION_RTL := $(PACKAGE) rtl/clock_gate.sv rtl/bank_sram.sv $(wildcard rtl/partition*.sv)
RESOLVER_RTL := $(RTL)

# SRAM view
srams: $(SRAM_LIB)

build/srams/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(SRAM_SOURCE) scripts/sram_liberty.py

$(SRAM_LIB): build/srams/inputs.stamp
	scripts/sram_liberty.py $(SRAM_SOURCE) $@

# Partition synthesis
synth: synth-partition synth-resolver

synth-partition: build/partition/synth.v

PARTITION_SDC := constraints/partition_func.sdc constraints/partition_drivers.sdc

build/partition/inputs.stamp: $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ $(PARTITION_RTL) constraints/partition.sdc $(PARTITION_SDC) \
	  tools/synth.tcl $(SRAM_LIB)

build/partition/synth.v: SYNTH_TOP := partition
build/partition/synth.v: SYNTH_OUT := build/partition
build/partition/synth.v: SYNTH_RTL := $(PARTITION_RTL)
build/partition/synth.v: SYNTH_SDC := $(PARTITION_SDC)
build/partition/synth.v: build/partition/inputs.stamp
	$(synthesize)

# Top synthesis, with the partition as a black box
synth-resolver: build/resolver/synth.v

RESOLVER_SDC := constraints/resolver_func.sdc

build/resolver/inputs.stamp: $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ $(RESOLVER_RTL) constraints/resolver.sdc $(RESOLVER_SDC) \
	  tools/synth.tcl

build/resolver/synth.v: SYNTH_TOP := resolver
build/resolver/synth.v: SYNTH_OUT := build/resolver
build/resolver/synth.v: SYNTH_RTL := $(RESOLVER_RTL)
build/resolver/synth.v: SYNTH_SDC := $(RESOLVER_SDC)
build/resolver/synth.v: SYNTH_BLACKBOX := partition
build/resolver/synth.v: build/resolver/inputs.stamp
	$(synthesize)

# Equivalence of each netlist with its RTL
equiv-partition: SYNTH_TOP := partition
equiv-partition: SYNTH_OUT := build/partition
equiv-partition: SYNTH_RTL := $(PARTITION_RTL)
equiv-partition: EQUIV_CLOCKS := clk
equiv-partition: build/partition/synth.v
	$(prove_equal)

equiv-resolver: SYNTH_TOP := resolver
equiv-resolver: SYNTH_OUT := build/resolver
equiv-resolver: SYNTH_RTL := $(RESOLVER_RTL)
equiv-resolver: SYNTH_BLACKBOX := partition
equiv-resolver: EQUIV_CLOCKS := clk pclk
equiv-resolver: build/resolver/synth.v
	$(prove_equal)

include flow/stages.mk
include checks.mk
include power.mk
include handoff.mk
include hotspots.mk
include eco.mk
include grade.mk
include narrow.mk

# Testbench on the simulator
.PHONY: bench
bench:
	SIM_COMMAND='$(SIM)' tb/run.sh

# Continuous integration
.PHONY: ci ci-function ci-flow ci-early ci-grade ci-narrow
ci: ci-function ci-flow ci-early ci-grade ci-narrow

ci-function: srams eco-sources
	signoff run signoff/resolver.toml --only lock,design,bench,coverage,mutants --out build/ci/resolver-function
	signoff run signoff/partition.toml --only lock,design,bench,coverage,mutants --out build/ci/partition-function
	signoff run signoff/partition_eco.toml --only lock,design,bench,mutants --out build/ci/partition-eco-function
	signoff run signoff/resolver_eco.toml --only bench --out build/ci/resolver-eco-bench

ci-flow: synth-partition synth-resolver
	$(MAKE) partition-place partition-check partition-check-bad
	$(MAKE) equiv-partition-placed equiv-partition-placed-bad
	$(MAKE) scan-partition scan-partition-bad four-state four-state-bad

ci-early: ci-flow
	signoff run signoff/partition.toml --early build/partition/9_placed.def --out build/ci/partition-early
	signoff run signoff/resolver.toml --early build/resolver/synth.v --out build/ci/resolver-early

# The 1.1 GHz grade: its bench, which differs from the ECO's in the idle-update sweep, with that
# sweep at four periods and phases and the locked bench's failing one; synthesis of both levels,
# the partition through placement with its floorplan and scan chain check, and the early sign-off
# of the placed partition and the top's netlist
ci-grade: eco-sources
	$(MAKE) grade-sources
	signoff run signoff/partition_1100mhz.toml --only bench --out build/ci/partition-1100mhz-bench
	$(MAKE) grade-sweep grade-sweep-bad
	$(MAKE) grade-synth
	$(MAKE) grade-partition-check
	signoff run signoff/partition_1100mhz.toml --early build/grade/partition/9_placed.def \
	  --out build/ci/partition-1100mhz-early
	signoff run signoff/resolver_1100mhz.toml --early build/grade/resolver/synth.v \
	  --out build/ci/resolver-1100mhz-early

# The narrow derivative: its partition through placement with the floorplan check of its own
# outline and that check's bad inputs, and the early sign-off of the placed partition and the
# top's netlist
ci-narrow: eco-sources srams
	$(MAKE) narrow-synth
	$(MAKE) narrow-floorplan-partition narrow-floorplan-aspect-bad
	signoff run signoff/partition_narrow.toml --early build/narrow/partition/9_placed.def \
	  --out build/ci/partition-narrow-early
	signoff run signoff/resolver_narrow.toml --early build/resolver/synth.v --out build/ci/resolver-narrow-early

# Every level from the RTL to GDS, then the ECO of release 1.2, the 1.1 GHz grade and the narrow
# derivative, then sign-off of all eight configurations and the project's own checks on each. The
# partition is built in a make of its own, so that the top reads its final views; the tops of the
# ECO, the grade and the derivative read views made from their partition's sign-off extraction,
# so those partitions are signed off inside make eco, make grade and make narrow.
# SIGNOFF_OPTIONS passes options to every sign-off run, such as --release.
SIGNOFF_OPTIONS ?=
.PHONY: signoff signoff-checks
signoff:
	$(MAKE) synth-partition partition-final partition-gds partition-views
	$(MAKE) synth-resolver resolver-final resolver-gds resolver-sources
	$(MAKE) eco
	$(MAKE) grade
	$(MAKE) narrow
	signoff run signoff/partition.toml $(SIGNOFF_OPTIONS)
	signoff run signoff/resolver.toml $(SIGNOFF_OPTIONS)
	$(MAKE) signoff-checks
	$(MAKE) eco-latency
	signoff run signoff/resolver_eco.toml $(SIGNOFF_OPTIONS)
	$(MAKE) eco-signoff-checks
	signoff run signoff/resolver_1100mhz.toml $(SIGNOFF_OPTIONS)
	$(MAKE) grade-signoff-checks
	signoff run signoff/resolver_narrow.toml $(SIGNOFF_OPTIONS)
	$(MAKE) narrow-signoff-checks

signoff-checks:
	$(MAKE) scan-partition scan-resolver vt-share CHECK_STAGE=final
	$(MAKE) four-state ir-check sram-power-check flat-timing ir-maps

# Copy the top's bump feed points into its sign-off configuration
.PHONY: resolver-sources
resolver-sources: build/resolver/power_sources.toml
	{ echo "# Bump feed points of the top, generated by flow/resolver/bumps.tcl (make resolver-bumps)"; \
	  echo "# and copied here from build/resolver/power_sources.toml"; \
	  tail -n +2 $<; } > signoff/resolver.sources.toml
