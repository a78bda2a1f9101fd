LEVEL ?= dedup_port
THREADS ?= 8
LEVELS = dedup_port dedup_top

BUILD = build
LAYOUT_ROOT = $(BUILD)
BUILD_DIR = $(LAYOUT_ROOT)/$(LEVEL)
PORT_VIEWS = $(LAYOUT_ROOT)/dedup_port/views
export LEVEL THREADS BUILD_DIR PORT_VIEWS SYNTH_PARAMETERS

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

.PHONY: all flow port top synth floorplan place cts grt route eco spares final views port-views equiv early \
        check-floorplan model bench xcheck unmended-tests unmended-patch saturation-mutants check-flow picture ci \
        signoff function-checks clean FORCE

all: flow

# COMPACT TOP
# The top is laid out in the compact outline, whose settings (flow/config/dedup_top_compact.tcl) are read after the
# top's own. LOOKUP_CENTRE picks the room left for the lookup centre, column for the release, north or slot for
# trials (doc/plan.rst, Compact top).
LOOKUP_CENTRE ?= column
variant_of = $(if $(filter dedup_top,$(1)),compact)
FLOW_VARIANT = $(call variant_of,$(LEVEL))
ifeq ($(LEVEL),dedup_top)
export FLOW_VARIANT LOOKUP_CENTRE
endif

# STAGE FILES
# The top takes a setup pass of the ECO stage in func (setup_eco) ahead of the stage's shift pass.
STAGES = floorplan place cts grt route $(if $(filter dedup_top,$(LEVEL)),setup_eco) eco spares final
STAGE_OUTPUT_floorplan = 2_floorplan.odb
STAGE_OUTPUT_place = 3_place.odb
STAGE_OUTPUT_cts = 4_cts.odb
STAGE_OUTPUT_grt = 5_1_grt.odb
STAGE_OUTPUT_route = 5_2_route.odb
STAGE_OUTPUT_setup_eco = 5_2_setup.odb
STAGE_OUTPUT_eco = 5_3_eco.odb
STAGE_OUTPUT_spares = 5_4_spares.odb
STAGE_OUTPUT_final = 6_final.odb
STAGE_INPUT_floorplan = 1_synth.v
STAGE_INPUT_place = 2_floorplan.odb
STAGE_INPUT_cts = 3_place.odb
STAGE_INPUT_grt = 4_cts.odb
STAGE_INPUT_route = 5_1_grt.odb
STAGE_INPUT_setup_eco = 5_2_route.odb
STAGE_INPUT_eco = $(if $(filter dedup_top,$(LEVEL)),5_2_setup.odb,5_2_route.odb)
STAGE_INPUT_spares = 5_3_eco.odb
STAGE_INPUT_final = 5_4_spares.odb

RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/$(LEVEL).*))
# The ECO scripts of older releases stay entries, so that they count as no stage's helper.
FLOW_ENTRIES = $(STAGES) setup_eco views image check_floorplan eco_function spares metal_eco
FLOW_HELPERS = $(filter-out $(FLOW_ENTRIES:%=flow/scripts/%.tcl),$(sort $(wildcard flow/scripts/*.tcl)))
FLOW_CONFIG = flow/config/$(LEVEL).tcl $(if $(FLOW_VARIANT),flow/config/$(LEVEL)_$(FLOW_VARIANT).tcl)
LAYOUT_WORDS = $(strip $(PNR_RUN) $(CTS_OPTIONS) $(if $(FLOW_VARIANT),$(FLOW_VARIANT) $(LOOKUP_CENTRE)))

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage reruns when the
# content of its inputs changes and not when a file is merely touched.
STAMPS = $(BUILD_DIR)/stamps

define write_stamp
@mkdir -p $(@D)
@{ echo "$(STAMP_WORDS)"; sha256sum $(STAMP_FILES) $(if $(STAMP_FOLDERS),$$(find $(STAMP_FOLDERS) -type f | sort)); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/%.sha: FORCE
	$(write_stamp)

FORCE:

# SYNTHESIS
$(STAMPS)/synth.sha: private STAMP_FILES = $(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) /opt/signoff/sdc.tcl
$(STAMPS)/synth.sha: private STAMP_WORDS = $(SYNTH_PARAMETERS)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	@cat $(BUILD_DIR)/1_synth.stat

synth: $(BUILD_DIR)/1_synth.v

# LAYOUT STAGES
define layout_stage
$(STAMPS)/$(1).sha: $(BUILD_DIR)/$(STAGE_INPUT_$(1))
$(STAMPS)/$(1).sha: private STAMP_FILES = $(BUILD_DIR)/$(STAGE_INPUT_$(1)) flow/scripts/$(1).tcl $(if $(filter setup_eco,$(1)),flow/scripts/eco.tcl) $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/$(1).sha: private STAMP_WORDS = $(LAYOUT_WORDS)

$(BUILD_DIR)/$(STAGE_OUTPUT_$(1)): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(PNR_RUN) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(STAGE_OUTPUT_$(1))).log
	@test -s $$@ || { echo "$(1) did not write $$@"; exit 1; }

$(1): $(BUILD_DIR)/$(STAGE_OUTPUT_$(1))
endef
$(foreach stage,$(filter-out spares,$(STAGES)),$(eval $(call layout_stage,$(stage))))

# The spares stage adds islands of spare cells in free sites of the level's routed database and routes their tie
# nets with every other wire held. A round places the islands and routes the tie nets in a scratch design; where
# the router leaves a violation, the spare cells under it have their places barred and the next round places
# again. The final stage then fills around them.
SPARES_RUN = START_DIR=$(BUILD_DIR) $(PNR_RUN) flow/scripts/spares.tcl
SPARES_ROUNDS = 6
FINAL_SOURCE = 5_4_spares
export FINAL_SOURCE

$(STAMPS)/spares.sha: $(BUILD_DIR)/5_3_eco.odb
$(STAMPS)/spares.sha: private STAMP_FILES = $(BUILD_DIR)/5_3_eco.odb flow/scripts/spares.tcl flow/config/spares.tcl \
                                            scripts/spares_def.py $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/spares.sha: private STAMP_WORDS = $(LAYOUT_WORDS)

$(BUILD_DIR)/5_4_spares.odb: $(STAMPS)/spares.sha
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/spares_blocked.txt
	status=2; round=0; \
	while [ $$status = 2 ] && [ $$round -lt $(SPARES_ROUNDS) ]; do \
	    round=$$((round + 1)); \
	    SPARES_PHASE=place $(SPARES_RUN) > $(BUILD_DIR)/logs/5_4_spares_place_$$round.log 2>&1 || { tail -n 5 $(BUILD_DIR)/logs/5_4_spares_place_$$round.log; exit 1; }; \
	    grep '^spares' $(BUILD_DIR)/logs/5_4_spares_place_$$round.log; \
	    status=0; SPARES_PHASE=route $(SPARES_RUN) > $(BUILD_DIR)/logs/5_4_spares_route_$$round.log 2>&1 || status=$$?; \
	    grep '^spares' $(BUILD_DIR)/logs/5_4_spares_route_$$round.log; \
	done; \
	test $$status = 0 || { echo "spares: no clean tie routing after $$round rounds (status $$status)"; exit 1; }
	python3 scripts/spares_def.py splice --placed $(BUILD_DIR)/spares_placed.def --routed $(BUILD_DIR)/spares_routed.def \
	    --output $(BUILD_DIR)/spares_joined.def
	SPARES_PHASE=join $(SPARES_RUN) 2>&1 | tee $(BUILD_DIR)/logs/5_4_spares_join.log
	python3 scripts/spares_def.py compare --start $(BUILD_DIR)/spares_start.def --final $(BUILD_DIR)/5_4_spares.def \
	    --report $(BUILD_DIR)/reports/spares_wiring.txt
	@test -s $@ || { echo "spares did not write $@"; exit 1; }

spares: $(BUILD_DIR)/5_4_spares.odb

# ABSTRACT AND TIMING VIEWS
# Each corner's view is written in a session of its own, since a session with several corners loaded gives every
# view the slow clock-to-output.
VIEW_CORNERS = ss tt ff

$(STAMPS)/views.sha: $(BUILD_DIR)/6_final.odb
$(STAMPS)/views.sha: private STAMP_FILES = $(BUILD_DIR)/6_final.odb flow/scripts/views.tcl $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)

$(BUILD_DIR)/views/$(LEVEL).lef: $(STAMPS)/views.sha
	@mkdir -p $(BUILD_DIR)/logs
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(PNR_RUN) flow/scripts/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$$corner.log; \
	done
	@test -s $@ || { echo "views did not write $@"; exit 1; }

views: $(BUILD_DIR)/views/$(LEVEL).lef

# The top reads the partition's abstract and timing views, so its floorplan waits for the partition's final stage,
# and every stage of the top reruns when the views' content changes: a new timing view leaves the floorplan as it
# was but changes what placement, the tree and the repairs see.
ifeq ($(LEVEL),dedup_top)
$(STAMPS)/floorplan.sha: port-views
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sha: private STAMP_FOLDERS = $(PORT_VIEWS)))
endif

port-views:
	$(MAKE) views LEVEL=dedup_port

# LEVELS
port:
	$(MAKE) final LEVEL=dedup_port

top:
	$(MAKE) final LEVEL=dedup_top

flow:
	$(MAKE) final LEVEL=dedup_port
	$(MAKE) final LEVEL=dedup_top

# CHECKS
# The last netlist of the flow is proved against the RTL: the final one if the layout got that far.
NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.v) $(BUILD_DIR)/1_synth.v)

equiv: $(if $(findstring 1_synth.v,$(NETLIST)),$(BUILD_DIR)/1_synth.v)
	@test -s $(NETLIST) || { echo "no netlist for $(LEVEL): run make synth LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	$(EQUIV_RUN) $(LEVEL) $(NETLIST) $(BUILD_DIR) $(THREADS) 2>&1 | tee $(BUILD_DIR)/logs/equiv.log

EARLY_LEVELS = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))

early: $(EARLY_LEVELS:%=early-%)

early-%:
	$(MAKE) place LEVEL=$*
	$(SIGNOFF_RUN) signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(BUILD)/signoff-early/$*

check-floorplan: $(EARLY_LEVELS:%=check-floorplan-%)

check-floorplan-%:
	$(MAKE) place LEVEL=$*
	LEVEL=$* BUILD_DIR=$(LAYOUT_ROOT)/$* FLOW_VARIANT=$(call variant_of,$*) LOOKUP_CENTRE=$(LOOKUP_CENTRE) \
	    $(PNR_RUN) flow/scripts/check_floorplan.tcl

model:
	bash model/murphi/run_models.sh

# TESTBENCH
BENCH_DIR = $(LAYOUT_ROOT)/bench
BENCH_DESIGN = designs/dedup_top.json
BENCH_SOURCES = $(RTL) tests/models/fakeregfile_128x64.sv $(sort $(wildcard tb/*_pkg.sv)) \
                $(sort $(filter-out %_pkg.sv,$(wildcard tb/*.sv)))
BENCH_PERIOD = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(BENCH_DESIGN)

$(BENCH_DIR)/sources.sha: private STAMP_FILES = $(BENCH_SOURCES)
$(BENCH_DIR)/sources.sha: FORCE
	$(write_stamp)

$(BENCH_DIR)/dedup_tb: $(BENCH_DIR)/sources.sha
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) -Mdir $(BENCH_DIR)/obj -o ../dedup_tb $(BENCH_SOURCES) 2>&1 | tee $(BENCH_DIR)/build.log

# Sign-off takes twelve runs from the design file. The tests of the saturating counters and of the mended RTL run
# beside them, or alone with BENCH_ONLY_EXTRA=1.
BENCH_EXTRA = +test=saturation +test=late_copies +test=hold_latency +test=reset_copies

# The simulator ends a run with its own report lines (starting with "- "), which the verdict skips.
bench: $(BENCH_DIR)/dedup_tb
	@test -f $(BENCH_DESIGN) || { echo "$(BENCH_DESIGN) is missing: the bench runs come from it"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(design["clocks"][0]["period_ns"]); print("\n".join(design["bench"]["plusargs"]))' \
	    $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	status=0; period=$$(head -1 $(BENCH_DIR)/runs.txt); number=0; \
	while IFS= read -r words; do \
	    number=$$((number + 1)); \
	    $(BENCH_DIR)/dedup_tb $$words +period_ns=$$period > $(BENCH_DIR)/run$$number.log 2>&1 || true; \
	    verdict=$$(grep -v '^- ' $(BENCH_DIR)/run$$number.log | tail -n 1); \
	    if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/run$$number.log; then \
	        echo "PASS $$words"; \
	    else \
	        echo "FAIL $$words (see $(BENCH_DIR)/run$$number.log)"; status=1; \
	    fi; \
	done < <($(if $(BENCH_ONLY_EXTRA),,tail -n +2 $(BENCH_DIR)/runs.txt;) for words in $(BENCH_EXTRA); do echo "$$words"; done); \
	exit $$status

# The tests written for the mends of the RTL, each run with the checkout's bench on the RTL of the release before
# its mend, where it must fail. tests/cases/unmended/<release>.patch turns the checkout's RTL back into that
# release's and is written by make unmended-patch UNMENDED_RELEASE=<release> UNMENDED_FROM=<commit>, as
# git diff HEAD <commit> -- rtl.
UNMENDED_DIR = $(BUILD)/unmended
UNMENDED_RELEASES = release_1_4 release_1_5
UNMENDED_TESTS_release_1_4 = +test=late_copies +test=hold_latency
UNMENDED_TESTS_release_1_5 = +test=reset_copies

unmended-tests: $(UNMENDED_RELEASES:%=unmended-tests-%)

unmended-tests-%:
	@test -n "$(UNMENDED_TESTS_$*)" || { echo "unmended-tests: no tests named for $*"; exit 1; }
	@test -f tests/cases/unmended/$*.patch || \
	    { echo "unmended-tests: tests/cases/unmended/$*.patch is missing, write it with make unmended-patch UNMENDED_RELEASE=$* UNMENDED_FROM=<commit>"; exit 1; }
	rm -rf $(UNMENDED_DIR)/$*/source
	mkdir -p $(UNMENDED_DIR)/$*/source
	cp -r rtl $(UNMENDED_DIR)/$*/source/
	patch -p1 -s --batch -d $(UNMENDED_DIR)/$*/source < tests/cases/unmended/$*.patch
	$(BENCH_BUILD) -Mdir $(UNMENDED_DIR)/$*/obj -o ../dedup_tb $$(LC_ALL=C ls $(UNMENDED_DIR)/$*/source/rtl/*_pkg.sv) \
	    $$(LC_ALL=C ls $(UNMENDED_DIR)/$*/source/rtl/*.sv | grep -v '_pkg\.sv$$') tests/models/fakeregfile_128x64.sv \
	    $(sort $(wildcard tb/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard tb/*.sv))) \
	    > $(UNMENDED_DIR)/$*/build.log 2>&1
	status=0; period=$$($(BENCH_PERIOD)); \
	for words in $(UNMENDED_TESTS_$*); do \
	    log=$(UNMENDED_DIR)/$*/$${words#+test=}.log; \
	    $(UNMENDED_DIR)/$*/dedup_tb $$words +period_ns=$$period > $$log 2>&1 || true; \
	    if grep -q 'BENCH FAIL' $$log && ! grep -qx 'BENCH PASS' $$log; then \
	        echo "FAILS AS IT MUST $$words on $*'s RTL: $$(grep -m1 'BENCH FAIL' $$log)"; \
	    else \
	        echo "DOES NOT FAIL $$words on $*'s RTL (see $$log)"; status=1; \
	    fi; \
	done; \
	exit $$status

unmended-patch:
	@test -n "$(UNMENDED_RELEASE)" || { echo "unmended-patch: name the release, UNMENDED_RELEASE=<release>"; exit 1; }
	@test -n "$(UNMENDED_FROM)" || { echo "unmended-patch: name the commit of the RTL to go back to, UNMENDED_FROM=<commit>"; exit 1; }
	@git rev-parse -q --verify "$(UNMENDED_FROM)^{commit}" > /dev/null || { echo "unmended-patch: $(UNMENDED_FROM) is no commit"; exit 1; }
	@mkdir -p tests/cases/unmended
	{ echo "Generated by make unmended-patch UNMENDED_RELEASE=$(UNMENDED_RELEASE) UNMENDED_FROM=$(UNMENDED_FROM) at commit" \
	      "$$(git rev-parse --short HEAD) (git diff HEAD $(UNMENDED_FROM) -- rtl), which turns rtl/ back into that commit's" \
	      "RTL; do not edit."; \
	    git diff HEAD $(UNMENDED_FROM) -- rtl; } > tests/cases/unmended/$(UNMENDED_RELEASE).patch.new
	@test $$(wc -l < tests/cases/unmended/$(UNMENDED_RELEASE).patch.new) -gt 1 || \
	    { rm tests/cases/unmended/$(UNMENDED_RELEASE).patch.new; echo "unmended-patch: rtl/ of HEAD and $(UNMENDED_FROM) are the same"; exit 1; }
	mv tests/cases/unmended/$(UNMENDED_RELEASE).patch.new tests/cases/unmended/$(UNMENDED_RELEASE).patch

# Mutants of the saturating counters, each applied to a copy of the checkout's sources, built and run on
# +test=saturation, which must fail. MUTANT_JOBS builds run at once with THREADS threads each.
MUTANT_JOBS ?= 3
MUTANT_SOURCE = $(BUILD)/mutants/source

saturation-mutants:
	rm -rf $(MUTANT_SOURCE)
	mkdir -p $(MUTANT_SOURCE)/tests
	cp -r rtl tb model $(MUTANT_SOURCE)/
	cp -r tests/xcheck tests/models $(MUTANT_SOURCE)/tests/
	BENCH_BUILD="$(BENCH_BUILD)" MUTANT_SOURCE=$(MUTANT_SOURCE) MUTANT_SCRATCH=$(BUILD)/mutants/runs \
	    MUTANT_JOBS=$(MUTANT_JOBS) bash tests/saturation_mutants.sh

# Four-state run from reset: no control output of the top may stay unknown, also with each port's clock never
# started (+unclocked_port=N). The simulator ends with success either way, so the verdict is read from the log.
XCHECK_BENCH = tests/xcheck/dedup_xcheck_tb.sv
XCHECK_CASES = all 0 1 2 3
xcheck:
	@mkdir -p $(LAYOUT_ROOT)/xcheck
	status=0; \
	for case in $(XCHECK_CASES); do \
	    log=$(LAYOUT_ROOT)/xcheck/run_$$case.log; \
	    $(XCHECK_RUN) $(RTL) tests/models/fakeregfile_128x64.sv $(XCHECK_BENCH) \
	        $$(test $$case = all || echo +unclocked_port=$$case) 2>&1 | tee $$log; \
	    grep -q '^XCHECK PASS' $$log || { echo "xcheck $$case failed, see $$log"; status=1; }; \
	done; \
	exit $$status

# FLOW CHECK
# The last stage reached is held to its constraints, placement, supplies, routing and slack, and the rows of
# signoff/pending that name its misses.
check-flow:
	$(PNR_RUN) scripts/check_flow.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_flow.log

# PICTURE
# The README's layout picture of a level, drawn from its final DEF by the open layout viewer, with the spare
# islands outlined.
picture:
	@mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=640 IMAGE_FILE=$(CURDIR)/doc/images/$(LEVEL)_1_6.png \
	    IMAGE_MARKS=$(BUILD_DIR)/reports/spares_islands.txt \
	    openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD_DIR)/logs/picture.log 2>&1

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Both levels are laid out from the checkout's RTL through the spares and final stages, and the sign-off command,
# the own checks and the hand-off run on them. The checks that need no layout run beside the flow. Every check runs
# even after one fails, so that a run shows all that is open, and only a partition without views stops the layout
# checks. A background step writes its status file on success and on failure alike, and a stale one is removed
# first. The hand-off names the commit that the run started from, since sign-off's --record rewrites
# runs/signoff.csv during the run.
SIGNOFF_STATUS = $(BUILD)/function-checks.status $(BUILD)/signoff-port.status

signoff:
	commit=$$(git describe --always --dirty --abbrev=7); \
	status=0; \
	rm -f $(SIGNOFF_STATUS); \
	{ $(MAKE) function-checks THREADS=2 > $(BUILD)/function-checks.log 2>&1 && echo 0 > $(BUILD)/function-checks.status || \
	    echo 1 > $(BUILD)/function-checks.status; } & \
	function_job=$$!; \
	partition=1; \
	$(MAKE) final LEVEL=dedup_port && $(MAKE) views LEVEL=dedup_port || partition=0; \
	if [ $$partition = 1 ]; then \
	    { $(SIGNOFF_RUN) signoff/dedup_port.toml > $(BUILD)/signoff-port.log 2>&1 && echo 0 > $(BUILD)/signoff-port.status || \
	        echo 1 > $(BUILD)/signoff-port.status; } & \
	    port_job=$$!; \
	    $(MAKE) final LEVEL=dedup_top || status=1; \
	    wait $$port_job || true; \
	    cat $(BUILD)/signoff-port.log || true; \
	    test "$$(cat $(BUILD)/signoff-port.status)" = 0 || status=1; \
	else \
	    echo "signoff: the partition has no views, so neither level is laid out or checked"; \
	    status=1; \
	fi; \
	wait $$function_job || true; \
	cat $(BUILD)/function-checks.log || true; \
	test "$$(cat $(BUILD)/function-checks.status)" = 0 || status=1; \
	test $$partition = 1 || exit 1; \
	$(SIGNOFF_RUN) signoff/dedup_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) spare-report LEVEL=dedup_port || status=1; \
	$(MAKE) spare-report LEVEL=dedup_top || status=1; \
	$(MAKE) scan LEVEL=dedup_port || status=1; \
	$(MAKE) scan LEVEL=dedup_top || status=1; \
	$(MAKE) equiv LEVEL=dedup_port || status=1; \
	$(MAKE) equiv LEVEL=dedup_top || status=1; \
	$(MAKE) handoff-table HANDOFF_COMMIT=$$commit || status=1; \
	$(MAKE) handoff HANDOFF_COMMIT=$$commit || status=1; \
	exit $$status

# The checks that need no layout, run beside the flow in make signoff.
function-checks:
	status=0; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) bench || status=1; \
	$(MAKE) unmended-tests || status=1; \
	$(MAKE) saturation-mutants || status=1; \
	exit $$status

# SCAN SHIFT
# Every chain of a level's final netlist is shifted through in shift mode. The top reads the partition's netlist.
SCAN_DIR = $(LAYOUT_ROOT)/scan/$(LEVEL)
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_PORT_NETLIST ?= $(LAYOUT_ROOT)/dedup_port/6_final.v

.PHONY: scan
scan:
	python3 tests/scan/scan_sources.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) \
	    $(if $(filter dedup_top,$(LEVEL)),--port-netlist $(SCAN_PORT_NETLIST))
	$(SCAN_RUN) -f $(SCAN_DIR)/sources.f +chains=$(SCAN_DIR)/chains.txt 2>&1 | tee $(SCAN_DIR)/run.log
	grep -qx 'SCAN PASS' $(SCAN_DIR)/run.log

# OWN SIGN-OFF SCRIPTS
# Targets that the sign-off command does not measure. STAGE picks another database of the level and LIMITS a file
# of other limits (tests/cases/own_checks). The hold table and flat timing start one session per mode and corner
# with the same command.
OWN_CHECK_RUN = PNR_RUN="$(PNR_RUN)" $(PNR_RUN)
# A stage other than the final one is named in the top's log files.
STAGE_SUFFIX = $(if $(filter-out 6_final,$(STAGE)),_$(STAGE))

.PHONY: hold-table clock-report cell-report flat-timing port-buffers top-area own-checks own-check-faults \
        handoff-table handoff

hold-table clock-report cell-report:
	@mkdir -p $(BUILD_DIR)/logs
	$(OWN_CHECK_RUN) scripts/$(subst -,_,$@).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(subst -,_,$@).log

# FLAT_PORT_DIR lets a fault case give the partition's netlist and parasitics from another folder.
FLAT_PORT_DIR ?= $(LAYOUT_ROOT)/dedup_port
flat-timing:
	@mkdir -p $(LAYOUT_ROOT)/dedup_top/logs
	TOP_DIR=$(LAYOUT_ROOT)/dedup_top PORT_DIR=$(FLAT_PORT_DIR) $(OWN_CHECK_RUN) scripts/flat_timing.tcl 2>&1 | \
	    tee $(LAYOUT_ROOT)/dedup_top/logs/flat_timing$(STAGE_SUFFIX).log

# The top's ports that go straight into a partition meet the partition's own port buffer, which sign-off cannot
# see in the partition's abstract. One session reads the partition, the next the top.
PORT_BUFFER_TABLE = $(LAYOUT_ROOT)/dedup_top/reports/port_buffers_partition.txt
port-buffers:
	@mkdir -p $(LAYOUT_ROOT)/dedup_top/logs $(LAYOUT_ROOT)/dedup_top/reports
	PHASE=partition TABLE=$(PORT_BUFFER_TABLE) TOP_DIR=$(LAYOUT_ROOT)/dedup_top PORT_DIR=$(LAYOUT_ROOT)/dedup_port \
	    $(OWN_CHECK_RUN) scripts/port_buffer_check.tcl 2>&1 | tee $(LAYOUT_ROOT)/dedup_top/logs/port_buffers.log
	PHASE=top TABLE=$(PORT_BUFFER_TABLE) TOP_DIR=$(LAYOUT_ROOT)/dedup_top PORT_DIR=$(LAYOUT_ROOT)/dedup_port \
	    $(OWN_CHECK_RUN) scripts/port_buffer_check.tcl 2>&1 | tee -a $(LAYOUT_ROOT)/dedup_top/logs/port_buffers.log

top-area:
	@mkdir -p $(LAYOUT_ROOT)/dedup_top/logs
	TOP_DIR=$(LAYOUT_ROOT)/dedup_top $(OWN_CHECK_RUN) scripts/top_area.tcl 2>&1 | \
	    tee $(LAYOUT_ROOT)/dedup_top/logs/top_area$(STAGE_SUFFIX).log

own-checks:
	status=0; \
	for level in $(LEVELS); do \
	    for check in hold-table clock-report cell-report; do \
	        $(MAKE) $$check LEVEL=$$level || status=1; \
	    done; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) port-buffers || status=1; \
	$(MAKE) top-area || status=1; \
	exit $$status

# SPARE REPORT
# The islands of a level's layout against flow/config/spares.tcl and the spares stage's island table. SPARE_DB and
# ISLAND_TABLE let a fault case give an edited copy of a database and the table it came from.
SPARE_DIR ?= $(BUILD_DIR)
SPARE_PORT_VIEWS ?= $(PORT_VIEWS)

.PHONY: spare-report spare-fault-copy
spare-report:
	@mkdir -p $(SPARE_DIR)/logs
	BUILD_DIR=$(SPARE_DIR) SPARE_DB=$(or $(SPARE_DB),$(SPARE_DIR)/$(or $(STAGE),6_final).odb) \
	    ISLAND_TABLE=$(or $(ISLAND_TABLE),$(SPARE_DIR)/reports/spares_islands.txt) PORT_VIEWS=$(SPARE_PORT_VIEWS) \
	    FLOW_VARIANT=$(call variant_of,$(LEVEL)) \
	    $(OWN_CHECK_RUN) scripts/spare_report.tcl 2>&1 | tee $(SPARE_DIR)/logs/spare_report$(STAGE_SUFFIX).log

# An edit of tests/cases/spares applied to a copy of a spare database, for the spare report's fault cases.
spare-fault-copy:
	SPARE_DB=$(SPARE_DB) SPARE_EDIT=tests/cases/spares/$(SPARE_EDIT).tcl SPARE_COPY=$(SPARE_COPY) \
	    $(PNR_RUN) tests/cases/spares/apply_edit.tcl

# HAND-OFF
# The hand-off targets read the final layouts as they stand and never start a layout stage, because a hand-off of
# a finished run must not rebuild it when a stamp differs. LAYOUT_RUN and LAYOUT_COMMIT name the run that made the
# layouts in build/.
LAYOUT_RUN ?= r24
LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_DIR = $(LAYOUT_ROOT)/handoff
HANDOFF_TABLE ?= doc/hold_handoff.rst
HANDOFF_MODES = func shift
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

handoff-table:
	@mkdir -p $(HANDOFF_DIR)/table
	BUILD=$(LAYOUT_ROOT) TABLE=$(HANDOFF_TABLE) LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_COMMIT=$(LAYOUT_COMMIT) \
	    HEAD_COMMIT=$(HANDOFF_COMMIT) $(OWN_CHECK_RUN) scripts/handoff_table.tcl 2>&1 | \
	    tee $(HANDOFF_DIR)/table/handoff_table.log

# The flow's own view script writes each corner's timing view and the abstract. It runs in a staging folder that
# links the final database and parasitics, because it writes into the folder it reads from, and the partition's
# views folder in build/ is an input of every stage of the top.
handoff: $(LEVELS:%=handoff-%)

handoff-%:
	@for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do \
	    test -s $(LAYOUT_ROOT)/$*/$$file || { echo "missing $(LAYOUT_ROOT)/$*/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/stage/$* $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/stage/$* $(HANDOFF_DIR)/$*
	ln -s $(abspath $(LAYOUT_ROOT)/$*/6_final.odb) $(abspath $(LAYOUT_ROOT)/$*/6_final.spef) $(HANDOFF_DIR)/stage/$*/
	for corner in $(VIEW_CORNERS); do \
	    LEVEL=$* BUILD_DIR=$(HANDOFF_DIR)/stage/$* FLOW_VARIANT=$(call variant_of,$*) CORNER=$$corner \
	        $(PNR_RUN) flow/scripts/views.tcl \
	        > $(HANDOFF_DIR)/stage/$*/views_$$corner.log 2>&1 || { echo "views $$corner failed, see $(HANDOFF_DIR)/stage/$*/views_$$corner.log"; exit 1; }; \
	    cp $(HANDOFF_DIR)/stage/$*/views/$*_$$corner.lib $(HANDOFF_DIR)/$*/; \
	done
	cp $(HANDOFF_DIR)/stage/$*/views/$*.lef $(HANDOFF_DIR)/$*/
	for mode in $(HANDOFF_MODES); do \
	    LEVEL=$* MODE=$$mode BUILD=$(LAYOUT_ROOT) FLOW_VARIANT=$(call variant_of,$*) OUTPUT=$(HANDOFF_DIR)/$*/$*.$$mode.sdc \
	        $(PNR_RUN) scripts/handoff_sdc.tcl \
	        > $(HANDOFF_DIR)/stage/$*/sdc_$$mode.log 2>&1 || { echo "constraints $$mode failed, see $(HANDOFF_DIR)/stage/$*/sdc_$$mode.log"; exit 1; }; \
	done
	cp $(LAYOUT_ROOT)/$*/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(LAYOUT_ROOT)/$*/6_final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(LAYOUT_ROOT)/$*/6_final.spef $(HANDOFF_DIR)/$*/$*.spef
	python3 scripts/handoff_check.py --level $* --folder $(HANDOFF_DIR)/$* --corners "$(VIEW_CORNERS)" \
	    --modes "$(HANDOFF_MODES)" | tee $(HANDOFF_DIR)/stage/$*/check.log
	cd $(HANDOFF_DIR)/$* && { echo "run $(LAYOUT_RUN), layouts of commit $(LAYOUT_COMMIT), views of commit $(HANDOFF_COMMIT)"; \
	    sha256sum *; } > ../$*.manifest && mv ../$*.manifest manifest.txt

# Each own check once on limits that it must fail (tests/cases/own_checks).
own-check-faults:
	bash scripts/own_check_faults.sh

clean:
	rm -rf $(BUILD_DIR)
