# ---------------------------------------------------------------------------
# Makefile  Build of the peak search unit
# ---------------------------------------------------------------------------

# An ECO level starts from a layout of its revision: ECO 1 (LEVEL_eco1)
# from the released one, ECO 2 (LEVEL_eco2), a change in metal alone, from
# ECO 1's. Its RTL and tests are the checkout's with the ECO's patches
# applied in order, in a copy in the level's folder. A speed grade
# (hpu_final_140) has the function of hpu_final_eco2, from the same patched
# copy, and is laid out again from its netlist at its own clock period.
LEVELS     := hpu_base hpu_final
ECO_LEVELS := hpu_base_eco1 hpu_final_eco1 hpu_base_eco2 hpu_final_eco2
GRADES     := hpu_final_140
LEVEL      ?= hpu_base
GRADE      := $(filter $(GRADES),$(LEVEL))
ECO        := $(if $(filter %_eco1,$(LEVEL)),eco1,$(if $(filter %_eco2,$(LEVEL)),eco2))
PATCHED    := $(or $(ECO),$(if $(GRADE),eco2))
PATCHES    := $(if $(PATCHED),eco/eco1.patch) $(if $(filter eco2,$(PATCHED)),eco/eco2.patch)
REVISION   := $(if $(GRADE),hpu_final,$(firstword $(subst _eco, ,$(LEVEL))))
START      := $(if $(filter eco2,$(ECO)),$(REVISION)_eco1,$(REVISION))
REV        := $(REVISION:hpu_%=%)
CANDIDATES ?= 3
BUILD      ?= build/$(LEVEL)
SOURCE     := $(BUILD)/src
REV_LIST   := $(if $(filter hpu_final,$(REVISION)),rtl/files_final.f,rtl/files.f)

# Cases that the ECO's model writes into the copy: all of the base's, and
# all of the final's but ambient_saturation, which closes one subframe only
# and takes a minute.
ECO_CASES  := $(if $(filter final,$(REV)),workload marker_timing snapshot reset_cut resets commands \
              peaks drops ambient random_1 random_2 id)

# A speed grade's cases are written at its clk period, since their timing
# follows it: every case of its runs and of its directed runs.
GRADE_PERIOD := 7.142
# clk's period of the level, from its design file
CLK_PERIOD   := $(shell sed -n '0,/"period_ns"/s/.*"period_ns": *\([0-9.]*\).*/\1/p' designs/$(LEVEL).json)
# ambient_saturation, the longest at about a minute, is written beside the
# others.
GRADE_CASES  := $(ECO_CASES) ambient_saturation overrun_reset frame_end list_ties
CASE_LIST    := $(if $(GRADE),$(GRADE_CASES),$(ECO_CASES))
CASE_WRITER  := $(if $(GRADE),model/grade_cases.py $(GRADE_PERIOD),model/gen_cases.py)
FILE_LIST  ?= $(if $(PATCHED),$(SOURCE)/files.f,$(REV_LIST))
# A speed grade's constraints are the 120 MHz ones with clk's period
# changed, written by make grade-sdc.
SDC        ?= $(if $(GRADE),constraints/func_140.sdc,constraints/func.sdc)
SHIFT_SDC  := $(if $(GRADE),constraints/shift_140.sdc,constraints/shift.sdc)
OPENROAD   ?= openroad
PYTHON_EXE ?= python3
STA        ?= sta

include tools/tools.mk

export LEVEL REV
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FILE  := $(abspath $(SDC))
export SHIFT_SDC_FILE := $(abspath $(SHIFT_SDC))

SETTINGS  := flow/settings.tcl tools/extraction.tcl
SUMS      := $(BUILD)/sums
RTL_FILES := $(if $(PATCHED),$(SUMS)/source,$(shell sed -e 's/[\#].*//' -e 's/\/\/.*//' $(FILE_LIST) 2>/dev/null))

.PHONY: macro-budget port-timing corner-timing correlation grade-sdc grade-sdc-check slack-classes directed prove-mutants eco-compare eco-except ci-eco-level ci-flow ci-eco-flow ci-jobs synth floorplan place cts route eco layout groute picture utilization check early model prove prove-release gating-report test lane-test xprop scan-shift port-skew tm2-check sign-off-run signoff-level signoff handoff pin-table test-scope tools-present ci-level ci clean FORCE
.DELETE_ON_ERROR:

synth:       $(BUILD)/synth.v
floorplan:   $(BUILD)/1_floorplan.odb
place:       $(BUILD)/6_place.def
cts:         $(BUILD)/7_cts.odb
route:       $(BUILD)/9_route.odb
eco:         $(BUILD)/10_eco.odb
layout:      $(BUILD)/final.gds
groute:      $(BUILD)/groute_reserves.rpt $(BUILD)/groute_real.rpt
picture:     $(BUILD)/layout.png
utilization: $(BUILD)/utilization.rpt
handoff:     $(BUILD)/handoff_work/check.rpt

# ---------------------------------------------------------------------------
# Input checksums
# ---------------------------------------------------------------------------
# A stage depends on the checksum file of its inputs, which is rewritten only
# when a checksum or a setting changes. A stage is therefore redone when the
# content of its inputs changes, not their dates.
# $(call inputs,NAME,FILES,SETTINGS)
define inputs
$(SUMS)/$(1): $(2) FORCE
	@mkdir -p $(SUMS)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC),CANDIDATES=$(CANDIDATES)))
ifneq ($(PATCHED),)
$(eval $(call inputs,source,$(shell find rtl tb model tests -type f | sort) $(PATCHES),$(CASE_WRITER) $(CASE_LIST)))
endif
ifneq ($(ECO),)
$(eval $(call inputs,eco1,build/$(START)/final.odb build/$(START)/scan_chains.txt $(BUILD)/synth.v $(SETTINGS) eco/eco1.tcl flow/result_timing.tcl $(SDC) $(SHIFT_SDC)))
$(eval $(call inputs,eco2,build/$(START)/final.odb build/$(START)/scan_chains.txt build/$(START)/pin_order.csv $(SETTINGS) eco/eco2.tcl flow/result_timing.tcl $(SDC) $(SHIFT_SDC)))
endif
$(eval $(call inputs,floorplan,$(BUILD)/synth.v $(SETTINGS) flow/floorplan.tcl flow/pins.tcl))
$(eval $(call inputs,scan,$(BUILD)/1_floorplan.odb $(SETTINGS) flow/scan_swap.tcl))
$(eval $(call inputs,pdn,$(BUILD)/2_scan.odb $(SETTINGS) flow/pdn.tcl))
$(eval $(call inputs,gpl,$(BUILD)/3_pdn.odb $(SETTINGS) flow/place.tcl $(SDC)))
$(eval $(call inputs,stitch,$(BUILD)/4_gpl.odb $(SETTINGS) flow/scan_stitch.tcl))
$(eval $(call inputs,spares,$(BUILD)/5_stitch.odb $(SETTINGS) flow/spares.tcl flow/spare_sites.py))
$(eval $(call inputs,place,$(BUILD)/5_spares.odb $(SETTINGS) flow/place.tcl $(SDC)))
$(eval $(call inputs,cts,$(BUILD)/6_place.odb $(SETTINGS) flow/cts.tcl scripts/macro_budget.py $(SDC) $(SHIFT_SDC),CLK_PERIOD=$(CLK_PERIOD)))
$(eval $(call inputs,global_route,$(BUILD)/7_cts.odb $(SETTINGS) flow/route.tcl $(SDC) $(SHIFT_SDC)))
$(eval $(call inputs,detail_route,$(BUILD)/8_groute.odb $(SETTINGS) flow/route.tcl $(SDC) $(SHIFT_SDC)))
$(eval $(call inputs,eco,$(BUILD)/9_route.odb $(BUILD)/9_route_slow.spef $(BUILD)/9_route_fast.spef $(SETTINGS) flow/eco.tcl flow/result_timing.tcl $(SDC) $(SHIFT_SDC)))
$(eval $(call inputs,finish,$(BUILD)/10_eco.odb $(SETTINGS) flow/finish.tcl))
$(eval $(call inputs,groute,$(BUILD)/6_place.odb $(SETTINGS) flow/groute.tcl))
$(eval $(call inputs,picture,$(BUILD)/6_place.def $(SETTINGS) scripts/picture.tcl))
$(eval $(call inputs,utilization,$(BUILD)/5_stitch.odb $(SETTINGS) scripts/utilization.tcl))
$(eval $(call inputs,handoff,$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(FILE_LIST) $(RTL_FILES) $(SETTINGS) flow/handoff.tcl $(SDC) $(SHIFT_SDC)))

FORCE:

# ---------------------------------------------------------------------------
# ECO sources
# ---------------------------------------------------------------------------
# The copy takes the patch, its file list names the copy's RTL, and the
# model writes the ECO's test cases into it.
$(SOURCE)/files.f: $(SUMS)/source
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl tb model tests $(SOURCE)/
	for patch in $(PATCHES); do patch -s -p1 -d $(SOURCE) < $$patch || exit 1; done
	cd $(SOURCE) && { $(if $(GRADE),python3 $(CASE_WRITER) --rule $(PATCHED) --revision $(REV) \
	    ambient_saturation > saturation.log 2>&1 & saturation=$$!;) \
	    python3 $(CASE_WRITER) --rule $(PATCHED) --revision $(REV) $(filter-out ambient_saturation,$(CASE_LIST)); \
	    status=$$?; $(if $(GRADE),[ $$status -eq 0 ] || kill $$saturation 2> /dev/null; \
	    wait $$saturation || status=1; cat saturation.log; rm -f saturation.log;) exit $$status; }
	sed -e 's|^rtl/|$(SOURCE)/rtl/|' $(REV_LIST) > $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(BUILD)/synth.v: $(SUMS)/synth $(if $(PATCHED),$(SOURCE)/files.f)
	$(call synthesize,$(BUILD),$(FILE_LIST),$(SDC),$(CANDIDATES))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
$(BUILD)/1_floorplan.odb: $(SUMS)/floorplan
	$(call layout,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

$(BUILD)/2_scan.odb: $(SUMS)/scan
	$(call layout,flow/scan_swap.tcl,$(BUILD)/2_scan.log)

$(BUILD)/3_pdn.odb: $(SUMS)/pdn
	$(call layout,flow/pdn.tcl,$(BUILD)/3_pdn.log)

$(BUILD)/4_gpl.odb: export PLACE_STEP := global
$(BUILD)/4_gpl.odb: $(SUMS)/gpl
	$(call layout,flow/place.tcl,$(BUILD)/4_gpl.log)

$(BUILD)/5_stitch.odb: $(SUMS)/stitch
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/5_stitch.log)

# Spare islands, placed from the globally placed logic
$(BUILD)/5_spares.odb: $(SUMS)/spares
	$(call layout,flow/spares.tcl,$(BUILD)/5_spares.log)

$(BUILD)/6_place.odb $(BUILD)/6_place.def: export PLACE_STEP := detail
$(BUILD)/6_place.odb $(BUILD)/6_place.def &: $(SUMS)/place
	$(call layout,flow/place.tcl,$(BUILD)/6_place.log)

$(BUILD)/7_cts.odb: $(SUMS)/cts
	python3 scripts/macro_budget.py --window $(CLK_PERIOD) > $(BUILD)/7_cts_lead_window.txt
	$(call layout,flow/cts.tcl,$(BUILD)/7_cts.log)

$(BUILD)/8_groute.odb: export ROUTE_STEP := global
$(BUILD)/8_groute.odb: $(SUMS)/global_route
	$(call layout,flow/route.tcl,$(BUILD)/8_groute.log)

# The detailed route also writes the extracted parasitics of each corner.
$(BUILD)/9_route.odb $(BUILD)/9_route_slow.spef $(BUILD)/9_route_fast.spef: export ROUTE_STEP := detail
$(BUILD)/9_route.odb $(BUILD)/9_route_slow.spef $(BUILD)/9_route_fast.spef &: $(SUMS)/detail_route
	$(call layout,flow/route.tcl,$(BUILD)/9_route.log)

ifeq ($(ECO),)
$(BUILD)/10_eco.odb: $(SUMS)/eco
	$(call layout,flow/eco.tcl,$(BUILD)/10_eco.log)
	$(call layout,flow/result_timing.tcl,$(BUILD)/10_eco_timing.log)
else
# The ECO script works on the released layout of its revision, which make
# rebuilds from the released RTL and scripts.
build/$(START)/final.odb build/$(START)/final.def build/$(START)/scan_chains.txt build/$(START)/pin_order.csv &: FORCE
	$(MAKE) LEVEL=$(START) layout

ifeq ($(ECO),eco1)
$(BUILD)/10_eco.odb $(BUILD)/10_eco_slow.spef $(BUILD)/10_eco_fast.spef $(BUILD)/eco_patch.txt \
$(BUILD)/scan_chains.txt $(BUILD)/pin_order.csv &: $(SUMS)/eco1
	$(call layout,eco/eco1.tcl,$(BUILD)/10_eco.log)
	$(call layout,flow/result_timing.tcl,$(BUILD)/10_eco_timing.log)
else
# ECO 2 edits, routes the touched nets in a scratch session, and writes
# the result, each step in a session of its own. A change in metal alone
# must start from the base layers that were signed off, so the digest of
# the start's components, fill included, must be the one in
# eco/eco2_start.txt.
START_DIGEST = sed -n '/^COMPONENTS/,/^END COMPONENTS/p' build/$(START)/final.def | sha256sum | cut -d' ' -f1

$(BUILD)/10_eco.odb $(BUILD)/10_eco_slow.spef $(BUILD)/10_eco_fast.spef $(BUILD)/eco_patch.txt \
$(BUILD)/scan_chains.txt $(BUILD)/pin_order.csv &: $(SUMS)/eco2
	@digest=$$($(START_DIGEST)); grep -q -x "$(START) $$digest" eco/eco2_start.txt || \
	    { echo "eco2: $(START) components $$digest, not those of eco/eco2_start.txt"; exit 1; }
	ECO2_STEP=edit $(call layout,eco/eco2.tcl,$(BUILD)/10_eco_edit.log)
	ECO2_STEP=route $(call layout,eco/eco2.tcl,$(BUILD)/10_eco_route.log)
	ECO2_STEP=result $(call layout,eco/eco2.tcl,$(BUILD)/10_eco.log)
	$(call layout,flow/result_timing.tcl,$(BUILD)/10_eco_timing.log)
endif
endif

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds &: $(SUMS)/finish
	$(call layout,flow/finish.tcl,$(BUILD)/final.log)

# Usage and overflow by region, at the routing reserves and at the layers'
# real capacity
$(BUILD)/groute_reserves.rpt: $(SUMS)/groute
	$(call layout,flow/groute.tcl,$(BUILD)/groute_reserves.log)

$(BUILD)/groute_real.rpt: export GROUTE_CAPACITY := real
$(BUILD)/groute_real.rpt: $(SUMS)/groute
	$(call layout,flow/groute.tcl,$(BUILD)/groute_real.log)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Each timing view, one corner of one mode, is written in a session of its
# own, since with several corners loaded every view takes the slow corner's
# clock-to-output. The
# check reads the views back in OpenSTA, apart from the tool that wrote them.
$(BUILD)/handoff_work/check.rpt: $(SUMS)/handoff
	rm -rf $(BUILD)/handoff $(BUILD)/handoff_work
	mkdir -p $(BUILD)/handoff_work
	HANDOFF_VIEW=physical $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/physical.log)
	HANDOFF_VIEW=constraints $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/constraints.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=slow $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_func_slow.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=typ $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_func_typ.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=fast $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_func_fast.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=slow $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_shift_slow.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=typ $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_shift_typ.log)
	HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=fast $(call layout,flow/handoff.tcl,$(BUILD)/handoff_work/timing_shift_fast.log)
	HANDOFF_VIEW=check FILE_LIST=$(FILE_LIST) $(STA) -no_splash -exit flow/handoff.tcl \
	    > $(BUILD)/handoff_work/check.log 2>&1 || \
	    { grep '^handoff:\|^  ' $(BUILD)/handoff_work/check.log | tail -n 40; exit 1; }
	grep '^handoff:' $(BUILD)/handoff_work/check.log > $@

# ---------------------------------------------------------------------------
# Pictures and checks
# ---------------------------------------------------------------------------
$(BUILD)/layout.png: $(SUMS)/picture
	DEF_FILE=$(BUILD)/6_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/picture.log 2>&1 || \
	    { tail -n 20 $(BUILD)/picture.log; exit 1; }

# Starting utilization is measured after the scan stitch, before any repair.
$(BUILD)/utilization.rpt: export UTIL_DB := $(abspath $(BUILD))/5_stitch.odb
$(BUILD)/utilization.rpt: $(SUMS)/utilization
	$(call layout,scripts/utilization.tcl,$(BUILD)/utilization.log)
	grep '^utilization:' $(BUILD)/utilization.log > $@

# The final revision and the ECO levels keep the base's outline, pins and
# macros, so their checks read the base's layout, which is made first. A
# speed grade keeps hpu_final's, and its checks read that.
ifneq ($(LEVEL),hpu_base)
BASE_BUILD  := build/$(if $(GRADE),hpu_final,hpu_base)
BASE_PLACED := $(BASE_BUILD)/6_place.def
BASE_FINAL  := $(BASE_BUILD)/final.def
check: export BASE_DEF := $(BASE_PLACED)

$(BASE_PLACED): FORCE
	$(MAKE) LEVEL=$(notdir $(BASE_BUILD)) place
endif
ifeq ($(LEVEL),hpu_final)
$(BASE_FINAL): FORCE
	$(MAKE) LEVEL=hpu_base layout
endif
# A speed grade's sign-off holds its pins and outline to hpu_final's layout.
ifneq ($(GRADE),)
build/$(START)/final.def: FORCE
	$(MAKE) LEVEL=$(START) layout
endif

# The check reads the DEF in OpenROAD, apart from the tool that made it. An
# ECO level is checked on its final layout, with the starting utilization of
# the layout that it starts from.
CHECK_DEF   := $(if $(ECO),$(BUILD)/final.def,$(BUILD)/6_place.def)
UTIL_REPORT := $(if $(ECO),build/$(REVISION),$(BUILD))/utilization.rpt

ifneq ($(ECO),)
$(UTIL_REPORT): FORCE
	$(MAKE) LEVEL=$(REVISION) utilization
endif

check: $(CHECK_DEF) $(UTIL_REPORT) $(BASE_PLACED)
	CHECK_DEF=$(CHECK_DEF) UTIL_REPORT=$(UTIL_REPORT) $(OPENROAD) -exit -no_splash \
	    scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep '^check_floorplan:' $(BUILD)/check_floorplan.log; \
	    [ $$status -eq 0 ] && grep -q ' 0 failed$$' $(BUILD)/check_floorplan.log

# The early check has a report folder of its own, since CI runs it beside
# the level's function checks.
early: $(BUILD)/6_place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/6_place.def --out build/signoff/$(LEVEL)_early

# ---------------------------------------------------------------------------
# Models, equivalence and CI
# ---------------------------------------------------------------------------
model:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	protocol/run_models.sh

# CI proves the placed netlist of a released level, and an ECO level's
# sign-off the netlist that the ECO script wrote.
PROVE_DB := $(if $(ECO),$(BUILD)/10_eco.odb,$(BUILD)/6_place.odb)

prove: $(PROVE_DB) $(if $(PATCHED),$(SOURCE)/files.f)
	$(call prove,$(BUILD)/eq,$(FILE_LIST),$(CANDIDATES),$(PROVE_DB),$(BUILD)/synth_hints)

# The final revision's clock gates came after release 1.2 (commit 09d0f72).
# Its placed netlist is proved equal to that release's RTL with each gate
# read as the enable of its registers, which with the proof above makes the
# two RTLs equal register by register.
RELEASE_COMMIT := 09d0f72
RELEASE_RTL    := $(BUILD)/release_rtl

prove-release: $(PROVE_DB)
	@test "$(LEVEL)" = hpu_final || { echo "prove-release: only hpu_final, whose release RTL has no ECO patch"; exit 1; }
	rm -rf $(RELEASE_RTL)
	mkdir -p $(RELEASE_RTL)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	sed -e 's|^rtl/|$(RELEASE_RTL)/rtl/|' $(RELEASE_RTL)/$(REV_LIST) > $(RELEASE_RTL)/files.f
	$(call prove_release,$(BUILD)/eq_release,$(FILE_LIST),$(CANDIDATES),$(PROVE_DB),$(BUILD)/synth_hints,$(RELEASE_RTL)/files.f)

# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------
lane-test:
	LANE_BUILD=$(BUILD)/lanetb scripts/check_latency.sh

xprop: $(if $(PATCHED),$(SOURCE)/files.f)
	XPROP_BUILD=$(BUILD)/xprop XPROP_BENCH=$(if $(PATCHED),$(SOURCE)/tb/hpu_xprop_tb.sv,tb/hpu_xprop_tb.sv) \
	    scripts/xprop_sim.sh $(FILE_LIST)

# Directed runs beside the sign-off bench list, and the mutants that they
# must catch; a patch named in tests/cases/mutants/misses.txt is reported
# with its reason there and fails nothing.
# A speed grade runs them on its copy at its period and with its ID; the
# mutants are patches of the checkout's RTL and stay with its revision.
# A final ECO level runs the id run alone on its copy, with its ID. A base
# ECO level's sign-off list holds its id run.
FINAL_ECO := $(if $(ECO),$(filter final,$(REV)))
LEVEL_ID  := $(if $(GRADE)$(FINAL_ECO),$(shell sed -n 's/.*+test=commands +id=\([0-9A-Fa-f]*\).*/\1/p' designs/$(LEVEL).json))
DIRECTED  := $(if $(ECO),$(if $(FINAL_ECO),directed),directed)

directed: $(if $(PATCHED),$(SOURCE)/files.f)
	$(if $(GRADE)$(FINAL_ECO),@test -n "$(LEVEL_ID)" || { echo "directed: no +id in designs/$(LEVEL).json"; exit 1; })
	DIRECTED_BUILD=$(BUILD)/directed $(if $(GRADE),DIRECTED_SOURCE=$(SOURCE) DIRECTED_PERIOD=$(GRADE_PERIOD) \
	    DIRECTED_ID=$(LEVEL_ID)) $(if $(FINAL_ECO),DIRECTED_SOURCE=$(SOURCE) DIRECTED_ID=$(LEVEL_ID) DIRECTED_ONLY=id) \
	    scripts/directed_runs.sh $(REV)
	@$(if $(PATCHED),echo "directed: the mutants run at $(REVISION) and not at $(LEVEL)"; exit 0;) \
	status=0; \
	for patch in tests/cases/mutants/$(REV)_*.patch; do \
	    name=$$(basename $$patch .patch); \
	    result=$$(DIRECTED_BUILD=$(BUILD)/directed scripts/directed_runs.sh $(REV) $$patch); \
	    caught=$$?; \
	    verdict=$$(echo "$$result" | tail -n 1); \
	    listed=$$(sed -n "s/^$$name  *//p" tests/cases/mutants/misses.txt); \
	    if [ -n "$$listed" ]; then \
	        echo "$$verdict (listed: $$listed)"; \
	    else \
	        echo "$$verdict"; \
	        [ $$caught -eq 0 ] || status=1; \
	    fi; \
	done; \
	exit $$status

# Proofs that the listed mutants' unit equals the RTL at its ports. The
# final one follows the clock gates through both clock phases and took
# 1 h 40 min, so it has a limit of its own and no sign-off run calls it.
prove-mutants:
	scripts/prove_mutant.sh tests/cases/mutants/base_readout_entry_count.patch hpu_readout \
	    --when fifo_data=fifo_write
	MUTANT_SECONDS=9000 scripts/prove_mutant.sh tests/cases/mutants/final_readout_entry_count.patch \
	    hpu_readout --when fifo_data=fifo_write --constant scan_en=0

# Cores of the sign-off command's function checks; CI's two lanes take 4 each
TEST_CORES ?= 8

test: lane-test xprop $(if $(PATCHED),$(SOURCE)/files.f) $(DIRECTED) $(if $(GRADE),grade-sdc-check)
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(TEST_CORES)

# Scan shift through every chain of the last layout
scan-shift: $(BUILD)/final.def
	SCAN_BUILD=$(BUILD)/scan scripts/scan_shift.sh $(BUILD)

# Clock arrival at the port registers, after the clock tree. The final
# layout's parasitics are the ECO stage's, since filling adds no wire.
port-skew: $(BUILD)/final.def
	mkdir -p $(BUILD)/port_skew
	cp $(BUILD)/final.def $(BUILD)/port_skew/final.def
	cp $(BUILD)/10_eco_slow.spef $(BUILD)/port_skew/final_slow.spef
	cp $(BUILD)/10_eco_fast.spef $(BUILD)/port_skew/final_fast.spef
	scripts/port_skew.tcl $(BUILD)/port_skew/final.def > $(BUILD)/port_skew/port_skew.rpt 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(BUILD)/port_skew/port_skew.rpt; exit $$status

# Port timing of the hand-off views as the chip sees them, each port group
# against its budget from the mean register arrival of the port skew run
port-timing: handoff port-skew
	rm -f $(BUILD)/handoff_work/port_timing.rpt
	for corner in slow fast; do \
	    HANDOFF_DIR=$(BUILD)/handoff CORNER=$$corner PERIOD=$(CLK_PERIOD) \
	    SKEW_REPORT=$(BUILD)/port_skew/port_skew.rpt OUT=$(BUILD)/handoff_work/port_timing.rpt \
	    $(STA) -no_splash -exit scripts/port_timing.tcl > $(BUILD)/handoff_work/port_timing_$$corner.log 2>&1 || \
	    { grep 'port_timing' $(BUILD)/handoff_work/port_timing_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/handoff_work/port_timing.rpt

# Setup and hold of the routed layout on the hand-off parasitics, which
# carry the kit's corner resistance where sign-off's keep it nominal
corner-timing: handoff
	$(call layout,scripts/corner_timing.tcl,$(BUILD)/handoff_work/corner_timing.log)
	cat $(BUILD)/handoff_work/corner_timing.rpt

# The speed grade's constraints, written from the 120 MHz ones, and the
# check that the committed copies are those
GRADE_SDC := func:constraints/func_140.sdc shift:constraints/shift_140.sdc

grade-sdc:
	for entry in $(GRADE_SDC); do \
	    python3 scripts/speed_grade_sdc.py $${entry%%:*} $(GRADE_PERIOD) 140 > $${entry#*:}.new && \
	    mv $${entry#*:}.new $${entry#*:} || { rm -f $${entry#*:}.new; exit 1; }; \
	done

# Both modes' constraints as the timer reads them, written back on the
# grade's netlist and compared value by value
SDC_COMPARE := $(BUILD)/sdc_compare

grade-sdc-check: $(BUILD)/synth.v
	@test "$(CLK_PERIOD)" = "$(GRADE_PERIOD)" || \
	    { echo "grade-sdc-check: designs/$(LEVEL).json gives clk $(CLK_PERIOD) ns, the grade's period is $(GRADE_PERIOD) ns"; exit 1; }
	for entry in $(GRADE_SDC); do \
	    python3 scripts/speed_grade_sdc.py $${entry%%:*} $(GRADE_PERIOD) 140 --check $${entry#*:} || exit 1; \
	done
	rm -rf $(SDC_COMPARE); status=0; \
	for entry in $(GRADE_SDC); do \
	    mode=$${entry%%:*}; grade=$${entry#*:}; \
	    for sdc in constraints/$$mode.sdc $$grade; do \
	        SDC_READ=$$sdc SDC_WRITTEN=$(SDC_COMPARE)/$${sdc##*/} $(STA) -no_splash -exit scripts/sdc_compare.tcl || status=1; \
	    done; \
	    python3 scripts/sdc_compare.py $$mode $(SDC_COMPARE)/$$mode.sdc $(SDC_COMPARE)/$${grade##*/} \
	        --period $(GRADE_PERIOD) --base-design designs/$(REVISION).json || status=1; \
	done; exit $$status

# The macros' Liberty figures and the window of the macro clock lead at both
# clocks (Design Specification, Section 3.1)
macro-budget:
	python3 scripts/macro_budget.py 8.333 $(GRADE_PERIOD)

# Endpoints below SLACK_BELOW ns (default 0) at a layout stage, by path
# class: make slack-classes STAGE=7_cts
STAGE ?= 6_place
slack-classes: $(BUILD)/$(STAGE).odb
	SLACK_STAGE=$(STAGE) $(call layout,scripts/slack_classes.tcl,$(BUILD)/$(STAGE)_classes.log)
	cat $(BUILD)/$(STAGE)_classes.rpt

# Pin order table of the documents, from the floorplan's pin list
pin-table: $(BUILD)/1_floorplan.odb
	python3 scripts/pin_table.py $(BUILD)/pin_order.csv doc/pin_order.rst

# Test scope of the level's hand-off netlist for the chip's DFT: capture
# clocks, chains, scan enable and reset sources, macro pins (Integration
# Notes, Section 7.1). The listing is committed under runs/test_scope.
KIT_LIB    := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
SCOPE_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
              $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
test-scope: $(BUILD)/handoff_work/check.rpt
	mkdir -p runs/test_scope
	python3 scripts/test_scope.py $(LEVEL) $(BUILD)/handoff/stonechat_hpu.v $(SCOPE_LIBS) > $(BUILD)/test_scope.rpt
	cp $(BUILD)/test_scope.rpt runs/test_scope/$(LEVEL).rpt

# TopMetal2 wide-line spacing of the streamed layout
tm2-check: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_tm2.py $(BUILD)/final.gds

# ECO targets: what the patch changed against its patch list, and the list
# of changed cells that the sign-off configuration's frozen table excepts
eco-compare: $(BUILD)/final.def build/$(START)/final.def
	python3 scripts/eco_compare.py $(if $(filter eco2,$(ECO)),--metal-only) \
	    build/$(START)/final.def $(BUILD)/final.def $(BUILD)/eco_patch.txt

eco-except: $(BUILD)/eco_patch.txt
	python3 scripts/eco_except.py $(BUILD)/eco_patch.txt signoff/$(LEVEL).except.toml

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Run as make -k signoff, so that the project's own checks run and report
# even where the sign-off command fails. RELEASE=1 applies the release bars,
# under which nothing may be open.
sign-off-run: $(BUILD)/final.gds $(if $(ECO)$(GRADE),build/$(START)/final.def $(BUILD)/synth.v,$(BASE_FINAL))
	signoff run signoff/$(LEVEL).toml -j 8 $(if $(RELEASE),--release)

# The flow's result timing against the parasitics of the level's sign-off
# run, on the ten worst setup and hold endpoints
correlation: sign-off-run
	SIGNOFF_DIR=build/signoff/$(LEVEL) $(call layout,scripts/timing_correlation.tcl,$(BUILD)/timing_correlation.log)
	cat $(BUILD)/timing_correlation.rpt

# Clock gates, their fan-out and enable duty, from the layout and the
# activity of the sign-off workload
gating-report: sign-off-run
	python3 scripts/gating_report.py --def $(BUILD)/final.def --design designs/$(LEVEL).json \
	    --activity build/signoff/$(LEVEL)/activity/activity.tcl \
	    --power build/signoff/$(LEVEL)/power/instances.tsv --out $(BUILD)/gating.rpt

signoff-level: sign-off-run gating-report scan-shift port-skew tm2-check check lane-test xprop handoff \
    port-timing corner-timing $(DIRECTED) \
    $(if $(ECO),eco-compare prove) $(if $(GRADE),prove correlation grade-sdc-check) \
    $(if $(filter hpu_final,$(LEVEL)),prove-release)

# Every level, one after the other, the released ones first
signoff:
	status=0; \
	for level in $(LEVELS) $(ECO_LEVELS) $(GRADES); do \
	    $(MAKE) LEVEL=$$level signoff-level || status=1; \
	done; \
	exit $$status

tools-present:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

ci-level: test ci-flow

ci-flow: place check early prove

# An ECO level's function checks, and its constraints on the layout that
# the ECO places. Its synthesized netlist has no scan chains, so the scan
# outputs' exceptions would match no path there.
ci-eco-level: test ci-eco-flow

ci-eco-flow: $(BUILD)/final.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/final.def --out build/signoff/$(LEVEL)_early

# ---------------------------------------------------------------------------
# CI jobs
# ---------------------------------------------------------------------------
# make ci runs each level's function checks (test) and its flow checks as
# jobs in four lanes, each job with a log of its own in build/ci. Two jobs
# never share a build folder: a patched level's flow waits for its test,
# which writes its copy, the final revision's floorplan check places the
# base and the grade's places the final revision, and an ECO level lays out
# the level that it starts from, so those wait for the jobs of that level.
# Two lanes hold the function checks, at four cores each, so that at most
# two runs of the sign-off command go side by side and the lanes with the
# flows' four threads stay within the machine's cores: with four runs at
# eight cores, one of its mutant runs failed to start a bench script that it
# had just written ('Text file busy'). A job records its status and lets the
# lane go on, and make ci fails if any job failed or did not run. Each job
# runs its make serially.
CI_JOBS  := 4
CI_LOGS  := build/ci
CI_TESTS := $(addprefix ci-test-,$(LEVELS) $(GRADES) $(ECO_LEVELS))
CI_FLOWS := $(addprefix ci-flow-,$(LEVELS) $(GRADES) $(ECO_LEVELS))

# Function check lanes
ci-test-hpu_base_eco1:  | ci-test-hpu_final_140
ci-test-hpu_final:      | ci-test-hpu_base_eco1
ci-test-hpu_base:       | ci-test-hpu_final
ci-test-hpu_base_eco2:  | ci-test-hpu_final_eco1
ci-test-hpu_final_eco2: | ci-test-hpu_base_eco2

# Flow lanes
ci-flow-hpu_final:      ci-flow-hpu_base
ci-flow-hpu_final_140:  ci-flow-hpu_final ci-test-hpu_final_140
ci-flow-hpu_final_eco1: ci-flow-hpu_final_140 ci-test-hpu_final_eco1
ci-flow-hpu_final_eco2: ci-flow-hpu_final_eco1 ci-test-hpu_final_eco2
ci-flow-hpu_base_eco1:  ci-flow-hpu_final ci-test-hpu_base_eco1
ci-flow-hpu_base_eco2:  ci-flow-hpu_base_eco1 ci-test-hpu_base_eco2

# $(call ci_job,JOB,COMMAND): the command's output goes to the job's log,
# and its start, length and status to the job's line of the step table.
ci_job = start=$$(date +%s); $(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; end=$$(date +%s); \
    echo "$(1) $$((start - $$(cat $(CI_LOGS)/start))) $$((end - start)) $$status" > $(CI_LOGS)/$(1).time; \
    if [ $$status -eq 0 ]; then echo "ci: $(1) passed in $$((end - start)) s"; else \
    echo "ci: $(1) FAILED in $$((end - start)) s, last lines of $(CI_LOGS)/$(1).log:"; \
    tail -n 40 $(CI_LOGS)/$(1).log; fi

$(CI_TESTS): ci-test-%:
	@$(call ci_job,$@,$(MAKE) -j1 LEVEL=$* TEST_CORES=4 test)

$(CI_FLOWS): ci-flow-%:
	@$(call ci_job,$@,$(MAKE) -j1 LEVEL=$* $(if $(filter $(ECO_LEVELS),$*),ci-eco-flow,ci-flow))

.PHONY: $(CI_TESTS) $(CI_FLOWS)
ci-jobs: $(CI_TESTS) $(CI_FLOWS)

ci:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	date +%s > $(CI_LOGS)/start
	@status=0; $(MAKE) -k -j $(CI_JOBS) --no-print-directory ci-jobs || status=1; \
	echo "ci: step table, seconds from the start"; \
	printf '%-24s %6s %6s %s\n' job start length status; \
	sort -n -k2 $(CI_LOGS)/*.time | while read job start length result; do \
	    printf '%-24s %6d %6d %s\n' $$job $$start $$length $$result; \
	done; \
	for job in $(CI_TESTS) $(CI_FLOWS); do \
	    if [ ! -f $(CI_LOGS)/$$job.time ]; then echo "ci: $$job did not run"; status=1; \
	    elif [ "$$(cut -d' ' -f4 $(CI_LOGS)/$$job.time)" != 0 ]; then echo "ci: $$job failed"; status=1; fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s in all"; \
	exit $$status

clean:
	rm -rf $(BUILD)
