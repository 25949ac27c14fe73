# Laoag-SIDX build: synthesis, the layout stages in order, checks and hand-off views

# The kit's platform folder of the installed flow scripts
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))

TOP = laoag_sidx
BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
LAYOUT_DIR = $(BUILD)/layout
VIEWS_DIR = $(BUILD)/views
SIGNOFF_DIR = $(BUILD)/signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

RTL ?= rtl/sidx_pkg.sv $(filter-out rtl/sidx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/laoag_sidx_func.sdc
SHIFT_SDC ?= constraints/laoag_sidx_shift.sdc
NETLIST = $(SYNTH_DIR)/$(TOP).v
SIGNOFF_CONFIG = signoff/$(TOP).toml

export PLATFORM_DIR LAYOUT_DIR FUNC_SDC SHIFT_SDC THREADS VIEWS_DIR
export SYNTH_NETLIST = $(NETLIST)

.PHONY: synth floorplan place cts groute route eco gds picture layout ci signoff views tools-check \
  check-targets check-targets-fails check-routed check-clock-tree check-clock-tree-fails \
  views-readback-fails eco-size-up hold-buffers slot-gates context-equiv FORCE
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/scan_swap.odb
place: $(LAYOUT_DIR)/detail.odb
cts: $(LAYOUT_DIR)/cts.odb
groute: $(LAYOUT_DIR)/groute.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
picture: $(LAYOUT_DIR)/layout.png $(LAYOUT_DIR)/routing.png
layout: eco gds

# Content stamps
# A stage runs again when the contents of its inputs or its settings change, not their dates.
# Each stamp holds the sha256 of every input and a line of settings, and is rewritten only
# when that text changes, so its date moves only then.
# The new text goes to a file of the shell's own, since CI evaluates one stamp in several makes
# at once.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
# LAYOUT_SETTINGS_READS names the files that a grade's settings read in turn, so that stages
# see their changes too.
LAYOUT_SETTINGS_READS ?=
SYNTH_INPUTS = $(RTL) $(FUNC_SDC) tools/synthesis.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS) top=$(TOP) threads=$(THREADS) platform=$(PLATFORM_DIR))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(SYNTH_DIR) \
	  $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# Layout stages, each from the database of the one before
TIMED = flow/timing.tcl flow/constraints.tcl $(FUNC_SDC) $(LAYOUT_SETTINGS) $(LAYOUT_SETTINGS_READS)
TWO_CORNERS = flow/corners.tcl $(TIMED)
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
# A grade with spare cells places them right after global placement and routes their tie nets
# after every other net, with scripts of its own for those two stages.
PLACE_SCRIPT ?= flow/place.tcl
ROUTE_SCRIPT ?= flow/route.tcl
PLACE_EXTRA ?=
ROUTE_EXTRA ?=
inputs_floorplan = $(NETLIST) $(FLOORPLAN_SCRIPT) flow/libraries.tcl
inputs_macros = $(LAYOUT_DIR)/floorplan.odb flow/macros.tcl flow/macro_placement.tcl
inputs_taps = $(LAYOUT_DIR)/macros.odb flow/taps.tcl flow/utilization.tcl
inputs_pins = $(LAYOUT_DIR)/taps.odb flow/pins.tcl
inputs_pdn = $(LAYOUT_DIR)/pins.odb flow/pdn.tcl
inputs_scan_swap = $(LAYOUT_DIR)/pdn.odb flow/scan_swap.tcl
inputs_place = $(LAYOUT_DIR)/scan_swap.odb flow/place.tcl $(PLACE_EXTRA) flow/libraries.tcl $(TIMED)
inputs_scan_stitch = $(LAYOUT_DIR)/place.odb flow/scan_stitch.tcl
inputs_detail = $(LAYOUT_DIR)/scan_stitch.odb flow/detail.tcl flow/libraries.tcl flow/utilization.tcl $(TIMED)
inputs_cts = $(LAYOUT_DIR)/detail.odb flow/cts.tcl flow/hold_repair.tcl flow/utilization.tcl $(TWO_CORNERS)
inputs_groute = $(LAYOUT_DIR)/cts.odb flow/groute.tcl flow/hold_repair.tcl $(TWO_CORNERS)
inputs_route = $(LAYOUT_DIR)/groute.odb flow/route.tcl $(ROUTE_EXTRA) flow/utilization.tcl $(TWO_CORNERS)
inputs_final = $(LAYOUT_DIR)/route.odb flow/eco.tcl flow/eco_route.tcl flow/hold_repair.tcl flow/utilization.tcl $(TWO_CORNERS)
script_floorplan = $(FLOORPLAN_SCRIPT)
script_place = $(PLACE_SCRIPT)
script_route = $(ROUTE_SCRIPT)
script_final = flow/eco.tcl

# A grade may have the last repair round aim for hold above zero.
FINAL_HOLD_AIM ?=
export FINAL_HOLD_AIM
settings_final = $(if $(FINAL_HOLD_AIM), final_hold_aim=$(FINAL_HOLD_AIM))

# Static pattern rules: make chains one implicit rule at most once, so on a clean checkout
# a pattern rule could not build detail.odb from scan_stitch.odb from place.odb.
STAGES = floorplan macros taps pins pdn scan_swap place scan_stitch detail cts groute route final
STAGE_STAMPS = $(foreach stage,$(STAGES),$(LAYOUT_DIR)/$(stage).sha256)
STAGE_DATABASES = $(foreach stage,$(STAGES),$(LAYOUT_DIR)/$(stage).odb)

.SECONDEXPANSION:
$(STAGE_STAMPS): $(LAYOUT_DIR)/%.sha256: $$(inputs_$$*) tools/tools.mk FORCE
	$(call stamp,$(inputs_$*) tools/tools.mk,$(LAYOUT) platform=$(PLATFORM_DIR)$(settings_$*))

# The log records wall time and peak memory of each stage.
$(STAGE_DATABASES): $(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sha256
	/usr/bin/time -v $(LAYOUT) $(or $(script_$*),flow/$*.tcl) > $(LAYOUT_DIR)/$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/$*.log; exit 1)

# GDS, streamed from the final DEF with the kit's cell layouts
GDS_INPUTS = $(LAYOUT_DIR)/final.odb flow/gds

$(LAYOUT_DIR)/gds.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS) $(LAYOUT_DIR)/final.def,$(STREAM) platform=$(PLATFORM_DIR))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha256
	GDS_DEF=$(LAYOUT_DIR)/final.def GDS_OUT=$@ $(STREAM) flow/gds > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)

# The pictures are drawn from the final DEF by KLayout: cells by unit for the README, and
# the share of free tracks that the wires use for the plan.
$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.odb flow/picture
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ PICTURE_VIEW=units \
	  $(STREAM) flow/picture > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)

$(LAYOUT_DIR)/routing.png: $(LAYOUT_DIR)/final.odb flow/picture
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ PICTURE_VIEW=routing \
	  $(STREAM) flow/picture > $(LAYOUT_DIR)/routing_picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/routing_picture.log; exit 1)

# Supply feed points where the chip's M8 straps cross the block's M7 straps
$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/pdn.odb flow/power_sources.tcl
	POWER_SOURCES=$@ $(LAYOUT) flow/power_sources.tcl > $(LAYOUT_DIR)/power_sources.log 2>&1 || (tail -20 $(LAYOUT_DIR)/power_sources.log; exit 1)

# Function version 2 (ECO 1 of release 1.3)
# The patches in eco/eco1 are applied to a copy of the RTL, model and bench under the build
# folder. Both grades build on this copy, and its bench runs in ECO 1's cross runs.
ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch)
ECO1_SOURCES = $(RTL) $(wildcard model/*.sv) $(shell find tb -type f | sort) $(ECO1_PATCHES)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied.sha256

$(ECO1_DIR)/src.sha256: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_SOURCES),patches=$(ECO1_PATCHES))

$(ECO1_SRC)/applied.sha256: $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cp $< $@

# Function version 3 (ECO 2 of release 1.5)
# The patches in eco/eco2 apply on top of ECO 1's to a copy of the sources. The 1.6 GHz grade
# builds on this copy, and its bench runs in ECO 2's cross runs.
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch)
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied.sha256

$(ECO2_DIR)/src.sha256: $(ECO1_SOURCES) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO2_PATCHES),patches=$(ECO1_PATCHES) $(ECO2_PATCHES))

$(ECO2_SRC)/applied.sha256: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	cp $< $@

# Sources of the two grades
# The fixes in eco/fix (STATUS.core_reset at a core reset, and table reads with neither select)
# apply last, on top of each grade's function patches: version 2 for 1.45 GHz and version 3 for
# 1.6 GHz. Each grade synthesizes its own copy and lays it out whole on the fixed outline.
FIX_PATCHES = $(wildcard eco/fix/rtl.patch eco/fix/model.patch eco/fix/tb.patch)
G1450_DIR = $(BUILD)/g1450
G1450_SRC = $(G1450_DIR)/src
G1450_PATCHES = $(ECO1_PATCHES) $(FIX_PATCHES)
G1450_RTL = $(patsubst rtl/%,$(G1450_SRC)/rtl/%,$(RTL))
G1600_DIR = $(BUILD)/g1600
G1600_SRC = $(G1600_DIR)/src
G1600_PATCHES = $(ECO1_PATCHES) $(ECO2_PATCHES) $(FIX_PATCHES)
G1600_RTL = $(patsubst rtl/%,$(G1600_SRC)/rtl/%,$(RTL))
grade_var = $(if $(filter g1450,$(1)),G1450,G1600)

.PHONY: g1450-src g1600-src

g1450-src: $(G1450_SRC)/applied.sha256
g1600-src: $(G1600_SRC)/applied.sha256

$(G1450_DIR)/src.sha256 $(G1600_DIR)/src.sha256: $(BUILD)/%/src.sha256: $(ECO1_SOURCES) $(ECO2_PATCHES) $(FIX_PATCHES) FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO2_PATCHES) $(FIX_PATCHES),patches=$($(call grade_var,$*)_PATCHES))

$(G1450_SRC)/applied.sha256 $(G1600_SRC)/applied.sha256: $(BUILD)/%/src/applied.sha256: $(BUILD)/%/src.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl model tb $(@D)/
	for patch in $($(call grade_var,$*)_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; done
	cp $< $@

# The 1.45 GHz grade
# Version 2 with the fixes, synthesized at 689.6 ps with the unchanged script and laid out by the
# 1.2 stages in a folder of its own, on release 1.3's fixed outline.
G1450_LAYOUT_DIR = $(G1450_DIR)/layout
G1450_NETLIST = $(G1450_DIR)/synth/$(TOP).v
G1450_SETTINGS = SYNTH_DIR=$(G1450_DIR)/synth LAYOUT_DIR=$(G1450_LAYOUT_DIR) VIEWS_DIR=$(G1450_DIR)/views \
  RTL="$(G1450_RTL)" FLOORPLAN_SCRIPT=flow/floorplan_fixed.tcl
G1450_MAKE = $(MAKE) $(G1450_SETTINGS)

.PHONY: g1450-synth g1450-layout g1450-stage g1450-picture g1450-views g1450-abstract g1450-equiv g1450-checks g1450-signoff

g1450-synth: g1450-src
	$(G1450_MAKE) synth

g1450-layout: g1450-src
	$(G1450_MAKE) layout $(G1450_LAYOUT_DIR)/power_sources.toml

# One stage and those before it (G1450_STAGE=groute)
G1450_STAGE ?= place
g1450-stage: g1450-src
	$(G1450_MAKE) $(G1450_STAGE)

g1450-picture: g1450-layout
	$(G1450_MAKE) $(G1450_LAYOUT_DIR)/layout.png

# Views under their own folder; the layout commit also counts the RTL and its RTL patches.
g1450-views: g1450-layout
	$(G1450_MAKE) views EXTRA_LAYOUT_SOURCES="rtl $(filter %/rtl.patch,$(G1450_PATCHES)) flow/floorplan_fixed.tcl"

# The abstract and pin order must equal release 1.2's, and so 1.3's, apart from the header line.
g1450-abstract:
	scripts/compare_abstract.sh $(G1450_DIR)/views/$(TOP).lef $(G1450_DIR)/views/$(TOP)_pins.csv \
	  views/$(TOP).lef views/$(TOP)_pins.csv

# Proof of the last netlist of the 1.45 GHz flow against its RTL
g1450-equiv: g1450-layout
	$(MAKE) equiv EQUIV_NETLIST=$(G1450_LAYOUT_DIR)/final.v NETLIST=$(G1450_NETLIST) EQUIV_BUILD=$(G1450_DIR)/equiv \
	  EQUIV_RTL="$(G1450_RTL)" RTL="$(G1450_RTL)"

# The own checks on the 1.45 GHz layout, as on 1.2's: target check, routed database, clock tree,
# hold buffers, four-state reset, SLVT share and scan shift through its own chains
g1450-checks: g1450-layout
	$(G1450_MAKE) check-targets check-routed check-clock-tree hold-buffers CHECKED_LAYOUT=$(G1450_LAYOUT_DIR)/final.odb
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(G1450_LAYOUT_DIR)/final.v XCHECK_BUILD=$(G1450_DIR)/xcheck
	$(MAKE) slvt SLVT_INPUT=$(G1450_NETLIST) SLVT_FINAL=$(G1450_LAYOUT_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(G1450_LAYOUT_DIR)/final.v SCAN_CHAINS=$(G1450_LAYOUT_DIR)/scan_chains.txt \
	  SCAN_BUILD=$(G1450_DIR)/scan

# The 1.45 GHz grade alone: layout, views, sign-off, the own checks and the cross runs of the
# patches, which run whatever the sign-off's verdict
g1450-signoff:
	$(MAKE) g1450-layout g1450-views
	@cmp -s $(G1450_LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the feed points of the 1.45 GHz grid"; exit 1; }
	status=0; $(SIGNOFF) run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/g1450 || status=1; \
	$(MAKE) g1450-checks g1450-abstract g1450-equiv eco1-cross eco1-cross-bad latency-bad || status=1; exit $$status

# The 1.6 GHz grade (release 1.4)
# Version 3 with the fixes, synthesized at 625 ps with the unchanged script and laid out by the
# 1.2 stages with a field of spare cells in a folder of its own, on release 1.3's fixed outline.
G1600_LAYOUT_DIR = $(G1600_DIR)/layout
G1600_NETLIST = $(G1600_DIR)/synth/$(TOP).v
G1600_SDC = constraints/laoag_sidx_1600_func.sdc
# The last repair round aims for 5 ps of hold: the first layout of the fixes read +2.6 ps at FF in
# the flow and -0.3 ps in the sign-off, on scan_in[31] into a context register's scan input.
G1600_SETTINGS = SYNTH_DIR=$(G1600_DIR)/synth LAYOUT_DIR=$(G1600_LAYOUT_DIR) VIEWS_DIR=$(G1600_DIR)/views \
  RTL="$(G1600_RTL)" FUNC_SDC=$(G1600_SDC) FLOORPLAN_SCRIPT=flow/floorplan_fixed.tcl \
  LAYOUT_SETTINGS=tools/layout_settings_1600.tcl LAYOUT_SETTINGS_READS=$(LAYOUT_SETTINGS) \
  PLACE_SCRIPT=flow/place_spares.tcl PLACE_EXTRA="flow/place_spares.tcl flow/spares.tcl" \
  ROUTE_SCRIPT=flow/route_spares.tcl ROUTE_EXTRA="flow/route_spares.tcl flow/spare_ties.tcl" FINAL_HOLD_AIM=5
G1600_MAKE = $(MAKE) $(G1600_SETTINGS)

.PHONY: g1600-sdc g1600-sdc-check g1600-synth g1600-place g1600-layout g1600-stage g1600-picture g1600-views g1600-abstract g1600-abstract-fails \
  g1600-equiv g1600-checks g1600-signoff g1600-spares g1600-spares-fails

# The grade's func constraints are the 1.45 GHz file with the core period of 625 ps, generated
# and committed, so that the sign-off reads every constraint and its comment in the file itself.
# g1600-sdc writes the committed file, and g1600-sdc-check fails where it is out of date.
define g1600_sdc_text
	{ echo '# Laoag-SIDX functional mode of the 1.6 GHz grade, in ps and fF'; \
	  echo '# Generated by make g1600-sdc from $(FUNC_SDC) with the core period of 625 ps. Edit that file and run make g1600-sdc again.'; \
	  sed -e '1d' -e 's/^set core_period 689\.6$$/set core_period 625.0/' $(FUNC_SDC); } > $(1)
	@test "$$(grep -c '^set core_period 625.0$$' $(1))" = 1 || { echo "g1600-sdc: no core period line in $(FUNC_SDC)"; exit 1; }
endef

g1600-sdc:
	$(call g1600_sdc_text,$(G1600_SDC))

g1600-sdc-check:
	@mkdir -p $(G1600_DIR)
	$(call g1600_sdc_text,$(G1600_DIR)/func.sdc)
	@cmp -s $(G1600_DIR)/func.sdc $(G1600_SDC) && echo "g1600-sdc-check: PASS, $(G1600_SDC) is up to date" || \
	  { echo "g1600-sdc-check: FAIL, $(G1600_SDC) differs from what make g1600-sdc writes"; diff $(G1600_DIR)/func.sdc $(G1600_SDC) | head -6; exit 1; }

g1600-synth: g1600-src
	$(G1600_MAKE) synth

g1600-place: g1600-src
	$(G1600_MAKE) place

g1600-layout: g1600-src
	$(G1600_MAKE) layout $(G1600_LAYOUT_DIR)/power_sources.toml

# One stage and those before it (G1600_STAGE=groute)
G1600_STAGE ?= place
g1600-stage: g1600-src
	$(G1600_MAKE) $(G1600_STAGE)

g1600-picture: g1600-layout
	$(G1600_MAKE) $(G1600_LAYOUT_DIR)/layout.png

# Views under their own folder; the layout commit also counts the RTL, its RTL patches and the
# 1.45 GHz constraints.
g1600-views: g1600-layout
	$(G1600_MAKE) views EXTRA_LAYOUT_SOURCES="rtl $(filter %/rtl.patch,$(G1600_PATCHES)) $(FUNC_SDC) flow/floorplan_fixed.tcl"

# The abstract and pin order of the 1.6 GHz grade must equal release 1.2's committed ones, and so
# 1.3's, apart from the header line, and the comparison must fail on copies with one pin moved.
g1600-abstract:
	scripts/compare_abstract.sh $(G1600_DIR)/views/$(TOP).lef $(G1600_DIR)/views/$(TOP)_pins.csv \
	  views/$(TOP).lef views/$(TOP)_pins.csv

g1600-abstract-fails:
	tests/cases/abstract_match/run.sh

# Proof of the last netlist of the 1.6 GHz flow against its RTL
g1600-equiv: g1600-layout
	$(MAKE) equiv EQUIV_NETLIST=$(G1600_LAYOUT_DIR)/final.v NETLIST=$(G1600_NETLIST) EQUIV_BUILD=$(G1600_DIR)/equiv \
	  EQUIV_RTL="$(G1600_RTL)" RTL="$(G1600_RTL)" FUNC_SDC=$(G1600_SDC)

# The own checks on the 1.6 GHz layout, as on 1.2's: target check, routed database, clock tree,
# four-state reset, SLVT share and scan shift through its own chains
g1600-checks: g1600-layout
	$(G1600_MAKE) check-targets check-routed check-clock-tree
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(G1600_LAYOUT_DIR)/final.v XCHECK_BUILD=$(G1600_DIR)/xcheck
	$(MAKE) slvt SLVT_INPUT=$(G1600_NETLIST) SLVT_FINAL=$(G1600_LAYOUT_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(G1600_LAYOUT_DIR)/final.v SCAN_CHAINS=$(G1600_LAYOUT_DIR)/scan_chains.txt \
	  SCAN_BUILD=$(G1600_DIR)/scan
	$(MAKE) g1600-spares g1600-spares-fails

# Spares of the 1.6 GHz layout: by type, distances, ties, outputs and blockages; the check must
# fail on a copy with one group removed.
g1600-spares: g1600-layout
	SPARE_DEF=$(G1600_LAYOUT_DIR)/final.def SPARE_USE=none $(OPENROAD) -exit -no_init scripts/check_spares.tcl

g1600-spares-fails: g1600-layout
	SPARE_DEF=$(G1600_LAYOUT_DIR)/final.def SPARE_OUT=$(BUILD)/spare_check tests/cases/spare_check/run.sh

# The 1.6 GHz grade alone: layout, views, sign-off and the own checks, which run whatever the
# sign-off's verdict
g1600-signoff:
	$(MAKE) g1600-layout g1600-views
	@cmp -s $(G1600_LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the feed points of the 1.6 GHz grid"; exit 1; }
	status=0; $(SIGNOFF) run signoff/$(TOP)_1600.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/g1600 || status=1; \
	$(MAKE) g1600-checks g1600-abstract g1600-abstract-fails g1600-equiv eco2-cross eco2-cross-bad || status=1; exit $$status

# Checks
# The checks of a routed layout take the 1.2 database unless a caller names another layout folder
# and leaves CHECKED_LAYOUT empty, as the ECO's checks do.
CHECKED_LAYOUT ?= $(LAYOUT_DIR)/final.odb
VIEWS_GDS ?= $(LAYOUT_DIR)/final.gds
EXTRA_LAYOUT_SOURCES ?=

check-targets: $(LAYOUT_DIR)/detail.odb
	$(OPENROAD) -exit -no_init scripts/check_targets.tcl

check-targets-fails:
	bash tests/cases/check_targets/run.sh

# The routed database against the CI bars; misses that signoff/pending lists pass.
check-routed: $(CHECKED_LAYOUT)
	status=0; for mode in func shift; do \
	  CHECK_MODE=$$mode $(LAYOUT) flow/check_routed.tcl > $(LAYOUT_DIR)/check_routed_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|LISTED|check_routed)" $(LAYOUT_DIR)/check_routed_$$mode.log; \
	done; exit $$status

# Hold buffers after the tree and after layout, by the pin that they drive and by unit, with the
# clock arrivals at both ends of every scan hop
hold-buffers: $(CHECKED_LAYOUT)
	for stage in cts final; do \
	  HOLD_STAGE=$$stage VIEW_CORNER=fast $(LAYOUT) flow/hold_buffers.tcl > $(LAYOUT_DIR)/hold_buffers_$$stage.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/hold_buffers_$$stage.log; exit 1; }; \
	  head -12 $(LAYOUT_DIR)/hold_buffers_$$stage.txt; \
	done

# Insertion delay and skew of the final tree, one session for each mode and corner
check-clock-tree: $(CHECKED_LAYOUT)
	status=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_MODE=$$mode VIEW_CORNER=$$corner $(LAYOUT) flow/clock_tree.tcl \
	    > $(LAYOUT_DIR)/clock_tree_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|clock_tree|clock |  insertion|  clock slew|  lane)" $(LAYOUT_DIR)/clock_tree_$${mode}_$$corner.log; \
	done; done; exit $$status

check-clock-tree-fails: $(LAYOUT_DIR)/final.odb
	LAYOUT="$(LAYOUT)" CLOCK_TREE_BUILD=$(BUILD)/clock_tree tests/cases/clock_tree/run.sh

# Size-up ECO on a copy of the final database: one cell up on each of the 20 worst setup paths
# at SS, only their nets routed again, and the routed-database check on the result in both modes
ECO_DIR ?= $(BUILD)/eco_size_up

eco-size-up: $(LAYOUT_DIR)/final.odb
	mkdir -p $(ECO_DIR)
	ECO_DIR=$(ECO_DIR) $(LAYOUT) flow/eco_size_up.tcl > $(ECO_DIR)/eco_size_up.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco_size_up.log; exit 1)
	cat $(ECO_DIR)/eco_size_up_report.txt
	status=0; for mode in func shift; do \
	  LAYOUT_DIR=$(ECO_DIR) CHECK_MODE=$$mode $(LAYOUT) flow/check_routed.tcl \
	    > $(ECO_DIR)/check_routed_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|LISTED|check_routed)" $(ECO_DIR)/check_routed_$$mode.log; \
	done; exit $$status

# The bench must fail on each clock gate of a context-buffer slot or of MERGE1 held open or shut,
# since no hold mux stands behind them.
slot-gates:
	SLOT_GATES_SIM="$(SLOT_GATES_SIM)" SLOT_GATES_CELLS=$(SLOT_GATES_CELLS) SLOT_GATES_BUILD=$(SLOT_GATES_BUILD) \
	  tests/cases/slot_gates/run.sh

# The context buffer, each gate taken as a load enable, must prove equal to release 1.0's, and
# broken copies must not.
context-equiv:
	CONTEXT_EQUIV_BUILD=$(BUILD)/context_equiv tests/cases/context_equiv/run.sh

# CI: each step fails the target
# The branches run side by side, each into a log of its own that is printed when the branch ends,
# with the time of each step. The layouts keep THREADS, which their stamps hold, and every other
# step takes a pinned share of the 15 cores. The checks of each layout start once it is built.
CI_LOGS = $(BUILD)/ci
CI_CORES = 6
CI_GRADE_CORES = 3
CI_BRANCHES = function g1450function g1600function gates layout early checks equiv g1450 g1450late g1600 g1600late
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_GRADE_FUNCTION = lock,design,bench
CI_G1600_ABSTRACT = scripts/compare_abstract.sh views/$(TOP)_1600.lef views/$(TOP)_1600_pins.csv \
  views/$(TOP).lef views/$(TOP)_pins.csv
ci_step = echo "ci: $(1)"; start=$$(date +%s); $(2) || exit 1; echo "ci: $(1) took $$(($$(date +%s) - start)) s"

.PHONY: $(addprefix ci-,$(CI_BRANCHES)) $(addprefix ci-steps-,$(CI_BRANCHES))

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	$(MAKE) eco1-src eco2-src g1450-src g1600-src
	$(MAKE) -j $(words $(CI_BRANCHES)) $(addprefix ci-,$(CI_BRANCHES))
	@cat $(CI_LOGS)/times.txt

ci-early ci-checks ci-equiv: ci-layout
ci-g1450late: ci-g1450
ci-g1600late: ci-g1600

$(addprefix ci-,$(CI_BRANCHES)):
	@start=$$(date +%s); $(MAKE) -j1 --no-print-directory ci-steps-$(@:ci-%=%) > $(CI_LOGS)/$(@:ci-%=%).log 2>&1; \
	status=$$?; line="ci: branch $(@:ci-%=%) ended with exit $$status after $$(($$(date +%s) - start)) s"; \
	flock $(CI_LOGS)/print -c "cat $(CI_LOGS)/$(@:ci-%=%).log; echo '$$line'"; \
	grep -h "^ci: .* took" $(CI_LOGS)/$(@:ci-%=%).log >> $(CI_LOGS)/times.txt; echo "$$line" >> $(CI_LOGS)/times.txt; \
	exit $$status

ci-steps-function:
	@$(call ci_step,function of laoag_sidx,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_FUNCTION) --out $(SIGNOFF_DIR)/ci_function)

ci-steps-g1450function:
	@$(call ci_step,function of laoag_sidx_eco1,$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(CI_GRADE_CORES) --only $(CI_GRADE_FUNCTION) --out $(SIGNOFF_DIR)/ci_g1450_function)

ci-steps-g1600function:
	@$(call ci_step,function of laoag_sidx_1600,$(SIGNOFF) run signoff/$(TOP)_1600.toml -j $(CI_GRADE_CORES) --only $(CI_GRADE_FUNCTION) --out $(SIGNOFF_DIR)/ci_g1600_function)

ci-steps-gates:
	@$(call ci_step,slot gates,$(MAKE) slot-gates)
	@$(call ci_step,context buffer proof,$(MAKE) context-equiv)
	@$(call ci_step,no-table latency on delayed copies,$(MAKE) latency-bad)
	@$(call ci_step,fix tests on the copies without the fixes,$(MAKE) fix-cross)

ci-steps-layout:
	@$(call ci_step,synthesis and layout through the ECO stage,$(MAKE) eco)

ci-steps-early:
	@$(call ci_step,early sign-off,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 2 --early $(LAYOUT_DIR)/detail.def --out $(SIGNOFF_DIR)/ci_early)

ci-steps-checks:
	@$(call ci_step,target check,$(MAKE) check-targets check-targets-fails)
	@$(call ci_step,four-state reset and SLVT share,$(MAKE) xcheck-rtl xcheck-netlist xcheck-bad slvt slvt-bad)
	@$(call ci_step,routed database and clock tree,$(MAKE) check-routed check-clock-tree check-clock-tree-fails)
	@$(call ci_step,scan shift,$(MAKE) scan-shift scan-shift-bad)

ci-steps-equiv:
	@$(call ci_step,equivalence,$(MAKE) equiv equiv-bad EQUIV_THREADS=4)

ci-steps-g1450:
	@$(call ci_step,1.45 GHz synthesis and layout through the ECO stage,$(MAKE) g1450-layout)
	@$(call ci_step,routed 1.45 GHz database,$(G1450_MAKE) check-routed CHECKED_LAYOUT=$(G1450_LAYOUT_DIR)/final.odb)

ci-steps-g1450late:
	@$(call ci_step,1.45 GHz early sign-off,$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j 2 --early $(G1450_LAYOUT_DIR)/detail.def --out $(SIGNOFF_DIR)/ci_g1450_early)
	@$(call ci_step,1.45 GHz equivalence,$(MAKE) g1450-equiv EQUIV_THREADS=4)

ci-steps-g1600:
	@$(call ci_step,1.6 GHz constraints up to date,$(MAKE) g1600-sdc-check)
	@$(call ci_step,committed 1.6 GHz abstract against 1.2's,$(CI_G1600_ABSTRACT))
	@$(call ci_step,abstract comparison on moved pins,$(MAKE) g1600-abstract-fails)
	@$(call ci_step,1.6 GHz synthesis and layout through the ECO stage,$(MAKE) g1600-layout)
	@$(call ci_step,routed 1.6 GHz database,$(G1600_MAKE) check-routed)
	@$(call ci_step,spare cells and the check on a copy without one group,$(MAKE) g1600-spares g1600-spares-fails)

ci-steps-g1600late:
	@$(call ci_step,1.6 GHz early sign-off,$(SIGNOFF) run signoff/$(TOP)_1600.toml -j 2 --early $(G1600_LAYOUT_DIR)/detail.def --out $(SIGNOFF_DIR)/ci_g1600_early)
	@$(call ci_step,1.6 GHz equivalence,$(MAKE) g1600-equiv EQUIV_THREADS=4)

# The whole sign-off, from every stage to GDS
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The views come first, since the sign-off holds the committed ones equal to them. Release 1.2
# is built and signed off first, then the 1.45 GHz grade and the 1.6 GHz grade with spares, each
# from its own copy of the sources. A verdict short of a pass on one grade still lets the other
# grade and the own checks run, and fails the target at the end.
signoff:
	$(MAKE) layout $(LAYOUT_DIR)/power_sources.toml
	@cmp -s $(LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the feed points of the built grid"; exit 1; }
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) check-targets check-routed check-clock-tree hold-buffers xcheck-netlist slvt scan-shift views-readback-fails slot-gates context-equiv
	status=0; $(MAKE) g1450-signoff || status=1; $(MAKE) g1600-signoff || status=1; $(MAKE) fix-cross || status=1; exit $$status

# Hand-off views
# The first line of the LEF, Liberty, pin order and SDC views names the script that wrote it and
# the layout commit, the last commit that changed a file whose content a stage stamp holds, from
# synthesis to GDS. The Makefile is left out, as the stamps leave it out, because a new check or
# view target would otherwise move the commit of a layout that did not change. A source changed
# since that commit marks it as modified, so that such views are not committed as they stand.
LAYOUT_SOURCES = $(sort $(filter-out $(BUILD)/%,$(SYNTH_INPUTS) tools/tools.mk $(GDS_INPUTS) \
  $(foreach stage,$(STAGES),$(inputs_$(stage)))))
LAYOUT_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_SOURCES) $(EXTRA_LAYOUT_SOURCES))$(if $(shell git status --porcelain -- $(LAYOUT_SOURCES) $(EXTRA_LAYOUT_SOURCES)),-modified)
view_header = sed -i '1i $(1) $(2), written by $(3) from the layout of commit $(LAYOUT_COMMIT)$(4)' $(VIEWS_DIR)/$(5)

# The views are then read back in a fresh OpenROAD session, as chip integration reads them.
# That session runs without LAYOUT_DIR, so that a stage script shipped as a view cannot reach
# the layout's databases.
views: $(VIEWS_GDS)
	@case "$(LAYOUT_COMMIT)" in [0-9a-f]*) ;; *) echo "views: git gives no commit of the layout sources"; exit 1;; esac
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/$(TOP).* $(VIEWS_DIR)/$(TOP)_*
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(TOP).gds
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/views_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(LAYOUT) flow/liberty.tcl > $(VIEWS_DIR)/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/liberty_$$corner.log; exit 1; }; \
	done
	$(LAYOUT) flow/pin_order.tcl > $(VIEWS_DIR)/pin_order.log 2>&1 || (tail -20 $(VIEWS_DIR)/pin_order.log; exit 1)
	cp flow/macro_placement.tcl $(VIEWS_DIR)/$(TOP)_macros.tcl
	$(call view_header,#,Abstract of $(TOP),flow/views.tcl,,$(TOP).lef)
	$(call view_header,/*,Timing model of $(TOP) at SS,flow/liberty.tcl, */,$(TOP)_slow.lib)
	$(call view_header,/*,Timing model of $(TOP) at FF,flow/liberty.tcl, */,$(TOP)_fast.lib)
	$(call view_header,#,Pin order of $(TOP),flow/pin_order.tcl,,$(TOP)_pins.csv)
	$(call view_header,#,Func constraints of $(TOP),flow/views.tcl,,$(TOP)_func.sdc)
	$(call view_header,#,Shift constraints of $(TOP),flow/views.tcl,,$(TOP)_shift.sdc)
	env -u LAYOUT_DIR $(OPENROAD) -no_splash -exit flow/views_readback.tcl > $(VIEWS_DIR)/readback.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|views_readback)" $(VIEWS_DIR)/readback.log; exit $$status

# The read-back must fail on broken copies of the views that make views wrote.
views-readback-fails:
	env -u LAYOUT_DIR OPENROAD="$(OPENROAD)" READBACK_BUILD=$(BUILD)/views_readback tests/cases/views_readback/run.sh

tools-check:
	@missing=0; for tool in $(TOOLS); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing $$tool"; missing=1; fi; \
	done; exit $$missing

FORCE:
