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

# Static pattern rules: make chains one implicit rule at most once, so on a clean checkout
# a pattern rule could not build detail.odb from scan_stitch.odb from place.odb.
STAGES = floorplan macros taps pins pdn scan_swap place scan_stitch detail cts groute route final
STAGE_STAMPS = $(foreach stage,$(STAGES),$(LAYOUT_DIR)/$(stage).sha256)
STAGE_DATABASES = $(foreach stage,$(STAGES),$(LAYOUT_DIR)/$(stage).odb)

.SECONDEXPANSION:
$(STAGE_STAMPS): $(LAYOUT_DIR)/%.sha256: $$(inputs_$$*) tools/tools.mk FORCE
	$(call stamp,$(inputs_$*) tools/tools.mk,$(LAYOUT) platform=$(PLATFORM_DIR))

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

# ECO 1 (release 1.3)
# The patches in eco/eco1 are applied to a copy of the RTL, model and bench under the build
# folder, and the copy is synthesized with the unchanged script as the ECO's reference netlist.
# The ECO script then changes a copy of the 1.2 final database, which stays as it is.
ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch)
ECO1_SOURCES = $(RTL) $(wildcard model/*.sv) $(shell find tb -type f | sort) $(ECO1_PATCHES)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_NETLIST = $(ECO1_DIR)/synth/$(TOP).v
ECO1_LAYOUT_DIR = $(ECO1_DIR)/layout
ECO1_VIEWS_DIR = $(ECO1_DIR)/views

.PHONY: eco1-src eco1-synth eco1-layout eco1-picture eco1-views eco1-timing eco1-equiv eco1-equiv-old eco1-checks eco1-signoff

eco1-src: $(ECO1_SRC)/applied.sha256
eco1-synth: $(ECO1_NETLIST)

$(ECO1_DIR)/src.sha256: $(ECO1_SOURCES) FORCE
	$(call stamp,$(ECO1_SOURCES),patches=$(ECO1_PATCHES))

$(ECO1_SRC)/applied.sha256: $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	cp $< $@

$(ECO1_DIR)/synth/inputs.sha256: $(ECO1_SRC)/applied.sha256 $(FUNC_SDC) tools/synthesis.tcl tools/tools.mk FORCE
	$(call stamp,$(ECO1_RTL) $(FUNC_SDC) tools/synthesis.tcl tools/tools.mk,$(SYNTHESIS) top=$(TOP) threads=$(THREADS) platform=$(PLATFORM_DIR))

$(ECO1_NETLIST): $(ECO1_DIR)/synth/inputs.sha256
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(ECO1_DIR)/synth \
	  SYNTH_NETLIST=$@ $(SYNTHESIS) > $(ECO1_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO1_DIR)/synth/synth.log; exit 1)

# The ECO script takes the 1.2 final database and its extraction, and writes its own folder.
ECO1_INPUTS = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/eco1.tcl flow/eco_route.tcl $(TWO_CORNERS)

eco1-layout: $(ECO1_LAYOUT_DIR)/final.gds

$(ECO1_LAYOUT_DIR)/final.sha256: $(ECO1_INPUTS) tools/tools.mk FORCE
	$(call stamp,$(ECO1_INPUTS) tools/tools.mk,$(LAYOUT) platform=$(PLATFORM_DIR))

$(ECO1_LAYOUT_DIR)/final.odb: $(ECO1_LAYOUT_DIR)/final.sha256
	ECO1_START=$(LAYOUT_DIR)/final.odb ECO1_LAYOUT_DIR=$(ECO1_LAYOUT_DIR) \
	  /usr/bin/time -v $(LAYOUT) flow/eco1.tcl > $(ECO1_LAYOUT_DIR)/eco1.log 2>&1 || (tail -20 $(ECO1_LAYOUT_DIR)/eco1.log; exit 1)

$(ECO1_LAYOUT_DIR)/gds.sha256: $(ECO1_LAYOUT_DIR)/final.odb flow/gds FORCE
	$(call stamp,$(ECO1_LAYOUT_DIR)/final.def flow/gds,$(STREAM) platform=$(PLATFORM_DIR))

$(ECO1_LAYOUT_DIR)/final.gds: $(ECO1_LAYOUT_DIR)/gds.sha256
	GDS_DEF=$(ECO1_LAYOUT_DIR)/final.def GDS_OUT=$@ $(STREAM) flow/gds > $(ECO1_LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(ECO1_LAYOUT_DIR)/gds.log; exit 1)

# Timing of the 1.2 layout and of the ECO layout in both modes at SS, TT and FF, one session each,
# with the worst slack through the added cells
ECO1_TIMING = $(ECO1_DIR)/timing.txt

eco1-timing: $(ECO1_LAYOUT_DIR)/final.odb
	rm -f $(ECO1_TIMING)
	for layout in $(LAYOUT_DIR) $(ECO1_LAYOUT_DIR); do for mode in func shift; do for corner in SS TT FF; do \
	  TIMING_LAYOUT=$$layout TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORT=$(ECO1_TIMING) \
	    $(LAYOUT) flow/eco1_timing.tcl > $$layout/timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $$layout/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	cat $(ECO1_TIMING)

# Proof of the ECO netlist against the patched RTL, and its difference from the 1.2 RTL
ECO1_EQUIV = EQUIV_NETLIST=$(ECO1_LAYOUT_DIR)/final.v NETLIST=$(ECO1_NETLIST)

eco1-equiv: $(ECO1_LAYOUT_DIR)/final.odb $(ECO1_NETLIST)
	$(MAKE) equiv $(ECO1_EQUIV) EQUIV_BUILD=$(ECO1_DIR)/equiv EQUIV_RTL="$(ECO1_RTL)" RTL="$(ECO1_RTL)"

eco1-equiv-old: $(ECO1_LAYOUT_DIR)/final.odb
	$(MAKE) equiv-differs $(ECO1_EQUIV) EQUIV_BUILD=$(ECO1_DIR)/equiv_old

# Picture of the ECO layout for the README, with the added cells ringed
eco1-picture: $(ECO1_LAYOUT_DIR)/final.gds
	PICTURE_DEF=$(ECO1_LAYOUT_DIR)/final.def PICTURE_PNG=$(ECO1_LAYOUT_DIR)/layout.png PICTURE_VIEW=units PICTURE_MARK=eco1_ \
	  $(STREAM) flow/picture > $(ECO1_LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(ECO1_LAYOUT_DIR)/picture.log; exit 1)
	@tail -2 $(ECO1_LAYOUT_DIR)/picture.log

# Views of release 1.3, from the ECO database into their own folder
eco1-views: $(ECO1_LAYOUT_DIR)/final.gds
	$(MAKE) views LAYOUT_DIR=$(ECO1_LAYOUT_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_GDS= EXTRA_LAYOUT_SOURCES=flow/eco1.tcl

# The own checks on the ECO layout: target check, routed database, clock tree, four-state reset,
# SLVT share and scan shift. The chains are the 1.2 layout's, since the ECO adds no register.
eco1-checks: $(ECO1_LAYOUT_DIR)/final.odb $(ECO1_NETLIST) $(LAYOUT_DIR)/detail.odb
	TARGET_PLACED_DEF=$(ECO1_LAYOUT_DIR)/final.def $(OPENROAD) -exit -no_init scripts/check_targets.tcl
	$(MAKE) check-routed check-clock-tree LAYOUT_DIR=$(ECO1_LAYOUT_DIR) CHECKED_LAYOUT=
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO1_LAYOUT_DIR)/final.v XCHECK_BUILD=$(ECO1_DIR)/xcheck
	$(MAKE) slvt SLVT_INPUT=$(ECO1_NETLIST) SLVT_FINAL=$(ECO1_LAYOUT_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO1_LAYOUT_DIR)/final.v SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt SCAN_BUILD=$(ECO1_DIR)/scan

# The 1.6 GHz grade (release 1.4)
# The ECO configuration's patched copy of the RTL is synthesized again at 625 ps with the unchanged
# script and laid out by the 1.2 stages in a folder of its own, on release 1.3's fixed outline.
G1600_DIR = $(BUILD)/g1600
G1600_LAYOUT_DIR = $(G1600_DIR)/layout
G1600_NETLIST = $(G1600_DIR)/synth/$(TOP).v
G1600_SDC = constraints/laoag_sidx_1600_func.sdc
G1600_SETTINGS = SYNTH_DIR=$(G1600_DIR)/synth LAYOUT_DIR=$(G1600_LAYOUT_DIR) VIEWS_DIR=$(G1600_DIR)/views \
  RTL="$(ECO1_RTL)" FUNC_SDC=$(G1600_SDC) FLOORPLAN_SCRIPT=flow/floorplan_fixed.tcl \
  LAYOUT_SETTINGS=tools/layout_settings_1600.tcl LAYOUT_SETTINGS_READS=$(LAYOUT_SETTINGS) \
  PLACE_SCRIPT=flow/place_spares.tcl PLACE_EXTRA="flow/place_spares.tcl flow/spares.tcl" \
  ROUTE_SCRIPT=flow/route_spares.tcl ROUTE_EXTRA="flow/route_spares.tcl flow/spare_ties.tcl"
G1600_MAKE = $(MAKE) $(G1600_SETTINGS)

.PHONY: g1600-sdc g1600-sdc-check g1600-synth g1600-place g1600-layout g1600-stage g1600-picture g1600-views g1600-abstract g1600-abstract-fails \
  g1600-equiv g1600-checks g1600-signoff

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

g1600-synth: eco1-src
	$(G1600_MAKE) synth

g1600-place: eco1-src
	$(G1600_MAKE) place

g1600-layout: eco1-src
	$(G1600_MAKE) layout $(G1600_LAYOUT_DIR)/power_sources.toml

# One stage and those before it (G1600_STAGE=groute)
G1600_STAGE ?= place
g1600-stage: eco1-src
	$(G1600_MAKE) $(G1600_STAGE)

g1600-picture: g1600-layout
	$(G1600_MAKE) $(G1600_LAYOUT_DIR)/layout.png

# Views under their own folder; the layout commit also counts the patches and the 1.45 GHz constraints.
g1600-views: g1600-layout
	$(G1600_MAKE) views EXTRA_LAYOUT_SOURCES="$(ECO1_PATCHES) $(FUNC_SDC) flow/floorplan_fixed.tcl"

# The abstract and pin order of the 1.6 GHz grade must equal release 1.3's committed ones apart
# from the header line, and the comparison must fail on copies with one pin moved.
g1600-abstract:
	scripts/compare_abstract.sh $(G1600_DIR)/views/$(TOP).lef $(G1600_DIR)/views/$(TOP)_pins.csv \
	  views/$(TOP)_eco1.lef views/$(TOP)_eco1_pins.csv

g1600-abstract-fails:
	tests/cases/abstract_match/run.sh

# Proof of the last netlist of the 1.6 GHz flow against the patched RTL
g1600-equiv: g1600-layout
	$(MAKE) equiv EQUIV_NETLIST=$(G1600_LAYOUT_DIR)/final.v NETLIST=$(G1600_NETLIST) EQUIV_BUILD=$(G1600_DIR)/equiv \
	  EQUIV_RTL="$(ECO1_RTL)" RTL="$(ECO1_RTL)" FUNC_SDC=$(G1600_SDC)

# The own checks on the 1.6 GHz layout, as on 1.3's: target check, routed database, clock tree,
# four-state reset, SLVT share and scan shift through its own chains
g1600-checks: g1600-layout
	$(G1600_MAKE) check-targets check-routed check-clock-tree
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(G1600_LAYOUT_DIR)/final.v XCHECK_BUILD=$(G1600_DIR)/xcheck
	$(MAKE) slvt SLVT_INPUT=$(G1600_NETLIST) SLVT_FINAL=$(G1600_LAYOUT_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(G1600_LAYOUT_DIR)/final.v SCAN_CHAINS=$(G1600_LAYOUT_DIR)/scan_chains.txt \
	  SCAN_BUILD=$(G1600_DIR)/scan
	$(MAKE) g1600-spares g1600-spares-fails

# The 1.6 GHz grade alone: layout, views, sign-off and the own checks, which run whatever the
# sign-off's verdict
g1600-signoff:
	$(MAKE) g1600-layout g1600-views
	@cmp -s $(G1600_LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the feed points of the 1.6 GHz grid"; exit 1; }
	status=0; $(SIGNOFF) run signoff/$(TOP)_1600.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/g1600 || status=1; \
	$(MAKE) g1600-checks g1600-abstract g1600-abstract-fails g1600-equiv || status=1; exit $$status

# ECO 2 on the 1.6 GHz grade (release 1.5)
# The patches in eco/eco2 apply on top of ECO 1's to a copy of the sources, which is synthesized
# at 625 ps with the unchanged script as ECO 2's reference netlist. The ECO stage changes a copy of
# the 1.6 GHz final database with spares in metal only, on its spare cells.
ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(wildcard eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch)
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_NETLIST = $(ECO2_DIR)/synth/$(TOP).v
ECO2_LAYOUT_DIR = $(ECO2_DIR)/layout
ECO2_VIEWS_DIR = $(ECO2_DIR)/views

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_SRC)/applied.sha256
eco2-synth: $(ECO2_NETLIST)

$(ECO2_DIR)/src.sha256: $(ECO1_SOURCES) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO2_PATCHES),patches=$(ECO1_PATCHES) $(ECO2_PATCHES))

$(ECO2_SRC)/applied.sha256: $(ECO2_DIR)/src.sha256
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	cp $< $@

$(ECO2_DIR)/synth/inputs.sha256: $(ECO2_SRC)/applied.sha256 $(G1600_SDC) tools/synthesis.tcl tools/tools.mk FORCE
	$(call stamp,$(ECO2_RTL) $(G1600_SDC) tools/synthesis.tcl tools/tools.mk,$(SYNTHESIS) top=$(TOP) threads=$(THREADS) platform=$(PLATFORM_DIR))

$(ECO2_NETLIST): $(ECO2_DIR)/synth/inputs.sha256
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(G1600_SDC) SYNTH_REPORTS=$(ECO2_DIR)/synth \
	  SYNTH_NETLIST=$@ $(SYNTHESIS) > $(ECO2_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO2_DIR)/synth/synth.log; exit 1)

# The ECO stage takes the 1.6 GHz final database with spares and its extraction, times with the
# grade's constraints and settings, and writes its own folder.
ECO2_TIMED = flow/corners.tcl flow/timing.tcl flow/constraints.tcl $(G1600_SDC) tools/layout_settings_1600.tcl $(LAYOUT_SETTINGS)
ECO2_INPUTS = $(G1600_LAYOUT_DIR)/final.odb $(G1600_LAYOUT_DIR)/final.spef flow/eco2.tcl flow/eco_route.tcl flow/spare_ties.tcl $(ECO2_TIMED)
ECO2_RUN = ECO2_START=$(G1600_LAYOUT_DIR)/final.odb ECO2_LAYOUT_DIR=$(ECO2_LAYOUT_DIR) FUNC_SDC=$(G1600_SDC) \
  LAYOUT_SETTINGS=tools/layout_settings_1600.tcl LAYOUT_DIR=$(ECO2_LAYOUT_DIR)

.PHONY: eco2-plan eco2-layout eco2-picture eco2-views eco2-equiv eco2-checks eco2-signoff g1600-spares g1600-spares-fails \
  eco2-clock-wiring eco2-clock-wiring-fails

# The patch on 22 um wires, before any routing: spares taken, nets touched and slacks
eco2-plan: g1600-layout
	@mkdir -p $(ECO2_LAYOUT_DIR)
	$(ECO2_RUN) ECO2_PLAN=1 $(LAYOUT) flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/eco2_plan.log 2>&1 || (tail -20 $(ECO2_LAYOUT_DIR)/eco2_plan.log; exit 1)
	@cat $(ECO2_LAYOUT_DIR)/eco2_plan.txt

eco2-layout: $(ECO2_LAYOUT_DIR)/final.gds

$(ECO2_LAYOUT_DIR)/final.sha256: $(ECO2_INPUTS) tools/tools.mk FORCE
	$(call stamp,$(ECO2_INPUTS) tools/tools.mk,$(LAYOUT) platform=$(PLATFORM_DIR))

$(ECO2_LAYOUT_DIR)/final.odb: $(ECO2_LAYOUT_DIR)/final.sha256
	$(ECO2_RUN) /usr/bin/time -v $(LAYOUT) flow/eco2.tcl > $(ECO2_LAYOUT_DIR)/eco2.log 2>&1 || (tail -20 $(ECO2_LAYOUT_DIR)/eco2.log; exit 1)

$(ECO2_LAYOUT_DIR)/gds.sha256: $(ECO2_LAYOUT_DIR)/final.odb flow/gds FORCE
	$(call stamp,$(ECO2_LAYOUT_DIR)/final.def flow/gds,$(STREAM) platform=$(PLATFORM_DIR))

$(ECO2_LAYOUT_DIR)/final.gds: $(ECO2_LAYOUT_DIR)/gds.sha256
	GDS_DEF=$(ECO2_LAYOUT_DIR)/final.def GDS_OUT=$@ $(STREAM) flow/gds > $(ECO2_LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(ECO2_LAYOUT_DIR)/gds.log; exit 1)

# Picture of the ECO 2 layout for the README, with the spares it uses ringed
eco2-picture: $(ECO2_LAYOUT_DIR)/final.gds
	PICTURE_DEF=$(ECO2_LAYOUT_DIR)/final.def PICTURE_PNG=$(ECO2_LAYOUT_DIR)/layout.png PICTURE_VIEW=units \
	  PICTURE_MARK_LIST=$(ECO2_LAYOUT_DIR)/used_spares.txt PICTURE_MARK_CAPTION="spare cells used by ECO 2" \
	  $(STREAM) flow/picture > $(ECO2_LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(ECO2_LAYOUT_DIR)/picture.log; exit 1)
	@tail -2 $(ECO2_LAYOUT_DIR)/picture.log

# Views of the 1.6 GHz grade after ECO 2, into their own folder
eco2-views: $(ECO2_LAYOUT_DIR)/final.gds
	$(G1600_MAKE) views LAYOUT_DIR=$(ECO2_LAYOUT_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_GDS= \
	  EXTRA_LAYOUT_SOURCES="$(ECO1_PATCHES) $(ECO2_PATCHES) $(FUNC_SDC) flow/floorplan_fixed.tcl flow/spares.tcl flow/eco2.tcl"

# Proof of the ECO netlist against ECO 2's RTL
eco2-equiv: $(ECO2_LAYOUT_DIR)/final.odb $(ECO2_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO2_LAYOUT_DIR)/final.v NETLIST=$(ECO2_NETLIST) EQUIV_BUILD=$(ECO2_DIR)/equiv \
	  EQUIV_RTL="$(ECO2_RTL)" RTL="$(ECO2_RTL)" FUNC_SDC=$(G1600_SDC)

# Spares of the 1.6 GHz layout: by type, distances, ties, outputs and blockages; the check must
# fail on a copy with one group removed.
g1600-spares: g1600-layout
	SPARE_DEF=$(G1600_LAYOUT_DIR)/final.def SPARE_USE=none $(OPENROAD) -exit -no_init scripts/check_spares.tcl

g1600-spares-fails: g1600-layout
	SPARE_DEF=$(G1600_LAYOUT_DIR)/final.def SPARE_OUT=$(BUILD)/spare_check tests/cases/spare_check/run.sh

# Every clock net of the ECO layout wired as at the start, and the check failing on a changed copy
eco2-clock-wiring: $(ECO2_LAYOUT_DIR)/final.odb
	python3 scripts/check_clock_wiring.py $(G1600_LAYOUT_DIR)/final.def $(ECO2_LAYOUT_DIR)/final.def

eco2-clock-wiring-fails: $(ECO2_LAYOUT_DIR)/final.odb
	CLOCK_START=$(G1600_LAYOUT_DIR)/final.def CLOCK_ECO=$(ECO2_LAYOUT_DIR)/final.def CLOCK_OUT=$(BUILD)/clock_wiring \
	  tests/cases/clock_wiring/run.sh

# The own checks on the ECO 2 layout: targets, routed database, clock tree, four-state reset,
# SLVT share, scan shift through the 1.6 GHz chains, spares and clock wiring
eco2-checks: $(ECO2_LAYOUT_DIR)/final.odb $(ECO2_NETLIST)
	TARGET_PLACED_DEF=$(ECO2_LAYOUT_DIR)/final.def LAYOUT_DIR=$(G1600_LAYOUT_DIR) $(OPENROAD) -exit -no_init scripts/check_targets.tcl
	$(G1600_MAKE) check-routed check-clock-tree LAYOUT_DIR=$(ECO2_LAYOUT_DIR) CHECKED_LAYOUT=
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO2_LAYOUT_DIR)/final.v XCHECK_BUILD=$(ECO2_DIR)/xcheck
	$(MAKE) slvt SLVT_INPUT=$(ECO2_NETLIST) SLVT_FINAL=$(ECO2_LAYOUT_DIR)/final.v
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_LAYOUT_DIR)/final.v SCAN_CHAINS=$(G1600_LAYOUT_DIR)/scan_chains.txt SCAN_BUILD=$(ECO2_DIR)/scan
	SPARE_DEF=$(ECO2_LAYOUT_DIR)/final.def SPARE_USE=any $(OPENROAD) -exit -no_init scripts/check_spares.tcl
	$(MAKE) eco2-clock-wiring eco2-clock-wiring-fails

# ECO 2 alone, on a built 1.6 GHz database: reference, layout, views, sign-off and the own checks
eco2-signoff:
	$(MAKE) eco2-src eco2-synth eco2-layout eco2-views
	status=0; $(SIGNOFF) run signoff/$(TOP)_1600_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eco2 || status=1; \
	$(MAKE) eco2-checks eco2-equiv eco2-cross eco2-cross-bad || status=1; exit $$status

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
# with the time of each step. The layout keeps THREADS, which its stamps hold, and every other
# step takes a pinned share of the 15 cores. The layout's checks start once the ECO stage is built,
# and the 1.6 GHz grade's early sign-off and proof and ECO 2's stage once that grade is built.
CI_LOGS = $(BUILD)/ci
CI_CORES = 6
CI_BRANCHES = function gates layout early checks equiv eco1 g1600 g1600late eco2stage eco2
CI_FUNCTION = lock,design,bench,coverage,mutants
CI_ECO1_FUNCTION = lock,design,bench
CI_G1600_ABSTRACT = scripts/compare_abstract.sh views/$(TOP)_1600.lef views/$(TOP)_1600_pins.csv \
  views/$(TOP)_eco1.lef views/$(TOP)_eco1_pins.csv
ci_step = echo "ci: $(1)"; start=$$(date +%s); $(2) || exit 1; echo "ci: $(1) took $$(($$(date +%s) - start)) s"

.PHONY: $(addprefix ci-,$(CI_BRANCHES)) $(addprefix ci-steps-,$(CI_BRANCHES))

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	$(MAKE) eco1-src eco2-src
	$(MAKE) -j $(words $(CI_BRANCHES)) $(addprefix ci-,$(CI_BRANCHES))
	@cat $(CI_LOGS)/times.txt

ci-early ci-checks ci-equiv ci-eco1: ci-layout
ci-g1600late ci-eco2stage: ci-g1600

$(addprefix ci-,$(CI_BRANCHES)):
	@start=$$(date +%s); $(MAKE) -j1 --no-print-directory ci-steps-$(@:ci-%=%) > $(CI_LOGS)/$(@:ci-%=%).log 2>&1; \
	status=$$?; line="ci: branch $(@:ci-%=%) ended with exit $$status after $$(($$(date +%s) - start)) s"; \
	flock $(CI_LOGS)/print -c "cat $(CI_LOGS)/$(@:ci-%=%).log; echo '$$line'"; \
	grep -h "^ci: .* took" $(CI_LOGS)/$(@:ci-%=%).log >> $(CI_LOGS)/times.txt; echo "$$line" >> $(CI_LOGS)/times.txt; \
	exit $$status

ci-steps-function:
	@$(call ci_step,function of laoag_sidx,$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(CI_CORES) --only $(CI_FUNCTION) --out $(SIGNOFF_DIR)/ci_function)
	@$(call ci_step,function of laoag_sidx_eco1,$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(CI_CORES) --only $(CI_ECO1_FUNCTION) --out $(SIGNOFF_DIR)/ci_eco1_function)
	@$(call ci_step,function of laoag_sidx_1600,$(SIGNOFF) run signoff/$(TOP)_1600.toml -j $(CI_CORES) --only $(CI_ECO1_FUNCTION) --out $(SIGNOFF_DIR)/ci_g1600_function)

ci-steps-gates:
	@$(call ci_step,slot gates,$(MAKE) slot-gates)
	@$(call ci_step,context buffer proof,$(MAKE) context-equiv)
	@$(call ci_step,no-table latency on delayed copies,$(MAKE) latency-bad)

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

ci-steps-g1600:
	@$(call ci_step,1.6 GHz constraints up to date,$(MAKE) g1600-sdc-check)
	@$(call ci_step,committed 1.6 GHz abstract against 1.3's,$(CI_G1600_ABSTRACT))
	@$(call ci_step,abstract comparison on moved pins,$(MAKE) g1600-abstract-fails)
	@$(call ci_step,1.6 GHz synthesis and layout through the ECO stage,$(MAKE) g1600-layout)
	@$(call ci_step,routed 1.6 GHz database,$(G1600_MAKE) check-routed)
	@$(call ci_step,spare cells and the check on a copy without one group,$(MAKE) g1600-spares g1600-spares-fails)

ci-steps-g1600late:
	@$(call ci_step,1.6 GHz early sign-off,$(SIGNOFF) run signoff/$(TOP)_1600.toml -j 2 --early $(G1600_LAYOUT_DIR)/detail.def --out $(SIGNOFF_DIR)/ci_g1600_early)
	@$(call ci_step,1.6 GHz equivalence,$(MAKE) g1600-equiv EQUIV_THREADS=4)

ci-steps-eco2stage:
	@$(call ci_step,ECO 2 reference and metal-only stage,$(MAKE) eco2-synth eco2-layout)
	@$(call ci_step,ECO 2 frozen check,$(SIGNOFF) run signoff/$(TOP)_1600_eco2.toml -j 2 --only frozen --out $(SIGNOFF_DIR)/ci_eco2_frozen)
	@$(call ci_step,ECO 2 clock wiring and its failing copy,$(MAKE) eco2-clock-wiring eco2-clock-wiring-fails)
	@$(call ci_step,ECO 2 equivalence,$(MAKE) eco2-equiv EQUIV_THREADS=4)

ci-steps-eco2:
	@$(call ci_step,function of laoag_sidx_1600_eco2,$(SIGNOFF) run signoff/$(TOP)_1600_eco2.toml -j $(CI_CORES) --only $(CI_ECO1_FUNCTION) --out $(SIGNOFF_DIR)/ci_eco2_function)

ci-steps-eco1:
	@$(call ci_step,ECO layout,$(MAKE) eco1-layout)
	@$(call ci_step,routed ECO database,$(MAKE) check-routed LAYOUT_DIR=$(ECO1_LAYOUT_DIR) CHECKED_LAYOUT=)
	@$(call ci_step,ECO equivalence,$(MAKE) eco1-equiv EQUIV_THREADS=4)

# The whole sign-off, from every stage to GDS
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The views come first, since the sign-off holds the committed ones equal to them. Release 1.2
# is built and signed off first, then ECO 1 is applied to its database and signed off as 1.3,
# then the 1.6 GHz grade is built from the patched copy with its spare cells and signed off, and
# last ECO 2 is made on its spares and signed off.
signoff:
	$(MAKE) layout $(LAYOUT_DIR)/power_sources.toml
	@cmp -s $(LAYOUT_DIR)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml differs from the feed points of the built grid"; exit 1; }
	$(MAKE) views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full
	$(MAKE) check-targets check-routed check-clock-tree hold-buffers xcheck-netlist slvt scan-shift views-readback-fails slot-gates context-equiv
	$(MAKE) eco1-signoff
	status=0; $(MAKE) g1600-signoff || status=1; $(MAKE) eco2-signoff || status=1; exit $$status

# ECO 1 alone, on a built 1.2 database
eco1-signoff:
	$(MAKE) eco1-src eco1-synth eco1-layout eco1-views
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/eco1
	$(MAKE) eco1-timing eco1-checks eco1-equiv eco1-equiv-old eco1-cross eco1-cross-bad latency-bad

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
