# Equivalence of the last netlist of the flow with the RTL, on eqcheck

# An include must not take over the default goal of the Makefile that reads it.
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_BUILD ?= $(or $(BUILD),build)/equiv
EQUIV_NETLIST ?= $(or $(LAYOUT_DIR),build/layout)/final.v
EQUIV_TOP ?= $(or $(TOP),laoag_sidx)
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQUIV_THREADS ?= $(or $(THREADS),8)
EQUIV_WALL_S ?= 1800
EQUIV_RSS_GB ?= 24
EQUIV_JOB = tools/eqcheck_job.yaml

# Libraries of the SS corner, as synthesis reads them
EQUIV_LIB_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))

# The RTL ties scan_out low, while layout stitches the chains to it. The port is taken off the
# reference and off the copy of the netlist, and scan_en is held at 0 in the job.
EQUIV_REMOVED_PORTS = scan_out

# Broken copies
# Each swaps pins A1 and B of one AO21 in the push unit of lane 0. The first copy takes the unit's
# first AO21x1_ASAP7_75t_R. In the release 1.2 netlist its B input is a control net with dozens of
# loads, and eqcheck finds no relation between the registers and gives no answer (exit 2). That copy stays as a listed miss: exit 2 is reported as LISTED, and exit 0 fails,
# since a broken copy must never prove equal. The leaf copy takes an AO21 whose output reaches
# the D input of one output-buffer register alone, and it must end as a difference (exit 1).
EQUIV_BAD_CELL = AO21x1_ASAP7_75t_R
EQUIV_BAD_UNIT = g_lane[0].u_push.
EQUIV_LEAF_CELL = g_lane[0].u_push._3998_

# eqcheck refuses a path through a symbolic link, and build/ is one, so each recipe works in
# the real folder with its inputs in in/ and stages/ below it.
equiv_work = mkdir -p $(EQUIV_BUILD) && cd $(EQUIV_BUILD) && pwd -P

.PHONY: equiv equiv-bad equiv-differs

# Reference
$(EQUIV_BUILD)/in/ref.v: $(EQUIV_RTL) design.json tools/eqcheck.mk
	@mkdir -p $(@D)
	@for lib in $(EQUIV_LIBS); do test -f $$lib || { echo "equiv: missing library $$lib"; exit 1; }; done
	gatesyn ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	  --findings $@.findings -o $@ $(EQUIV_RTL) > $(EQUIV_BUILD)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }
	@if grep -q '^stop' $@.findings; then grep '^stop' $@.findings; exit 1; fi

# Stages of synthesis
# Synthesis runs again with its own script and the same inputs, and writes its inner stages as
# hints for the proof. The hints only guide the search, and eqcheck believes none of them.
$(EQUIV_BUILD)/stages/hints.lec: $(EQUIV_RTL) $(wildcard constraints/*.sdc) tools/synthesis.tcl tools/eqcheck_stages.tcl
	rm -rf $(@D) && mkdir -p $(@D) $(EQUIV_BUILD)/synth
	SYNTH_TOP=$(EQUIV_TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_REPORTS=$(EQUIV_BUILD)/synth \
	  SYNTH_NETLIST=$(EQUIV_BUILD)/synth/$(EQUIV_TOP).v EQUIV_STAGES=$(@D) \
	  gatesyn tools/eqcheck_stages.tcl > $(EQUIV_BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/synth/synth.log; exit 1; }
	@if cmp -s $(EQUIV_BUILD)/synth/$(EQUIV_TOP).v $(NETLIST); then \
	  echo "equiv: the stages come from the same netlist as $(NETLIST)"; \
	else echo "equiv: the stages come from a netlist other than $(NETLIST), so they guide the search less"; fi

# Netlist copy
# Cells without connections (fill and taps) are left out, because the libraries lack them.
$(EQUIV_BUILD)/in/final.v: $(EQUIV_NETLIST) tools/eqcheck.mk
	@mkdir -p $(@D)
	awk -v ports="$(EQUIV_REMOVED_PORTS)" ' \
	  BEGIN { count = split(ports, names, " "); for (i = 1; i <= count; i++) removed[names[i]] = 1 } \
	  state == 0 && /^module / { state = 1 } \
	  state == 1 { header = header $$0; if ($$0 !~ /\);$$/) next; \
	    open = index(header, "("); head = substr(header, 1, open); \
	    count = split(substr(header, open + 1, length(header) - open - 2), list, ","); kept = ""; \
	    for (i = 1; i <= count; i++) { name = list[i]; gsub(/ /, "", name); \
	      if (!(name in removed)) kept = kept (kept == "" ? "" : ",\n    ") name } \
	    print head kept ");"; state = 2; next } \
	  /^ output / { name = $$NF; sub(/;$$/, "", name); if (name in removed) sub(/^ output /, " wire ") } \
	  /^ [^ ]+ [^ ]+ +\(\);$$/ { next } \
	  { print }' $< > $@

define equiv_break
	awk -v cell="$(EQUIV_BAD_CELL)" -v unit="$(EQUIV_BAD_UNIT)" -v name="$(1)" ' \
	  !done && name == "" && index($$0, " " cell " \\" unit) == 1 { inside = 1 } \
	  !done && name != "" && $$0 ~ /^ [A-Za-z0-9_]+ \\/ && index($$0, " \\" name " ") > 1 { inside = 1 } \
	  inside { text = text $$0 "\n"; if ($$0 !~ /\);$$/) next; \
	    match(text, /\.A1\([^)]*\)/); start1 = RSTART; length1 = RLENGTH; \
	    match(text, /\.B\([^)]*\)/); start2 = RSTART; length2 = RLENGTH; \
	    if (!start1 || start2 < start1) { print "equiv-bad: pins out of order" > "/dev/stderr"; exit 1 } \
	    first = substr(text, start1 + 4, length1 - 5); second = substr(text, start2 + 3, length2 - 4); \
	    text = substr(text, 1, start1 - 1) ".A1(" second ")" substr(text, start1 + length1, start2 - start1 - length1) \
	      ".B(" first ")" substr(text, start2 + length2); \
	    printf "%s", text; split(text, words, " "); \
	    printf "equiv-bad: swapped A1 (%s) and B (%s) of %s\n", first, second, words[2] > "/dev/stderr"; \
	    inside = 0; done = 1; next } \
	  { print } \
	  END { if (!done) { print "equiv-bad: no " (name == "" ? cell " in " unit : name) > "/dev/stderr"; exit 1 } }' $< > $@
endef

$(EQUIV_BUILD)/in/final_bad.v: $(EQUIV_BUILD)/in/final.v
	$(call equiv_break,)

$(EQUIV_BUILD)/in/final_leaf.v: $(EQUIV_BUILD)/in/final.v
	$(call equiv_break,$(EQUIV_LEAF_CELL))

# Proof
# Each recipe writes the job from the template, runs eqcheck and keeps its exit status. With two
# clocks the job needs control_rule off, so glitches and clock crossings are not checked here.
define equiv_run
	@work=$$($(equiv_work)) && cd $$work && \
	sed -e "s|@CANDIDATE@|$(1).v|" -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@NAME@|$(1)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@RSS@|$(EQUIV_RSS_GB)|" \
	  -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" $(CURDIR)/$(EQUIV_JOB) > $(1).yaml && \
	echo "equiv: eqcheck --config $$work/$(1).yaml" && \
	{ /usr/bin/time -o $(1).time -f "wall %e s, peak memory %M kB" eqcheck --config $(1).yaml \
	    > $(1).out 2>&1; echo $$? > $(1).rc; } && \
	grep -h "Verdict" $(1).log | tail -1; cat $(1).time
endef

equiv: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/final.v $(EQUIV_BUILD)/stages/hints.lec
	$(call equiv_run,final)
	@status=$$(cat $(EQUIV_BUILD)/final.rc); if [ "$$status" = 0 ]; then echo "equiv: PASS"; \
	else echo "equiv: FAIL, exit $$status (only 0 is a proof)"; exit 1; fi

# The leaf copy's difference must end as exit 1; a pass or no answer (exit 2) fails this target.
# The first copy fails it only by proving equal (exit 0); no answer is its listed miss.
equiv-bad: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/final_bad.v $(EQUIV_BUILD)/in/final_leaf.v $(EQUIV_BUILD)/stages/hints.lec
	$(call equiv_run,final_leaf)
	@grep -h "Found difference\|points that differ\|suspect" $(EQUIV_BUILD)/final_leaf.log | head -8
	$(call equiv_run,final_bad)
	@grep -h "Found difference\|points that differ\|suspect" $(EQUIV_BUILD)/final_bad.log | head -8
	@leaf=$$(cat $(EQUIV_BUILD)/final_leaf.rc); first=$$(cat $(EQUIV_BUILD)/final_bad.rc); status=0; \
	if [ "$$leaf" = 1 ]; then echo "equiv-bad: PASS leaf copy, the difference was found"; \
	else echo "equiv-bad: FAIL leaf copy, exit $$leaf where a difference was expected"; status=1; fi; \
	if [ "$$first" = 1 ]; then echo "equiv-bad: PASS first copy, the difference was found"; \
	elif [ "$$first" = 2 ]; then echo "equiv-bad: LISTED first copy, no answer (exit 2), a listed miss (tools/README.rst)"; \
	else echo "equiv-bad: FAIL first copy, exit $$first where a difference was expected"; status=1; fi; \
	exit $$status

# A netlist that must differ from the RTL, such as the ECO netlist against the release it came
# from: only a difference (exit 1) passes, and a proof or no answer fails.
equiv-differs: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/final.v $(EQUIV_BUILD)/stages/hints.lec
	$(call equiv_run,final)
	@grep -h "Found difference\|points that differ" $(EQUIV_BUILD)/final.log | head -4
	@status=$$(cat $(EQUIV_BUILD)/final.rc); if [ "$$status" = 1 ]; then echo "equiv-differs: PASS, the difference was found"; \
	else echo "equiv-differs: FAIL, exit $$status where a difference was expected"; exit 1; fi

.DEFAULT_GOAL := $(equiv_default_goal)
