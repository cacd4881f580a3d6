# Piautos-PRE implementation flow

LEVEL ?= pre_slice
LEVELS := pre_slice pre_top
BUILD_ROOT ?= build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 12

YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME BUILD_ROOT THREADS

# RTL of each level; the top reads the slice as a black box from its views
RTL_COMMON := rtl/pre_pkg.sv rtl/pre_sync.sv rtl/pre_clock_gate.sv
RTL_pre_slice ?= $(RTL_COMMON) rtl/pre_sram_dir.sv rtl/pre_sram_node.sv $(sort $(wildcard rtl/pre_slice*.sv))
RTL_pre_top ?= $(RTL_COMMON) $(sort $(wildcard rtl/pre_top*.sv))
MODES := func shift bist

OUT := $(BUILD_ROOT)/$(LEVEL)
SLICE_VIEWS := $(BUILD_ROOT)/pre_slice/views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/pre_slice.lef $(foreach corner,SS FF TT,$(SLICE_VIEWS)/pre_slice_$(corner).lib)

KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_pre_slice := $(KIT_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
GDS_CELLS_pre_slice := $(KIT_GDS)
GDS_LEFS_pre_top := $(KIT_LEFS) $(abspath $(SLICE_VIEWS)/pre_slice.lef)
GDS_CELLS_pre_top := $(KIT_GDS) $(abspath $(BUILD_ROOT)/pre_slice/final.gds)

.PHONY: all synth floorplan pdn place timing views image scan cts groute route eco final gds final-timing final-image
.PHONY: check-floorplan check-floorplan-cases ci-flow clean FORCE
.DELETE_ON_ERROR:

all:
	$(MAKE) place image check-floorplan LEVEL=pre_slice
	$(MAKE) place image check-floorplan LEVEL=pre_top

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb timing
timing: $(foreach mode,$(MODES),$(OUT)/reports/place_timing_$(mode).txt)
views: $(SLICE_VIEW_FILES)
scan: $(OUT)/5_1_scan.odb
cts: $(OUT)/5_2_cts.odb
groute: $(OUT)/6_1_groute.odb
route: $(OUT)/6_2_route.odb
eco: $(OUT)/6_3_eco.odb
final: $(OUT)/final.odb final-timing final-image
gds: $(OUT)/final.gds
final-timing: $(foreach mode,$(MODES),$(OUT)/reports/final_timing_$(mode).txt)
final-image: $(OUT)/reports/$(LEVEL)_final.png
image: $(OUT)/reports/$(LEVEL)_place.png

# Stamp rule: rewrite a stage's stamp only when the hash of its inputs changes, so that a fresh checkout
# with new file dates reruns nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Stage command with its log and run time
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	LEVEL=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) $(3) || exit 1; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD_ROOT)/$(1)/logs/times.txt
endef

define LEVEL_RULES
$(BUILD_ROOT)/$(1)/stamps/synth.sha: $(RTL_$(1)) flow/synth.tcl flow/settings/$(1).tcl $(if $(filter pre_top,$(1)),$(SLICE_VIEWS)/pre_slice_SS.lib) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/1_synth.v: $(BUILD_ROOT)/$(1)/stamps/synth.sha
	$$(call run_stage,$(1),synth,RTL_FILES="$(RTL_$(1))" $(YOSYS) -q -l $(BUILD_ROOT)/$(1)/logs/1_synth.log -c flow/synth.tcl)

$(BUILD_ROOT)/$(1)/stamps/floorplan.sha: $(BUILD_ROOT)/$(1)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl $(wildcard flow/constraints/$(1).*.sdc) $(if $(filter pre_top,$(1)),$(SLICE_VIEW_FILES)) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/2_floorplan.odb: $(BUILD_ROOT)/$(1)/stamps/floorplan.sha
	$$(call run_stage,$(1),floorplan,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/2_floorplan.log flow/floorplan.tcl)

$(BUILD_ROOT)/$(1)/stamps/pdn.sha: $(BUILD_ROOT)/$(1)/2_floorplan.odb flow/pdn.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/3_pdn.odb: $(BUILD_ROOT)/$(1)/stamps/pdn.sha
	$$(call run_stage,$(1),pdn,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/3_pdn.log flow/pdn.tcl)

$(BUILD_ROOT)/$(1)/stamps/place.sha: $(BUILD_ROOT)/$(1)/3_pdn.odb flow/place.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl $(wildcard flow/constraints/$(1).*.sdc) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/3_global.odb: $(BUILD_ROOT)/$(1)/stamps/place.sha
	$$(call run_stage,$(1),global,PLACE_UNTIL=global $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/3_global.log flow/place.tcl)

$(BUILD_ROOT)/$(1)/4_place.odb: $(BUILD_ROOT)/$(1)/stamps/place.sha
	$$(call run_stage,$(1),place,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/4_place.log flow/place.tcl)

$(BUILD_ROOT)/$(1)/stamps/scan.sha: $(BUILD_ROOT)/$(1)/4_place.odb flow/scan_stitch.tcl flow/scan_enable.tcl flow/platform.tcl flow/settings/$(1).tcl flow/settings/$(1).route.tcl FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/5_1_scan.odb: $(BUILD_ROOT)/$(1)/stamps/scan.sha
	$$(call run_stage,$(1),scan,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/5_1_scan.log flow/scan_stitch.tcl)

$(BUILD_ROOT)/$(1)/stamps/cts.sha: $(BUILD_ROOT)/$(1)/5_1_scan.odb flow/cts.tcl $(if $(filter pre_top,$(1)),flow/clock_trunk.tcl) flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl flow/settings/$(1).route.tcl $(wildcard flow/constraints/$(1).*.sdc) $(if $(filter pre_top,$(1)),$(BUILD_ROOT)/pre_slice/reports/clock_latency.txt) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/5_2_cts.odb: $(BUILD_ROOT)/$(1)/stamps/cts.sha
	$$(call run_stage,$(1),cts,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/5_2_cts.log flow/cts.tcl)

$(BUILD_ROOT)/$(1)/stamps/groute.sha: $(BUILD_ROOT)/$(1)/5_2_cts.odb flow/global_route.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl flow/settings/$(1).route.tcl $(wildcard flow/constraints/$(1).*.sdc) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/6_1_groute.odb: $(BUILD_ROOT)/$(1)/stamps/groute.sha
	$$(call run_stage,$(1),groute,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_1_groute.log flow/global_route.tcl)

$(BUILD_ROOT)/$(1)/stamps/route.sha: $(BUILD_ROOT)/$(1)/6_1_groute.odb flow/detail_route.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl flow/settings/$(1).route.tcl FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/6_2_route.odb: $(BUILD_ROOT)/$(1)/stamps/route.sha
	$$(call run_stage,$(1),route,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_2_route.log flow/detail_route.tcl)

# ECO: the routed level is extracted in one session and repaired, rerouted and extracted again in the next
$(BUILD_ROOT)/$(1)/stamps/eco.sha: $(BUILD_ROOT)/$(1)/6_2_route.odb flow/eco.tcl flow/platform.tcl flow/checks.tcl flow/settings/$(1).tcl flow/settings/$(1).route.tcl flow/settings/$(1).eco.tcl $(wildcard flow/constraints/$(1).*.sdc) $(if $(filter pre_top,$(1)),$(SLICE_VIEW_FILES)) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/6_3_eco.odb: $(BUILD_ROOT)/$(1)/stamps/eco.sha
	$$(call run_stage,$(1),eco_extract,ECO_STEP=extract $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco_extract.log flow/eco.tcl)
	$$(call run_stage,$(1),eco,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco.log flow/eco.tcl)
	$$(call run_stage,$(1),eco2,ECO_ROUND=2 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco2.log flow/eco.tcl)
	$$(call run_stage,$(1),eco3,ECO_ROUND=3 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco3.log flow/eco.tcl)
	$$(call run_stage,$(1),eco4,ECO_ROUND=4 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco4.log flow/eco.tcl)
	$$(call run_stage,$(1),eco5,ECO_ROUND=5 $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/6_3_eco5.log flow/eco.tcl)

$(BUILD_ROOT)/$(1)/stamps/final.sha: $(BUILD_ROOT)/$(1)/6_3_eco.odb flow/finish.tcl flow/platform.tcl flow/checks.tcl FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/final.odb: $(BUILD_ROOT)/$(1)/stamps/final.sha
	$$(call run_stage,$(1),final,$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/final.log flow/finish.tcl)

$(BUILD_ROOT)/$(1)/stamps/gds.sha: $(BUILD_ROOT)/$(1)/final.odb flow/gds.sh $(if $(filter pre_top,$(1)),$(BUILD_ROOT)/pre_slice/final.gds $(SLICE_VIEWS)/pre_slice.lef) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/final.gds: $(BUILD_ROOT)/$(1)/stamps/gds.sha
	$$(call run_stage,$(1),gds,flow/gds.sh $(1) $(BUILD_ROOT)/$(1) $(GDS_LEFS_$(1)) -- $(GDS_CELLS_$(1)) > $(BUILD_ROOT)/$(1)/logs/gds.log)

# Reports run again when the content of their inputs changes, not their dates
$(BUILD_ROOT)/$(1)/stamps/final_reports.sha: $(BUILD_ROOT)/$(1)/final.odb flow/report_timing.tcl flow/layout_image.tcl flow/platform.tcl flow/checks.tcl $(wildcard flow/constraints/$(1).*.sdc) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/stamps/place_reports.sha: $(BUILD_ROOT)/$(1)/4_place.odb flow/report_timing.tcl flow/layout_image.tcl flow/platform.tcl flow/checks.tcl $(wildcard flow/constraints/$(1).*.sdc) FORCE
	$$(stamp)

$(BUILD_ROOT)/$(1)/reports/final_timing_%.txt: $(BUILD_ROOT)/$(1)/stamps/final_reports.sha
	$$(call run_stage,$(1),final_timing_$$*,STAGE=final MODE=$$* $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/final_timing_$$*.log flow/report_timing.tcl)

$(BUILD_ROOT)/$(1)/reports/$(1)_final.png: $(BUILD_ROOT)/$(1)/stamps/final_reports.sha
	$$(call run_stage,$(1),final_image,STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -log $(BUILD_ROOT)/$(1)/logs/final_image.log flow/layout_image.tcl)

$(BUILD_ROOT)/$(1)/reports/place_timing_%.txt: $(BUILD_ROOT)/$(1)/stamps/place_reports.sha
	$$(call run_stage,$(1),timing_$$*,MODE=$$* $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/timing_$$*.log flow/report_timing.tcl)

$(BUILD_ROOT)/$(1)/reports/$(1)_place.png: $(BUILD_ROOT)/$(1)/stamps/place_reports.sha
	$$(call run_stage,$(1),image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -log $(BUILD_ROOT)/$(1)/logs/image.log flow/layout_image.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call LEVEL_RULES,$(level))))

# The slice's mean register clock arrival, which the top's tree meets
$(BUILD_ROOT)/pre_slice/stamps/latency.sha: $(BUILD_ROOT)/pre_slice/final.odb flow/clock_latency.tcl FORCE
	$(stamp)

$(BUILD_ROOT)/pre_slice/reports/clock_latency.txt: $(BUILD_ROOT)/pre_slice/stamps/latency.sha
	$(call run_stage,pre_slice,latency_slow,CORNER=slow $(OPENROAD) -exit -no_init -log $(BUILD_ROOT)/pre_slice/logs/latency_slow.log flow/clock_latency.tcl)
	$(call run_stage,pre_slice,latency_fast,CORNER=fast $(OPENROAD) -exit -no_init -log $(BUILD_ROOT)/pre_slice/logs/latency_fast.log flow/clock_latency.tcl)
	cat $(BUILD_ROOT)/pre_slice/reports/clock_latency_slow.txt $(BUILD_ROOT)/pre_slice/reports/clock_latency_fast.txt > $@

# Abstract and timing views of the routed slice, one session a corner
SLICE_VIEW_DB ?= final.odb
$(BUILD_ROOT)/pre_slice/stamps/views.sha: $(BUILD_ROOT)/pre_slice/$(SLICE_VIEW_DB) flow/views.tcl FORCE
	$(stamp)

$(SLICE_VIEWS)/pre_slice.lef: $(BUILD_ROOT)/pre_slice/stamps/views.sha
	$(call run_stage,pre_slice,views_lef,VIEW=lef VIEW_DB=$(SLICE_VIEW_DB) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/pre_slice/logs/views_lef.log flow/views.tcl)

$(SLICE_VIEWS)/pre_slice_%.lib: $(BUILD_ROOT)/pre_slice/stamps/views.sha
	$(call run_stage,pre_slice,views_$*,VIEW=$* VIEW_DB=$(SLICE_VIEW_DB) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/pre_slice/logs/views_$*.log flow/views.tcl)

# Floorplan and scan targets of the placed level; PLACED=3_global.odb checks the CI's global placement
PLACED ?= 4_place.odb
check-floorplan: $(OUT)/$(PLACED)
	LEVEL=$(LEVEL) OUT_DIR=$(OUT) SETTINGS=flow/settings/$(LEVEL).tcl PLACED=$(PLACED) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on each bad input under tests/cases
check-floorplan-cases: $(BUILD_ROOT)/pre_slice/$(PLACED)
	@for case in tests/cases/pre_slice.*.tcl; do \
	  if LEVEL=pre_slice OUT_DIR=$(BUILD_ROOT)/pre_slice SETTINGS=$$case PLACED=$(PLACED) $(OPENROAD) -exit -no_init \
	    -log $(BUILD_ROOT)/pre_slice/logs/check_$$(basename $$case .tcl).log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "check_floorplan: $$case passed but must fail"; exit 1; \
	  else \
	    echo "check_floorplan: $$case fails as it must"; \
	  fi; \
	done

# CI: the slice through global placement, stopping on an unconstrained endpoint, an SDC constraint that matches
# nothing, an illegal macro or an open supply pin
ci-flow:
	$(MAKE) BUILD_ROOT=build/ci LEVEL=pre_slice build/ci/pre_slice/3_global.odb

clean:
	rm -rf $(OUT)

# Continuous integration: the README's test command
SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff
CI_OUT := build/signoff-ci
.PHONY: ci ci-bench ci-bench-slice ci-bench-top ci-implementation ci-early ci-checks

# The benches of both levels and the implementation part share no files, so they run side by side.
ci:
	$(MAKE) -j 3 ci-bench-top ci-bench-slice ci-implementation

ci-implementation:
	$(MAKE) ci-early
	$(MAKE) ci-checks

ci-bench: ci-bench-slice ci-bench-top

ci-bench-slice:
	$(SIGNOFF) run signoff/pre_slice.toml --only lock,design,bench,coverage --out $(CI_OUT)/pre_slice -j 8

ci-bench-top:
	$(SIGNOFF) run signoff/pre_top.toml --only lock,design,bench,coverage,mutants -D slice_model=rtl/pre_slice.sv --out $(CI_OUT)/pre_top -j 8

ci-early: ci-flow
	$(SIGNOFF) run signoff/pre_slice.toml --early build/ci/pre_slice/3_global.odb --out $(CI_OUT)/pre_slice.early -j 8
	$(MAKE) BUILD_ROOT=build/ci SLICE_VIEW_DB=3_global.odb views
	$(MAKE) BUILD_ROOT=build/ci SLICE_VIEW_DB=3_global.odb LEVEL=pre_top build/ci/pre_top/1_synth.v
	$(SIGNOFF) run signoff/pre_top.toml --early build/ci/pre_top/1_synth.v -D slice=build/ci/pre_slice --out $(CI_OUT)/pre_top.early -j 8

ci-checks: ci-flow
	$(MAKE) BUILD_ROOT=build/ci LEVEL=pre_slice PLACED=3_global.odb check-floorplan check-floorplan-cases
	$(MAKE) BUILD_ROOT=build/ci proof proof-cases
	scripts/check_reset_x.sh build/ci/checks/reset_x
	! scripts/check_reset_x.sh build/ci/checks/reset_x_bad tests/cases/reset_x_unreset_skid.patch > build/ci/checks/reset_x_bad.log 2>&1
	@echo "check_reset_x: tests/cases/reset_x_unreset_skid.patch fails as it must"

# Entry-count proof of the sequencer, and its case without the room assumption, which must fail
.PHONY: proof proof-cases
proof:
	@rm -rf $(BUILD_ROOT)/formal/seq_entry*
	@mkdir -p $(BUILD_ROOT)/formal
	sby -f tb/pre_seq_entry.sby --prefix $(BUILD_ROOT)/formal/seq_entry

proof-cases:
	@rm -rf $(BUILD_ROOT)/formal/no_room
	@mkdir -p $(BUILD_ROOT)/formal
	! sby -f tests/cases/pre_seq_entry.no_room.sby --prefix $(BUILD_ROOT)/formal/no_room > $(BUILD_ROOT)/formal/no_room.log 2>&1
	grep -q "failed assertion" $(BUILD_ROOT)/formal/no_room.log
	@echo "proof: tests/cases/pre_seq_entry.no_room.sby fails as it must"

# Own checks of what sign-off does not measure
.PHONY: check-chains check-chains-cases scan-sim scan-sim-cases power-sources combined-ir combined-ir-cases

check-chains: $(OUT)/final.odb
	LEVEL=$(LEVEL) OUT_DIR=$(OUT) $(OPENROAD) -exit -no_init scripts/check_chains.tcl

scan-sim: check-chains $(OUT)/final.odb
	scripts/scan_shift_sim.sh $(LEVEL) $(OUT)/scan_sim

# The chain check and the shift simulation must fail on a netlist with two chains crossed, and at the top also
# with two slice scan inputs crossed
CHAIN_CASE := $(OUT)/cases/scan_chains_swapped
PIN_CASE := $(OUT)/cases/scan_slice_pins_swapped
check-chains-cases: $(OUT)/final.odb
	LEVEL=$(LEVEL) OUT_DIR=$(OUT) CASE_OUT=$(CHAIN_CASE) $(OPENROAD) -exit -no_init tests/cases/scan_chains_swapped.tcl
	! LEVEL=$(LEVEL) OUT_DIR=$(OUT) DB=$(CHAIN_CASE)/swapped.odb REPORT=$(CHAIN_CASE)/chain_check.txt \
	  $(OPENROAD) -exit -no_init scripts/check_chains.tcl > $(CHAIN_CASE)/check.log
	@echo "check_chains: tests/cases/scan_chains_swapped.tcl fails as it must"

scan-sim-cases: check-chains check-chains-cases
	! NETLIST=$(CHAIN_CASE)/swapped.v scripts/scan_shift_sim.sh $(LEVEL) $(CHAIN_CASE)/sim > $(CHAIN_CASE)/sim.log 2>&1
	@echo "scan_shift_sim: tests/cases/scan_chains_swapped.tcl fails as it must"
ifeq ($(LEVEL),pre_top)
	OUT_DIR=$(OUT) CASE_OUT=$(PIN_CASE) $(OPENROAD) -exit -no_init tests/cases/scan_slice_pins_swapped.tcl
	! LEVEL=$(LEVEL) OUT_DIR=$(OUT) DB=$(PIN_CASE)/swapped.odb REPORT=$(PIN_CASE)/chain_check.txt \
	  $(OPENROAD) -exit -no_init scripts/check_chains.tcl > $(PIN_CASE)/check.log
	@echo "check_chains: tests/cases/scan_slice_pins_swapped.tcl fails as it must"
	! NETLIST=$(PIN_CASE)/swapped.v scripts/scan_shift_sim.sh $(LEVEL) $(PIN_CASE)/sim > $(PIN_CASE)/sim.log 2>&1
	grep -q "^scan_shift_sim: chain 62, .*: FAIL" $(PIN_CASE)/sim.log && grep -q "^scan_shift_sim: chain 63, .*: FAIL" $(PIN_CASE)/sim.log
	@echo "scan_shift_sim: tests/cases/scan_slice_pins_swapped.tcl fails as it must"
endif

# Four-state reset check on the final netlists: the slice's under the top's RTL, or both levels' at the top. The
# check must fail on netlists whose registers lost their reset.
.PHONY: reset-x reset-x-cases
RESET_NETLISTS := $(OUT)/final.v $(if $(filter pre_top,$(LEVEL)),$(BUILD_ROOT)/pre_slice/final.v)
RESET_CASE := $(OUT)/cases/reset_x_lost_reset

reset-x: $(RESET_NETLISTS)
	DESIGN=$(LEVEL) scripts/check_reset_x.sh $(OUT)/reset_x

reset-x-cases: $(RESET_NETLISTS)
	@mkdir -p $(OUT)/cases
	! DESIGN=$(LEVEL) scripts/check_reset_x.sh $(RESET_CASE) tests/cases/reset_x_lost_reset.sed > $(RESET_CASE).log 2>&1
	grep -q "^RESET X CHECK FAIL" $(RESET_CASE)/reset_x.log
	@echo "check_reset_x: tests/cases/reset_x_lost_reset.sed fails as it must"

# Supply feed points of the IR checks, written into the sign-off configurations' included files
power-sources: $(BUILD_ROOT)/pre_top/3_pdn.odb $(BUILD_ROOT)/pre_slice/final.odb
	LEVEL=pre_top OUT=signoff/pre_top.sources.toml $(OPENROAD) -exit -no_init scripts/power_sources.tcl
	LEVEL=pre_slice OUT=signoff/pre_slice.sources.toml $(OPENROAD) -exit -no_init scripts/power_sources.tcl

# The sum of both levels' drops, from the sign-off reports
combined-ir:
	python3 scripts/combined_ir.py $(SIGNOFF_OUT)/pre_slice/report.json $(SIGNOFF_OUT)/pre_top/report.json

combined-ir-cases:
	! python3 scripts/combined_ir.py tests/cases/combined_ir.over.slice.json tests/cases/combined_ir.over.top.json
	! python3 scripts/combined_ir.py tests/cases/combined_ir.missing.slice.json tests/cases/combined_ir.missing.top.json
	@echo "combined_ir: both bad report pairs fail as they must"

# Full rebuild to GDS, sign-off of both levels, the own checks, the IR maps and the hand-off set; failures are the
# next work. The slice's sign-off and checks run beside the top's flow, whose grid they need only for the feed
# points, and the top's own checks, flat timing and skew beside the top's sign-off. The top's sign-off starts only
# once the slice's has ended, because its check of the levels reads the slice's report, which a starting run of the
# slice empties.
.PHONY: signoff signoff-slice signoff-top signoff-top-checks
signoff:
	$(MAKE) LEVEL=pre_slice final gds
	$(MAKE) views
	$(MAKE) LEVEL=pre_top pdn
	$(MAKE) power-sources
	@status=0; \
	$(MAKE) signoff-slice > $(BUILD_ROOT)/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) LEVEL=pre_top final gds || status=1; \
	$(MAKE) signoff-top-checks > $(BUILD_ROOT)/signoff_top_checks.log 2>&1 & checks=$$!; \
	wait $$slice || { status=1; echo "signoff: the slice's part failed, see $(BUILD_ROOT)/signoff_slice.log"; }; \
	$(MAKE) signoff-top || status=1; \
	wait $$checks || { status=1; echo "signoff: the top's own checks failed, see $(BUILD_ROOT)/signoff_top_checks.log"; }; \
	cat $(BUILD_ROOT)/signoff_top_checks.log; \
	$(MAKE) -k combined-ir || status=1; \
	$(MAKE) ir-maps || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-slice:
	@status=0; \
	$(SIGNOFF) run signoff/pre_slice.toml --out $(SIGNOFF_OUT)/pre_slice -j 6 --record || status=1; \
	$(MAKE) -o $(BUILD_ROOT)/pre_slice/final.odb LEVEL=pre_slice check-chains scan-sim area-vt reset-x || status=1; \
	exit $$status

# The two targets below need the top's final database and GDS, which the target signoff builds first
signoff-top:
	$(SIGNOFF) run signoff/pre_top.toml --out $(SIGNOFF_OUT)/pre_top -j 10 --record

signoff-top-checks:
	@status=0; \
	$(MAKE) -o $(BUILD_ROOT)/pre_top/final.odb LEVEL=pre_top check-chains scan-sim area-vt reset-x || status=1; \
	$(MAKE) -k -o $(BUILD_ROOT)/pre_top/final.odb -o $(BUILD_ROOT)/pre_slice/final.odb flat-timing clock-skew || status=1; \
	exit $$status

# Flat timing of the engine, one corner a session, and clock skew at both levels and through the hierarchy
.PHONY: flat-timing clock-skew area-vt flat-timing-cases clock-skew-cases area-vt-cases
flat-timing: $(BUILD_ROOT)/pre_top/final.odb $(BUILD_ROOT)/pre_slice/final.odb
	CORNER=SS sta -no_splash -exit scripts/flat_timing.tcl
	CORNER=FF sta -no_splash -exit scripts/flat_timing.tcl

clock-skew: $(BUILD_ROOT)/pre_top/final.odb $(BUILD_ROOT)/pre_slice/final.odb
	$(OPENROAD) -exit -no_init scripts/clock_skew.tcl

area-vt: $(OUT)/final.odb
	LEVEL=$(LEVEL) $(OPENROAD) -exit -no_init scripts/check_area_vt.tcl

flat-timing-cases: $(BUILD_ROOT)/pre_top/final.odb
	@mkdir -p $(BUILD_ROOT)/cases
	! TOP_SPEF=tests/cases/flat_timing.top_one_net.spef CORNER=SS MODE=func REPORT_DIR=$(BUILD_ROOT)/cases/flat_timing \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(BUILD_ROOT)/cases/flat_timing.log 2>&1
	@echo "flat_timing: tests/cases/flat_timing.top_one_net.spef fails as it must"

clock-skew-cases: $(BUILD_ROOT)/pre_slice/final.odb
	! SCOPE=slice CORNER=SS EXTRA_SDC=tests/cases/clock_skew.late_sram_clock.sdc $(OPENROAD) -exit -no_init scripts/clock_skew.tcl
	@echo "clock_skew: tests/cases/clock_skew.late_sram_clock.sdc fails as it must"

area-vt-cases: $(OUT)/final.odb
	@mkdir -p $(BUILD_ROOT)/cases
	SOURCE_DB=$(OUT)/final.odb BAD_DB=$(BUILD_ROOT)/cases/$(LEVEL)_slvt.odb $(OPENROAD) -exit -no_init tests/cases/check_area_vt.slvt_swap.tcl
	! LEVEL=$(LEVEL) DB=$(abspath $(BUILD_ROOT)/cases/$(LEVEL)_slvt.odb) $(OPENROAD) -exit -no_init scripts/check_area_vt.tcl
	@echo "check_area_vt: tests/cases/check_area_vt.slvt_swap.tcl fails as it must"

# Abstract and timing views of the routed top, one session a corner, as for the slice
TOP_VIEWS := $(BUILD_ROOT)/pre_top/views
TOP_VIEW_FILES := $(TOP_VIEWS)/pre_top.lef $(foreach corner,SS FF TT,$(TOP_VIEWS)/pre_top_$(corner).lib)

$(TOP_VIEWS)/pre_top.lef: $(BUILD_ROOT)/pre_top/final.odb flow/views.tcl
	$(call run_stage,pre_top,views_lef,VIEW=lef $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/pre_top/logs/views_lef.log flow/views.tcl)

$(TOP_VIEWS)/pre_top_%.lib: $(BUILD_ROOT)/pre_top/final.odb flow/views.tcl $(SLICE_VIEW_FILES)
	$(call run_stage,pre_top,views_$*,VIEW=$* $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/pre_top/logs/views_$*.log flow/views.tcl)

# Hand-off set for chip integration: views of both levels, each read back by the tool that uses it, and a manifest.
# RUN names the run in the manifest (make signoff RUN=r8), or RUN_pre_slice and RUN_pre_top each level's; MIXED_RUNS=1
# accepts a top built on another slice.
.PHONY: handoff handoff-cases ir-maps ir-maps-cases
HANDOFF := $(BUILD_ROOT)/handoff
RUN_pre_slice ?= $(RUN)
RUN_pre_top ?= $(RUN)
HANDOFF_SDC := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF)/$(level).$(mode).sdc))
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_views.tcl flow/handoff_sta.tcl flow/handoff_gds.py

define HANDOFF_SDC_RULE
$(HANDOFF)/$(1).$(2).sdc: $(BUILD_ROOT)/$(1)/final.odb flow/handoff_sdc.tcl $(wildcard flow/constraints/$(1).*.sdc) $(if $(filter pre_top,$(1)),$(SLICE_VIEW_FILES))
	$$(call run_stage,$(1),handoff_sdc_$(2),MODE=$(2) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD_ROOT)/$(1)/logs/handoff_sdc_$(2).log flow/handoff_sdc.tcl)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call HANDOFF_SDC_RULE,$(level),$(mode)))))

handoff: $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/final.gds) $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES) $(HANDOFF_SDC) $(HANDOFF_SCRIPTS)
	HANDOFF_DIR=$(HANDOFF) SIGNOFF_OUT=$(SIGNOFF_OUT) RUN_pre_slice="$(RUN_pre_slice)" RUN_pre_top="$(RUN_pre_top)" \
	  MIXED_RUNS=$(MIXED_RUNS) tclsh flow/handoff.tcl

$(HANDOFF)/MANIFEST.txt:
	$(MAKE) handoff

# Each read-back must fail on a bad view: a truncated Liberty, an abstract without most pins, parasitics of one net,
# constraints on a missing port and a truncated GDS
CASES := $(BUILD_ROOT)/cases/handoff
handoff-cases: $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(CASES)
	! LEVEL=pre_slice HANDOFF_DIR=$(HANDOFF) LIBERTY=tests/cases/handoff.truncated.lib RESULT=$(CASES)/truncated_lib.txt \
	  $(OPENROAD) -exit -no_init flow/handoff_views.tcl > $(CASES)/truncated_lib.log 2>&1
	@echo "handoff: tests/cases/handoff.truncated.lib fails as it must: $$(tail -n 1 $(CASES)/truncated_lib.txt)"
	! LEVEL=pre_slice HANDOFF_DIR=$(HANDOFF) LEF=tests/cases/handoff.two_pins.lef RESULT=$(CASES)/two_pins.txt \
	  $(OPENROAD) -exit -no_init flow/handoff_views.tcl > $(CASES)/two_pins.log 2>&1
	@echo "handoff: tests/cases/handoff.two_pins.lef fails as it must: $$(tail -n 1 $(CASES)/two_pins.txt)"
	! LEVEL=pre_slice CORNER=SS HANDOFF_DIR=$(HANDOFF) SPEF=tests/cases/handoff.one_net.spef RESULT=$(CASES)/one_net.txt \
	  REPORT=$(CASES)/one_net.rpt sta -no_splash -exit flow/handoff_sta.tcl > $(CASES)/one_net.log 2>&1
	@echo "handoff: tests/cases/handoff.one_net.spef fails as it must: $$(cat $(CASES)/one_net.txt)"
	! LEVEL=pre_slice CORNER=SS MODE=shift HANDOFF_DIR=$(HANDOFF) SDC=tests/cases/handoff.missing_port.sdc \
	  RESULT=$(CASES)/missing_port.txt REPORT=$(CASES)/missing_port.rpt sta -no_splash -exit flow/handoff_sta.tcl \
	  > $(CASES)/missing_port.log 2>&1
	@echo "handoff: tests/cases/handoff.missing_port.sdc fails as it must: $$(cat $(CASES)/missing_port.txt)"
	SOURCE=$(HANDOFF)/pre_slice.gds BAD=$(CASES)/truncated.gds tclsh tests/cases/handoff.truncated_gds.tcl
	! klayout -b -r flow/handoff_gds.py -rd level=pre_slice -rd gds=$(CASES)/truncated.gds -rd result=$(CASES)/truncated_gds.txt \
	  > $(CASES)/truncated_gds.log 2>&1
	@echo "handoff: tests/cases/handoff.truncated_gds.tcl fails as it must: $$(cat $(CASES)/truncated_gds.txt)"

# Maps of each rail's drop from the sign-off IR runs
ir-maps:
	python3 scripts/ir_map.py --out $(BUILD_ROOT)/ir_maps $(SIGNOFF_OUT)/pre_slice $(SIGNOFF_OUT)/pre_top

# The maps must fail on a voltage file with a broken row and on a missing one
IR_CASES := $(BUILD_ROOT)/cases/ir_map
ir-maps-cases:
	@mkdir -p $(IR_CASES)
	! python3 scripts/ir_map.py --out $(IR_CASES) tests/cases/ir_map.broken_row > $(IR_CASES)/broken_row.log
	grep -q "cannot parse" $(IR_CASES)/broken_row.log
	@echo "ir_map: tests/cases/ir_map.broken_row fails as it must: $$(tail -n 1 $(IR_CASES)/broken_row.log)"
	! python3 scripts/ir_map.py --out $(IR_CASES) tests/cases/ir_map.no_vss > $(IR_CASES)/no_vss.log
	grep -q "missing .*VSS.voltage.csv" $(IR_CASES)/no_vss.log
	@echo "ir_map: tests/cases/ir_map.no_vss fails as it must: $$(tail -n 1 $(IR_CASES)/no_vss.log)"
