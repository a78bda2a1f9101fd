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

.PHONY: function-checks metal-source metal-mutants metal-test-on-spares metal_eco metal-list metal-flow metal-reference spares spares-flow signoff-slack release-layouts compact-port compact-flow equiv-patched eco-source eco-flow eco-flow-port eco-frozen eco-test-on-frozen ci check-flow all flow port top synth floorplan place cts grt route eco final views equiv early check-floorplan model bench xcheck \
        signoff port-views clean FORCE

all: flow

# FUNCTIONAL ECO
# With ECO=1 a level is built in build/eco/LEVEL from the frozen level's final database in build/LEVEL, and from the
# RTL and testbench in build/eco/source, which are copies with the patches of eco/ applied (make eco-source). The
# frozen level's own stages are not started: its database must be there already (make eco-flow builds both).
ECO ?=
ECO_NAME = keep_counters_through_ring_reset
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCE = $(BUILD)/eco/source
ifeq ($(ECO),1)
FROZEN_DIR := $(BUILD)/$(LEVEL)
LAYOUT_ROOT = $(BUILD)/eco
RTL_DIR = $(ECO_SOURCE)/rtl
export FROZEN_DIR RTL_DIR
endif

# COMPACT TOP (release 1.2)
# With COMPACT=1 the top is laid out again from synthesis in the compact outline (flow/config/dedup_top_compact.tcl,
# read after the top's own configuration), in build/compact/dedup_top, from the RTL with the counter ECO's patches and
# with the ECO partition of release 1.1 as its block. build/compact/dedup_port is a link to that partition's folder,
# so the checks that read both levels find it there; the partition's stages are never started from this mode.
# LOOKUP_CENTRE picks where the floorplan leaves room for the lookup centre: column, a column in the middle of the
# bank row (the release), north, a band north of the row, or slot, a narrow column between clusters of 1.1's shape
# (doc/plan.rst, Compact top). COMPACT_ROOT lets a trial run in a folder of its own.
COMPACT ?=
LOOKUP_CENTRE ?= column
FLOW_VARIANT =
COMPACT_ROOT ?= $(BUILD)/compact
ifeq ($(COMPACT),1)
LAYOUT_ROOT = $(COMPACT_ROOT)
RTL_DIR = $(ECO_SOURCE)/rtl
export RTL_DIR
ifeq ($(LEVEL),dedup_top)
FLOW_VARIANT = compact
export FLOW_VARIANT LOOKUP_CENTRE
endif
endif

# SPARE CELLS (release 1.3)
# With SPARES=1 a level is built in build/spares/LEVEL from release 1.2's routed database before fill: the
# partition of release 1.1 (build/eco/dedup_port) and the compact top (build/compact/dedup_top). The spares stage
# adds the islands and routes their tie nets with every start wire held, and the final stage fills again. The top
# reads the spare partition's views. The start levels are never built from this mode: make spares-flow builds them.
SPARES ?=
ifeq ($(SPARES),1)
LAYOUT_ROOT = $(BUILD)/spares
RTL_DIR = $(ECO_SOURCE)/rtl
SPARES_START = $(if $(filter dedup_top,$(LEVEL)),$(BUILD)/compact/dedup_top,$(BUILD)/eco/dedup_port)
FINAL_SOURCE = 5_4_spares
export RTL_DIR FINAL_SOURCE
ifeq ($(LEVEL),dedup_top)
FLOW_VARIANT = compact
export FLOW_VARIANT LOOKUP_CENTRE
endif
endif

# METAL-ONLY ECO (release 1.4)
# With METAL=1 a level is built in build/metal/LEVEL from release 1.3's final database (build/spares/LEVEL), fill
# included, by the metal_eco stage alone: spare cells taken into use and nets rewired in the metal and via layers.
# The RTL, bench and model are copies with the counter ECO's patches and then those of eco/saturating_counters
# applied (make metal-source). Synthesis of that copy is the reference of the equivalence checks.
METAL ?=
METAL_NAME = saturating_counters
METAL_PATCHES = $(sort $(wildcard eco/$(METAL_NAME)/*.patch))
METAL_SOURCE = $(BUILD)/metal/source
ifeq ($(METAL),1)
LAYOUT_ROOT = $(BUILD)/metal
RTL_DIR = $(METAL_SOURCE)/rtl
METAL_START = $(BUILD)/spares/$(LEVEL)
FINAL_SOURCE = 5_5_metal
FINAL_FILL = 0
export RTL_DIR FINAL_SOURCE FINAL_FILL
ifeq ($(LEVEL),dedup_top)
FLOW_VARIANT = compact
export FLOW_VARIANT LOOKUP_CENTRE
endif
endif

# STAGE FILES
STAGES = floorplan place cts grt route eco final
ifeq ($(ECO),1)
STAGES = final
endif
ifeq ($(SPARES),1)
STAGES = final
endif
ifeq ($(COMPACT)$(LEVEL),1dedup_port)
STAGES =
endif
ifeq ($(METAL),1)
STAGES = final
endif
STAGE_OUTPUT_floorplan = 2_floorplan.odb
STAGE_OUTPUT_place = 3_place.odb
STAGE_OUTPUT_cts = 4_cts.odb
STAGE_OUTPUT_grt = 5_1_grt.odb
STAGE_OUTPUT_route = 5_2_route.odb
STAGE_OUTPUT_eco = 5_3_eco.odb
STAGE_OUTPUT_final = 6_final.odb
STAGE_INPUT_floorplan = 1_synth.v
STAGE_INPUT_place = 2_floorplan.odb
STAGE_INPUT_cts = 3_place.odb
STAGE_INPUT_grt = 4_cts.odb
STAGE_INPUT_route = 5_1_grt.odb
STAGE_INPUT_eco = 5_2_route.odb
STAGE_INPUT_final = $(if $(filter 1,$(METAL)),5_5_metal.odb,$(if $(filter 1,$(SPARES)),5_4_spares.odb,5_3_eco.odb))

RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
ifneq ($(ECO)$(COMPACT)$(SPARES),)
RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_SOURCE)/rtl/*.sv)))
endif
ifeq ($(METAL),1)
RTL = $(sort $(wildcard $(METAL_SOURCE)/rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(METAL_SOURCE)/rtl/*.sv)))
endif
CONSTRAINTS = $(sort $(wildcard constraints/$(LEVEL).*))
FLOW_ENTRIES = $(STAGES) views image check_floorplan eco_function spares metal_eco
FLOW_HELPERS = $(filter-out $(FLOW_ENTRIES:%=flow/scripts/%.tcl),$(sort $(wildcard flow/scripts/*.tcl)))
FLOW_CONFIG = flow/config/$(LEVEL).tcl $(if $(FLOW_VARIANT),flow/config/$(LEVEL)_$(FLOW_VARIANT).tcl)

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
	@test -n "$(RTL)" || { echo "no RTL for $(BUILD_DIR): run make eco-source first"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	@cat $(BUILD_DIR)/1_synth.stat

synth: $(BUILD_DIR)/1_synth.v

# LAYOUT STAGES
define layout_stage
$(STAMPS)/$(1).sha: $(BUILD_DIR)/$(STAGE_INPUT_$(1))
$(STAMPS)/$(1).sha: private STAMP_FILES = $(BUILD_DIR)/$(STAGE_INPUT_$(1)) flow/scripts/$(1).tcl $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/$(1).sha: private STAMP_WORDS = $(strip $(PNR_RUN) $(CTS_OPTIONS) $(if $(FLOW_VARIANT),$(FLOW_VARIANT) $(LOOKUP_CENTRE)))

$(BUILD_DIR)/$(STAGE_OUTPUT_$(1)): $(STAMPS)/$(1).sha
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(PNR_RUN) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(STAGE_OUTPUT_$(1))).log
	@test -s $$@ || { echo "$(1) did not write $$@"; exit 1; }

$(1): $(BUILD_DIR)/$(STAGE_OUTPUT_$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# The ECO's routed database comes from the frozen final database and the patched netlist's cones, in place of the
# stages up to routing. The same edits made to the frozen synthesized netlist give 1_synth_patched.v, the netlist
# that sign-off's equivalence check compares the layout with, since the resynthesized netlist restructures logic
# that the ECO leaves alone. make equiv-patched proves it equal to the patched RTL.
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CONE_LEF = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
           $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeregfile_128x64.lef \
           $(if $(filter dedup_top,$(LEVEL)),$(PORT_VIEWS)/dedup_port.lef)
CONE_LIB = $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_RVT_SS_nldm_*.lib.gz))

ifeq ($(ECO),1)

$(STAMPS)/cones.sha: $(BUILD_DIR)/1_synth.v
$(STAMPS)/cones.sha: private STAMP_FILES = $(FROZEN_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v scripts/eco_cones.py \
                                           $(CONE_LEF)

$(BUILD_DIR)/eco_cones.tcl: $(STAMPS)/cones.sha
	@mkdir -p $(BUILD_DIR)/logs
	python3 scripts/eco_cones.py --before $(FROZEN_DIR)/1_synth.v --after $(BUILD_DIR)/1_synth.v \
	    --lef $(CONE_LEF) --liberty $(CONE_LIB) --tcl $@ --summary $(BUILD_DIR)/eco_cones.json \
	    --patched $(BUILD_DIR)/1_synth_patched.v 2>&1 | tee $(BUILD_DIR)/logs/eco_cones.log

$(STAMPS)/route.sha: $(BUILD_DIR)/eco_cones.tcl
$(STAMPS)/route.sha: private STAMP_FILES = $(FROZEN_DIR)/6_final.odb $(BUILD_DIR)/eco_cones.tcl \
                                           flow/scripts/eco_function.tcl $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/route.sha: private STAMP_WORDS = $(PNR_RUN)

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route.sha
	@test -s $(FROZEN_DIR)/6_final.odb || { echo "no frozen database $(FROZEN_DIR)/6_final.odb: run make eco-flow"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(PNR_RUN) flow/scripts/eco_function.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_2_eco_function.log
	@test -s $@ || { echo "eco_function did not write $@"; exit 1; }

$(STAMPS)/eco.sha: $(BUILD_DIR)/5_2_route.odb
$(STAMPS)/eco.sha: private STAMP_FILES = $(BUILD_DIR)/5_2_route.odb flow/scripts/eco_function.tcl $(FLOW_HELPERS) \
                                         $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/eco.sha: private STAMP_WORDS = $(PNR_RUN)

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha
	ECO_PHASE=shift $(PNR_RUN) flow/scripts/eco_function.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_eco_function.log
	@test -s $@ || { echo "eco_function did not write $@"; exit 1; }

ifeq ($(LEVEL),dedup_top)
$(STAMPS)/route.sha: port-views
$(STAMPS)/route.sha: private STAMP_FOLDERS = $(PORT_VIEWS)
$(STAMPS)/eco.sha: private STAMP_FOLDERS = $(PORT_VIEWS)
endif
endif

# The spares stage. A round places the islands and routes their tie nets in a scratch design; where the router
# leaves a violation, the spare cells under it have their places barred and the next round places again.
ifeq ($(SPARES),1)
SPARES_RUN = START_DIR=$(SPARES_START) $(PNR_RUN) flow/scripts/spares.tcl
SPARES_ROUNDS = 6

$(STAMPS)/spares.sha: private STAMP_FILES = $(SPARES_START)/5_3_eco.odb flow/scripts/spares.tcl flow/config/spares.tcl \
                                            scripts/spares_def.py $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/spares.sha: private STAMP_WORDS = $(PNR_RUN)
ifeq ($(LEVEL),dedup_top)
$(STAMPS)/spares.sha: port-views
$(STAMPS)/spares.sha: private STAMP_FOLDERS = $(PORT_VIEWS)
endif

$(BUILD_DIR)/5_4_spares.odb: $(STAMPS)/spares.sha
	@test -s $(SPARES_START)/5_3_eco.odb || { echo "no start database $(SPARES_START)/5_3_eco.odb: run make spares-flow"; exit 1; }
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

$(STAMPS)/final.sha: $(BUILD_DIR)/5_4_spares.odb

spares: $(BUILD_DIR)/5_4_spares.odb
endif

# The metal_eco stage. The list of cuts and connections (eco/saturating_counters/LEVEL.list, written by make
# metal-list) is applied to release 1.3's final database, the edited netlist is proved against the patched RTL, the
# changed nets are routed in a scratch design with every other net held, spliced in, and the result is compared
# with release 1.3's DEF.
METAL_LIST = eco/$(METAL_NAME)/$(LEVEL).list
ifeq ($(METAL),1)
METAL_RUN = METAL_UPPER=$(METAL_UPPER) METAL_START_DB=$(METAL_START)/6_final.odb METAL_LIST=$(METAL_LIST) $(PNR_RUN) flow/scripts/metal_eco.tcl

$(STAMPS)/metal.sha: private STAMP_FILES = $(METAL_START)/6_final.odb $(METAL_START)/6_final.def $(METAL_LIST) \
                                           flow/scripts/metal_eco.tcl scripts/metal_def.py scripts/spares_def.py \
                                           $(RTL) $(FLOW_HELPERS) $(FLOW_CONFIG) $(CONSTRAINTS)
$(STAMPS)/metal.sha: private STAMP_WORDS = $(PNR_RUN) $(METAL_UPPER)
ifeq ($(LEVEL),dedup_top)
$(STAMPS)/metal.sha: port-views
$(STAMPS)/metal.sha: private STAMP_FOLDERS = $(PORT_VIEWS)
endif

$(BUILD_DIR)/5_5_metal.odb: $(STAMPS)/metal.sha
	@test -s $(METAL_START)/6_final.odb || { echo "no start database $(METAL_START)/6_final.odb: run make spares-flow"; exit 1; }
	@test -n "$(RTL)" || { echo "no patched RTL: run make metal-source"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	METAL_PHASE=apply CORNER=ss $(METAL_RUN) 2>&1 | tee $(BUILD_DIR)/logs/5_5_metal_apply.log
	$(MAKE) equiv METAL=1 NETLIST=$(BUILD_DIR)/metal_edited.v
	METAL_PHASE=route $(METAL_RUN) > $(BUILD_DIR)/logs/5_5_metal_route.log 2>&1 || \
	    { grep '^metal_eco' $(BUILD_DIR)/logs/5_5_metal_route.log; tail -n 5 $(BUILD_DIR)/logs/5_5_metal_route.log; exit 1; }
	grep '^metal_eco' $(BUILD_DIR)/logs/5_5_metal_route.log
	python3 scripts/metal_def.py splice --edited $(BUILD_DIR)/metal_edited.def --routed $(BUILD_DIR)/metal_routed.def \
	    --nets $(BUILD_DIR)/metal_nets.txt --output $(BUILD_DIR)/metal_joined.def
	METAL_PHASE=join CORNER=ss $(METAL_RUN) 2>&1 | tee $(BUILD_DIR)/logs/5_5_metal_join.log
	python3 scripts/metal_def.py compare --start $(METAL_START)/6_final.def --final $(BUILD_DIR)/5_5_metal.def \
	    --list $(METAL_LIST) --removed $(BUILD_DIR)/metal_removed_nets.txt --report $(BUILD_DIR)/reports/metal_wiring.txt
	@test -s $@ || { echo "metal_eco did not write $@"; exit 1; }

$(STAMPS)/final.sha: $(BUILD_DIR)/5_5_metal.odb

# The equivalence reference of the metal layout: release 1.3's reference netlist with the changed registers' cones
# from the patched RTL's synthesis, which make equiv proves equal to the patched RTL. The fresh synthesis alone
# restructures the partition's CRC lanes, which sign-off's proof then leaves undecided. The saturation differs from
# the old next state only at 0xFFFF, so the cone comparison needs a million random patterns to see it.
METAL_REFERENCE_START = $(if $(filter dedup_top,$(LEVEL)),$(BUILD)/compact/dedup_top/1_synth.v,$(BUILD)/eco/dedup_port/1_synth_patched.v)
$(STAMPS)/reference.sha: $(BUILD_DIR)/1_synth.v
$(STAMPS)/reference.sha: private STAMP_FILES = $(METAL_REFERENCE_START) $(BUILD_DIR)/1_synth.v scripts/eco_cones.py \
                                               $(CONE_LEF)

$(BUILD_DIR)/1_synth_patched.v: $(STAMPS)/reference.sha
	@mkdir -p $(BUILD_DIR)/logs
	python3 scripts/eco_cones.py --before $(METAL_REFERENCE_START) --after $(BUILD_DIR)/1_synth.v \
	    --lef $(CONE_LEF) --liberty $(CONE_LIB) --patterns 1048576 --prefix metal_ref_ \
	    --tcl $(BUILD_DIR)/metal_reference.tcl --summary $(BUILD_DIR)/metal_reference.json --patched $@.new \
	    2>&1 | tee $(BUILD_DIR)/logs/metal_reference.log
	$(MAKE) equiv METAL=1 NETLIST=$@.new
	mv $@.new $@

metal-reference: $(BUILD_DIR)/1_synth_patched.v

metal_eco: $(BUILD_DIR)/5_5_metal.odb
endif

# The list is written once from release 1.3's final DEF and committed; the stage checks every cut against it.
metal-list:
	python3 scripts/metal_eco_list.py --level $(LEVEL) --def $(BUILD)/spares/$(LEVEL)/6_final.def --output $(METAL_LIST)

# Release 1.4: the metal-only ECO on both levels of release 1.3.
metal-flow: spares-flow
	$(MAKE) metal-source
	$(MAKE) final LEVEL=dedup_port METAL=1
	$(MAKE) final LEVEL=dedup_top METAL=1

equiv-patched:
	$(MAKE) equiv ECO=1 NETLIST=$(BUILD)/eco/$(LEVEL)/1_synth_patched.v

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
ifeq ($(METAL),1)
	$(MAKE) views LEVEL=dedup_port METAL=1
else ifeq ($(SPARES),1)
	$(MAKE) views LEVEL=dedup_port SPARES=1
else ifeq ($(COMPACT),1)
	@mkdir -p $(LAYOUT_ROOT)
	@test -L $(LAYOUT_ROOT)/dedup_port || ln -s $(abspath $(BUILD)/eco/dedup_port) $(LAYOUT_ROOT)/dedup_port
	$(MAKE) views LEVEL=dedup_port ECO=1 COMPACT=
else
	$(MAKE) views LEVEL=dedup_port
endif

# ECO BUILD
# The sources of the ECO are rewritten on every call. The stamps compare content, so an unchanged patch starts
# nothing.
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new/tests
	cp -r rtl tb model $(ECO_SOURCE).new/
	cp -r tests/xcheck tests/models $(ECO_SOURCE).new/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE).new < $$patch; done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# The metal-only ECO's sources start from the counter ECO's.
metal-source:
	rm -rf $(METAL_SOURCE).new
	mkdir -p $(METAL_SOURCE).new/tests
	cp -r rtl tb model $(METAL_SOURCE).new/
	cp -r tests/xcheck tests/models $(METAL_SOURCE).new/tests/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SOURCE).new < $$patch; done
	rm -rf $(METAL_SOURCE)
	mv $(METAL_SOURCE).new $(METAL_SOURCE)

# The frozen levels are built first, as the ECO's start, then the ECO of the partition and of the top.
eco-flow: eco-flow-port
	$(MAKE) final LEVEL=dedup_top ECO=1

eco-flow-port:
	$(MAKE) views LEVEL=dedup_port
	$(MAKE) final LEVEL=dedup_top
	$(MAKE) eco-source
	$(MAKE) views LEVEL=dedup_port ECO=1

# The [frozen] exceptions of both ECO configurations, from the cells that the ECO stages added and removed.
eco-frozen:
	for level in $(LEVELS); do \
	    python3 scripts/eco_frozen_except.py --cells $(BUILD)/eco/$$level/reports/eco_function.cells.txt \
	        $(BUILD)/eco/$$level/reports/eco_function.shift_cells.txt --output signoff/$${level}_eco.frozen.toml; \
	done

# The compact top's start: the partition of release 1.0 and its counter ECO, whose views the compact top reads.
compact-port:
	$(MAKE) views LEVEL=dedup_port
	$(MAKE) eco-source
	$(MAKE) views LEVEL=dedup_port ECO=1

compact-flow: compact-port
	$(MAKE) final LEVEL=dedup_top COMPACT=1

# Release 1.3: the spare cells on the partition of release 1.1 and the compact top of release 1.2.
spares-flow: compact-flow
	$(MAKE) final LEVEL=dedup_port SPARES=1
	$(MAKE) final LEVEL=dedup_top SPARES=1

# LEVELS
port:
	$(MAKE) eco LEVEL=dedup_port

top:
	$(MAKE) eco LEVEL=dedup_top

flow:
	$(MAKE) eco LEVEL=dedup_port
	$(MAKE) eco LEVEL=dedup_top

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

# With COMPACT=1 the placed top is read from the compact layout with the compact settings.
check-floorplan-%:
	$(MAKE) place LEVEL=$*
	LEVEL=$* BUILD_DIR=$(LAYOUT_ROOT)/$* FLOW_VARIANT=$(if $(filter 1dedup_top,$(COMPACT)$*),compact) \
	    LOOKUP_CENTRE=$(LOOKUP_CENTRE) $(PNR_RUN) flow/scripts/check_floorplan.tcl

model:
	bash model/murphi/run_models.sh

# TESTBENCH
BENCH_DIR = $(LAYOUT_ROOT)/bench
BENCH_DESIGN = designs/dedup_top$(if $(METAL),_metal,$(if $(ECO),_eco)).json
TB_DIR = $(if $(METAL),$(METAL_SOURCE)/tb,$(if $(ECO),$(ECO_SOURCE)/tb,tb))
BENCH_SOURCES = $(RTL) tests/models/fakeregfile_128x64.sv $(sort $(wildcard $(TB_DIR)/*_pkg.sv)) \
                $(sort $(filter-out %_pkg.sv,$(wildcard $(TB_DIR)/*.sv)))

$(BENCH_DIR)/sources.sha: private STAMP_FILES = $(BENCH_SOURCES)
$(BENCH_DIR)/sources.sha: FORCE
	$(write_stamp)

$(BENCH_DIR)/dedup_tb: $(BENCH_DIR)/sources.sha
	@mkdir -p $(BENCH_DIR)
	$(BENCH_BUILD) -Mdir $(BENCH_DIR)/obj -o ../dedup_tb $(BENCH_SOURCES) 2>&1 | tee $(BENCH_DIR)/build.log

# Sign-off takes twelve runs from the design file. The metal-only ECO's counter test runs beside them, or alone
# with BENCH_ONLY_EXTRA=1.
BENCH_EXTRA = $(if $(METAL),+test=saturation)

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

# The ECO's counter test run on the frozen RTL of release 1.0 with the patched bench. It must fail there: this is
# the test written before the fix, and its failing lines go into the run record.
FROZEN_TEST_DIR = $(BUILD)/eco/frozen-test
FROZEN_RTL = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

eco-test-on-frozen:
	@test -d $(ECO_SOURCE)/tb || { echo "no ECO bench: run make eco-source first"; exit 1; }
	@mkdir -p $(FROZEN_TEST_DIR)
	$(BENCH_BUILD) -Mdir $(FROZEN_TEST_DIR)/obj -o ../dedup_tb $(FROZEN_RTL) tests/models/fakeregfile_128x64.sv \
	    $(sort $(wildcard $(ECO_SOURCE)/tb/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_SOURCE)/tb/*.sv))) \
	    > $(FROZEN_TEST_DIR)/build.log 2>&1
	$(FROZEN_TEST_DIR)/dedup_tb +test=ring_reset_counters +period_ns=0.6779 > $(FROZEN_TEST_DIR)/run.log 2>&1 || true
	grep 'BENCH FAIL' $(FROZEN_TEST_DIR)/run.log
	! grep -qx 'BENCH PASS' $(FROZEN_TEST_DIR)/run.log

# The metal-only ECO's counter test run on the RTL of release 1.3 with the patched bench. It must fail there. The
# RTL of release 1.3 is copied here with the counter ECO's RTL patch, so that the test need not wait for
# make eco-source, which the flow runs at the same time in make signoff.
SPARES_TEST_DIR = $(BUILD)/metal/spares-test
SPARES_RTL_PATCH = $(filter %/rtl.patch,$(ECO_PATCHES))

metal-test-on-spares:
	@test -d $(METAL_SOURCE)/tb || { echo "no metal ECO bench: run make metal-source first"; exit 1; }
	@test -n "$(SPARES_RTL_PATCH)" || { echo "no RTL patch in eco/$(ECO_NAME)"; exit 1; }
	rm -rf $(SPARES_TEST_DIR)/source
	mkdir -p $(SPARES_TEST_DIR)/source
	cp -r rtl $(SPARES_TEST_DIR)/source/
	patch -p1 -s -d $(SPARES_TEST_DIR)/source < $(SPARES_RTL_PATCH)
	$(BENCH_BUILD) -Mdir $(SPARES_TEST_DIR)/obj -o ../dedup_tb $$(LC_ALL=C ls $(SPARES_TEST_DIR)/source/rtl/*_pkg.sv) \
	    $$(LC_ALL=C ls $(SPARES_TEST_DIR)/source/rtl/*.sv | grep -v '_pkg\.sv$$') tests/models/fakeregfile_128x64.sv \
	    $(sort $(wildcard $(METAL_SOURCE)/tb/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard $(METAL_SOURCE)/tb/*.sv))) \
	    > $(SPARES_TEST_DIR)/build.log 2>&1
	$(SPARES_TEST_DIR)/dedup_tb +test=saturation +period_ns=0.6779 > $(SPARES_TEST_DIR)/run.log 2>&1 || true
	grep 'BENCH FAIL' $(SPARES_TEST_DIR)/run.log
	! grep -qx 'BENCH PASS' $(SPARES_TEST_DIR)/run.log

# Mutants of the saturating counters, each applied to a copy of the metal-only ECO's sources, built and run on
# +test=saturation, which must fail. MUTANT_JOBS builds run at once with THREADS threads each.
MUTANT_JOBS ?= 3

metal-mutants:
	@test -d $(METAL_SOURCE)/tb || { echo "no metal ECO bench: run make metal-source first"; exit 1; }
	BENCH_BUILD="$(BENCH_BUILD)" METAL_SOURCE=$(METAL_SOURCE) MUTANT_JOBS=$(MUTANT_JOBS) bash tests/saturation_mutants.sh

# Four-state run from reset: no control output of the top may stay unknown.
# The simulator ends with success either way, so the verdict is read from the log.
# The ECO's bench also runs with each port's clock never started (+unclocked_port=N).
XCHECK_BENCH = $(if $(METAL),$(METAL_SOURCE),$(if $(ECO),$(ECO_SOURCE),.))/tests/xcheck/dedup_xcheck_tb.sv
XCHECK_CASES = $(if $(ECO)$(METAL),all 0 1 2 3,all)
xcheck:
	@mkdir -p $(LAYOUT_ROOT)/xcheck
	status=0; \
	for case in $(XCHECK_CASES); do \
	    log=$(LAYOUT_ROOT)/xcheck/run$(if $(ECO)$(METAL),_$$case).log; \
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
# The README's layout picture of a level, drawn from its final DEF by the open layout viewer.
# With SPARES=1 the picture outlines the spare islands, and with METAL=1 also the metal-only change's nets.
PICTURE_NAME = $(LEVEL)$(if $(filter 1,$(METAL)),_metal,$(if $(filter 1,$(SPARES)),_spares,$(if $(FLOW_VARIANT),_$(FLOW_VARIANT))))
picture:
	@mkdir -p doc/images
	$(if $(filter 1,$(METAL)),python3 scripts/metal_def.py segments --final $(BUILD_DIR)/6_final.def \
	    --nets $(BUILD_DIR)/metal_nets.txt --output $(BUILD_DIR)/reports/metal_segments.txt)
	env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final IMAGE_WIDTH=640 IMAGE_FILE=$(CURDIR)/doc/images/$(PICTURE_NAME).png \
	    $(if $(filter 1,$(SPARES)),IMAGE_MARKS=$(BUILD_DIR)/reports/spares_islands.txt) \
	    $(if $(filter 1,$(METAL)),IMAGE_MARKS=$(BUILD)/spares/$(LEVEL)/reports/spares_islands.txt IMAGE_SEGMENTS=$(BUILD_DIR)/reports/metal_segments.txt) \
	    openroad -exit -no_splash flow/scripts/image.tcl > $(BUILD_DIR)/logs/picture.log 2>&1

# LANDING CHECKS
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Release 1.4 is the metal-only change on release 1.3: the layouts of 1.3 are rebuilt as before and compared with
# run r19's digests, the metal_eco stage runs at both levels, and the sign-off command, the own checks, the mask
# comparison and the hand-off run on the two metal layouts. The top of release 1.0 and its ECO (release 1.1) are
# rebuilt beside the top's sign-off, and the layouts of 1.0, 1.1 and 1.2 are compared with runs r13 and r16. Every
# check runs even after one fails, so that a run shows all that is open. The hand-off names the commit that the run
# started from, since sign-off's --record rewrites runs/signoff.csv during the run.
signoff:
	commit=$$(git describe --always --dirty --abbrev=7); \
	status=0; \
	$(MAKE) metal-source || exit 1; \
	{ $(MAKE) function-checks THREADS=2 > $(BUILD)/function-checks.log 2>&1 && echo 0 > $(BUILD)/function-checks.status || \
	    echo 1 > $(BUILD)/function-checks.status; } & \
	function_job=$$!; \
	$(MAKE) spares-flow || exit 1; \
	python3 scripts/layout_digests.py --build $(BUILD) --releases 1.3 --compare runs/r19_layouts.txt || status=1; \
	$(MAKE) final LEVEL=dedup_port METAL=1 || exit 1; \
	$(MAKE) metal-reference LEVEL=dedup_port METAL=1 || exit 1; \
	{ $(SIGNOFF_RUN) signoff/dedup_port_metal.toml > $(BUILD)/signoff-port.log 2>&1 && echo 0 > $(BUILD)/signoff-port.status || \
	    echo 1 > $(BUILD)/signoff-port.status; } & \
	port_job=$$!; \
	$(MAKE) synth LEVEL=dedup_top METAL=1 || status=1; \
	$(MAKE) final LEVEL=dedup_top METAL=1 || status=1; \
	wait $$port_job; cat $(BUILD)/signoff-port.log; test "$$(cat $(BUILD)/signoff-port.status)" = 0 || status=1; \
	{ $(MAKE) release-layouts > $(BUILD)/release-layouts.log 2>&1 && echo 0 > $(BUILD)/release-layouts.status || \
	    echo 1 > $(BUILD)/release-layouts.status; } & \
	layouts_job=$$!; \
	$(SIGNOFF_RUN) signoff/dedup_top_metal.toml || status=1; \
	wait $$layouts_job; tail -n 40 $(BUILD)/release-layouts.log; test "$$(cat $(BUILD)/release-layouts.status)" = 0 || status=1; \
	wait $$function_job; cat $(BUILD)/function-checks.log; test "$$(cat $(BUILD)/function-checks.status)" = 0 || status=1; \
	$(MAKE) signoff-slack METAL=1 || status=1; \
	$(MAKE) own-checks METAL=1 || status=1; \
	$(MAKE) mask-diff || status=1; \
	$(MAKE) spare-report LEVEL=dedup_port METAL=1 || status=1; \
	$(MAKE) spare-report LEVEL=dedup_top METAL=1 || status=1; \
	$(MAKE) scan LEVEL=dedup_port METAL=1 || status=1; \
	$(MAKE) scan LEVEL=dedup_top METAL=1 || status=1; \
	$(MAKE) equiv LEVEL=dedup_port METAL=1 || status=1; \
	$(MAKE) equiv LEVEL=dedup_top METAL=1 || status=1; \
	$(MAKE) handoff-table METAL=1 HANDOFF_COMMIT=$$commit || status=1; \
	$(MAKE) handoff METAL=1 HANDOFF_COMMIT=$$commit || status=1; \
	exit $$status

# The metal-only ECO's checks that need no layout, run beside the flow in make signoff: the four-state check, the
# bench with the saturation test, that test failing on release 1.3's RTL, and the saturation mutants.
function-checks:
	status=0; \
	$(MAKE) xcheck METAL=1 || status=1; \
	$(MAKE) bench METAL=1 || status=1; \
	$(MAKE) metal-test-on-spares || status=1; \
	$(MAKE) metal-mutants || status=1; \
	exit $$status

# Sign-off's slack items of both spare layouts against those of release 1.2 (run r16), at most 2 ps below. With
# METAL=1 those of both metal layouts against release 1.3's (run r19): an item whose worst path crosses a rewired
# net is listed with its path instead.
ifeq ($(METAL),1)
SLACK_TABLE ?= runs/r19_signoff_slack.txt
SLACK_REPORTS = $(BUILD)/signoff/dedup_port-metal/report.json $(BUILD)/signoff/dedup_top-metal/report.json
SLACK_NAMES = dedup_port-spares,dedup_top-spares
SLACK_CHANGED = $(foreach level,$(LEVELS),--changed $(level)-metal=$(BUILD)/metal/$(level)/5_5_metal.def:$(BUILD)/metal/$(level)/metal_nets.txt)
else
SLACK_TABLE ?= runs/r16_signoff_slack.txt
SLACK_REPORTS = $(BUILD)/signoff/dedup_port-spares/report.json $(BUILD)/signoff/dedup_top-spares/report.json
SLACK_NAMES = dedup_port-eco,dedup_top-compact
endif
signoff-slack:
	python3 scripts/signoff_slack.py $(SLACK_REPORTS) --compare $(SLACK_TABLE) --as $(SLACK_NAMES) $(SLACK_CHANGED) | \
	    tee $(LAYOUT_ROOT)/signoff_slack.log

# The layouts of releases 1.0 and 1.1 from this checkout, compared with those of run r13, and the compact top of
# release 1.2 with that of run r16. Release 1.3's spare layouts are compared with run r19's by make signoff, since
# they are the metal-only change's start.
release-layouts:
	$(MAKE) final LEVEL=dedup_top
	$(MAKE) final LEVEL=dedup_top ECO=1
	python3 scripts/layout_digests.py --build $(BUILD) --compare runs/r13_layouts.txt
	python3 scripts/layout_digests.py --build $(BUILD) --releases 1.2 --compare runs/r16_layouts.txt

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

.PHONY: hold-table clock-report cell-report flat-timing port-buffers partition-clocks top-area own-checks \
        own-check-faults handoff-table handoff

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

# The partitions' clock arrivals are compared with release 1.1's table in runs/, of the same stage: placement
# estimates after the tree read the port clocks about 30 ps later than routing, so an estimate is held to the
# estimate of release 1.1's tree. REFERENCE=1 writes the table instead, naming LAYOUT_RUN and LAYOUT_COMMIT as the
# layout's origin.
PARTITION_CLOCK_TABLE ?= runs/r13_partition_clocks$(STAGE_SUFFIX).txt
partition-clocks:
	@mkdir -p $(LAYOUT_ROOT)/dedup_top/logs
	TOP_DIR=$(LAYOUT_ROOT)/dedup_top TABLE=$(PARTITION_CLOCK_TABLE) REFERENCE=$(REFERENCE) \
	    LAYOUT_RUN=$(LAYOUT_RUN) LAYOUT_COMMIT=$(LAYOUT_COMMIT) $(OWN_CHECK_RUN) scripts/partition_clocks.tcl 2>&1 | \
	    tee $(LAYOUT_ROOT)/dedup_top/logs/partition_clocks$(STAGE_SUFFIX).log

top-area:
	@mkdir -p $(LAYOUT_ROOT)/dedup_top/logs
	TOP_DIR=$(LAYOUT_ROOT)/dedup_top $(OWN_CHECK_RUN) scripts/top_area.tcl 2>&1 | \
	    tee $(LAYOUT_ROOT)/dedup_top/logs/top_area$(STAGE_SUFFIX).log

# SPARE REPORT
# The islands of a level's spare layout against flow/config/spares.tcl and the spares stage's island table.
# SPARE_DB and ISLAND_TABLE let a fault case give an edited copy of a database and the table it came from. With
# METAL=1 the report reads the metal-only change's layout with release 1.3's island table and the change's list.
ifeq ($(METAL),1)
SPARE_DIR ?= $(BUILD)/metal/$(LEVEL)
SPARE_PORT_VIEWS ?= $(BUILD)/metal/dedup_port/views
ISLAND_TABLE ?= $(BUILD)/spares/$(LEVEL)/reports/spares_islands.txt
SPARE_LIST ?= $(METAL_LIST)
endif
SPARE_DIR ?= $(BUILD)/spares/$(LEVEL)
SPARE_PORT_VIEWS ?= $(BUILD)/spares/dedup_port/views

.PHONY: spare-report spare-fault-copy
spare-report:
	@mkdir -p $(SPARE_DIR)/logs
	BUILD_DIR=$(SPARE_DIR) SPARE_DB=$(or $(SPARE_DB),$(SPARE_DIR)/$(or $(STAGE),6_final).odb) \
	    ISLAND_TABLE=$(or $(ISLAND_TABLE),$(SPARE_DIR)/reports/spares_islands.txt) PORT_VIEWS=$(SPARE_PORT_VIEWS) \
	    SPARE_LIST=$(SPARE_LIST) FLOW_VARIANT=$(if $(filter dedup_top,$(LEVEL)),compact) \
	    $(OWN_CHECK_RUN) scripts/spare_report.tcl 2>&1 | tee $(SPARE_DIR)/logs/spare_report$(STAGE_SUFFIX).log

# An edit of tests/cases/spares applied to a copy of a spare database, for the spare report's fault cases.
spare-fault-copy:
	SPARE_DB=$(SPARE_DB) SPARE_EDIT=tests/cases/spares/$(SPARE_EDIT).tcl SPARE_COPY=$(SPARE_COPY) \
	    $(PNR_RUN) tests/cases/spares/apply_edit.tcl

# MASK COMPARISON
# Each level's GDS of the metal-only ECO against that of release 1.3, flattened and XORed layer by layer. Only the
# metal, via, text and cell boundary layers may differ. At the top the partition cell inside each release's top GDS
# is also held to that release's partition GDS. Both levels run even when the first fails.
MASK_OLD ?= $(BUILD)/spares
MASK_NEW ?= $(BUILD)/metal
MASK_REPORTS ?= $(MASK_NEW)
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_DIFF = $(MASK_PYTHON) scripts/mask_diff.py --jobs 4
MASK_FAULTS = $(BUILD)/mask_diff_work/faults
MASK_BAD_GDS = $(MASK_PYTHON) tests/cases/mask_diff/make_bad_gds.py

.PHONY: mask-diff mask-diff-fault
mask-diff:
	status=0; \
	$(MASK_DIFF) --old $(MASK_OLD)/dedup_port/6_final.gds --new $(MASK_NEW)/dedup_port/6_final.gds --top dedup_port \
	    --report $(MASK_REPORTS)/dedup_port/reports/mask_diff.txt || status=1; \
	$(MASK_DIFF) --old $(MASK_OLD)/dedup_top/6_final.gds --new $(MASK_NEW)/dedup_top/6_final.gds --top dedup_top \
	    --partition dedup_port --old-partition $(MASK_OLD)/dedup_port/6_final.gds \
	    --new-partition $(MASK_NEW)/dedup_port/6_final.gds --report $(MASK_REPORTS)/dedup_top/reports/mask_diff.txt || status=1; \
	exit $$status

# Release 1.3's GDS against copies with one shape changed (tests/cases/mask_diff). An SDT shape moved in the
# partition and an Active shape added in the top must fail, an M3 shape added in the partition must pass, and an
# unchanged top given the M3 copy as its partition must fail.
mask-diff-fault:
	@mkdir -p $(MASK_FAULTS)
	$(MASK_BAD_GDS) $(MASK_OLD)/dedup_port/6_final.gds $(MASK_FAULTS)/port_sdt_moved.gds --layer 88/0 --edit move
	$(MASK_BAD_GDS) $(MASK_OLD)/dedup_port/6_final.gds $(MASK_FAULTS)/port_m3_added.gds --layer 30/0 --edit add
	$(MASK_BAD_GDS) $(MASK_OLD)/dedup_top/6_final.gds $(MASK_FAULTS)/top_active_added.gds --layer 11/0 --edit add
	! $(MASK_DIFF) --old $(MASK_OLD)/dedup_port/6_final.gds --new $(MASK_FAULTS)/port_sdt_moved.gds --top dedup_port \
	    --report $(MASK_FAULTS)/port_sdt_moved.txt
	grep -Eq '^SDT +88/0 +CHANGED BASE' $(MASK_FAULTS)/port_sdt_moved.txt
	$(MASK_DIFF) --old $(MASK_OLD)/dedup_port/6_final.gds --new $(MASK_FAULTS)/port_m3_added.gds --top dedup_port \
	    --report $(MASK_FAULTS)/port_m3_added.txt
	grep -qx 'masks of the respin: M3' $(MASK_FAULTS)/port_m3_added.txt
	! $(MASK_DIFF) --old $(MASK_OLD)/dedup_top/6_final.gds --new $(MASK_FAULTS)/top_active_added.gds --top dedup_top \
	    --partition dedup_port --old-partition $(MASK_OLD)/dedup_port/6_final.gds \
	    --new-partition $(MASK_OLD)/dedup_port/6_final.gds --report $(MASK_FAULTS)/top_active_added.txt
	grep -Eq '^Active +11/0 +CHANGED BASE' $(MASK_FAULTS)/top_active_added.txt
	! $(MASK_DIFF) --old $(MASK_OLD)/dedup_top/6_final.gds --new $(MASK_OLD)/dedup_top/6_final.gds --top dedup_top \
	    --partition dedup_port --old-partition $(MASK_OLD)/dedup_port/6_final.gds \
	    --new-partition $(MASK_FAULTS)/port_m3_added.gds --report $(MASK_FAULTS)/top_partition_mismatch.txt
	grep -q '^partition dedup_port in the new top .*: DIFFERENT' $(MASK_FAULTS)/top_partition_mismatch.txt

# HAND-OFF
# The hand-off targets read the final layouts as they stand and never start a layout stage, because a hand-off of
# a finished run must not rebuild it when a stamp differs. LAYOUT_RUN and LAYOUT_COMMIT name the run that made the
# layouts in build/.
LAYOUT_RUN ?= r21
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
	    LEVEL=$* BUILD_DIR=$(HANDOFF_DIR)/stage/$* CORNER=$$corner $(PNR_RUN) flow/scripts/views.tcl \
	        > $(HANDOFF_DIR)/stage/$*/views_$$corner.log 2>&1 || { echo "views $$corner failed, see $(HANDOFF_DIR)/stage/$*/views_$$corner.log"; exit 1; }; \
	    cp $(HANDOFF_DIR)/stage/$*/views/$*_$$corner.lib $(HANDOFF_DIR)/$*/; \
	done
	cp $(HANDOFF_DIR)/stage/$*/views/$*.lef $(HANDOFF_DIR)/$*/
	for mode in $(HANDOFF_MODES); do \
	    LEVEL=$* MODE=$$mode BUILD=$(LAYOUT_ROOT) OUTPUT=$(HANDOFF_DIR)/$*/$*.$$mode.sdc $(PNR_RUN) scripts/handoff_sdc.tcl \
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

own-checks:
	status=0; \
	for level in $(LEVELS); do \
	    for check in hold-table clock-report cell-report; do \
	        $(MAKE) $$check LEVEL=$$level || status=1; \
	    done; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) port-buffers || status=1; \
	if [ "$(COMPACT)$(SPARES)$(METAL)" = 1 ]; then \
	    $(MAKE) partition-clocks || status=1; \
	    $(MAKE) top-area || status=1; \
	fi; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
