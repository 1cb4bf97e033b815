DESIGN      := dmdn

# SPEED GRADES
# GRADE picks core_clk's period (set in the functional SDC), the sign-off
# configuration and the build folder. The 1.06 GHz grade is the default.
GRADES      := 1g06 1g2
GRADE       ?= 1g06
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES))
endif
BASE_CONFIG := $(if $(filter 1g06,$(GRADE)),$(DESIGN),$(DESIGN)_$(GRADE))
BASE_BUILD  := build/$(BASE_CONFIG)

CONFIG      := $(BASE_CONFIG)
BUILD       ?= build/$(CONFIG)
CHECKS      := $(BUILD)/checks
export DMDN_GRADE := $(GRADE)
KIT         := build/kit
NUM_THREADS ?= 8
ROUTE_THREADS ?= 12
ECO_REPAIR ?= 1
RTL_FILES   := rtl/dmdn_pkg.sv $(filter-out rtl/dmdn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Yosys's ABC hangs with TERM unset or a long TMPDIR.
export TERM ?= dumb
export TMPDIR := /tmp
export FLOW_KIT := $(abspath $(KIT))
export BUILD NUM_THREADS ROUTE_THREADS ECO_REPAIR RTL_FILES

OPENROAD := openroad -no_init -exit
STAMP    := scripts/flow_stamp.sh
LOGS     := $(BUILD)/logs
YOSYS_VERSION    := $(shell yosys -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

COMMON := flow/settings.tcl flow/checks.tcl flow/report.tcl

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan pdn scan place cts route clock eco finish gds views \
        lef liberty netlist spef sdc ci-place early clean FORCE ci signoff picture \
        check-floorplan check-clock check-clock-cts sim-four-state sim-scan-shift \
        sim-scan-shift-scan check-selftest check-grid-drc early-synth bench

all: finish

# STAGE INPUTS
# A stamp holds the hash of a stage's own inputs and changes only with their
# content, so a fresh checkout over an old build reruns nothing.
$(KIT).sha: FORCE
	@$(STAMP) $@ flow/kit.sh -- $(FLOW_HOME)
$(BUILD)/stamps/synth.sha: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/abc_delay.script $(COMMON) $(RTL_FILES) -- "$(YOSYS_VERSION)" "grade $(GRADE)"
$(BUILD)/stamps/floorplan.sha: FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/pins.tcl $(COMMON) -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/pdn.sha: FORCE
	@$(STAMP) $@ flow/pdn.tcl $(COMMON) -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/scan.sha: FORCE
	@$(STAMP) $@ flow/scan.tcl flow/pins.tcl $(COMMON) -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/place.sha: FORCE
	@$(STAMP) $@ flow/place.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)"
$(BUILD)/stamps/cts.sha: FORCE
	@$(STAMP) $@ flow/cts.tcl flow/clock_slew.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)"
$(BUILD)/stamps/route.sha: FORCE
	@$(STAMP) $@ flow/route.tcl flow/clock_slew.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)" "route threads $(ROUTE_THREADS)"
$(BUILD)/stamps/extract.sha: FORCE
	@$(STAMP) $@ flow/extract.tcl $(COMMON) -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/clock.sha: FORCE
	@$(STAMP) $@ flow/clock.tcl flow/eco.tcl flow/clock_slew.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)" "route threads $(ROUTE_THREADS)"
$(BUILD)/stamps/eco.sha: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/clock_slew.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)" "route threads $(ROUTE_THREADS)" "repair $(ECO_REPAIR)"
$(BUILD)/stamps/finish.sha: FORCE
	@$(STAMP) $@ flow/finish.tcl flow/gds.py $(COMMON) -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/shift_view.sha: FORCE
	@$(STAMP) $@ flow/views.tcl $(COMMON) constraints/dmdn_shift.sdc -- "$(OPENROAD_VERSION)"
$(BUILD)/stamps/liberty.sha: FORCE
	@$(STAMP) $@ flow/views.tcl flow/port_timing.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)"
$(BUILD)/stamps/views.sha: FORCE
	@$(STAMP) $@ flow/views.tcl $(COMMON) constraints/dmdn_func.sdc -- "$(OPENROAD_VERSION)" "grade $(GRADE)"

# KIT
kit: $(KIT)/.complete
$(KIT)/.complete: $(KIT).sha
	flow/kit.sh $(KIT)
	touch $@

# MEMORY
# A whole-block detailed route at 12 threads takes about 27 GB, and two do not
# fit in 48 GB. The stages that route (route, clock and eco) hold an
# exclusive lock on ROUTE_LOCK, and a sign-off run a shared one, so that both
# grades can build side by side (make signoff & make signoff GRADE=1g2) and
# their routes run one after the other. ROUTE_LOCK= turns the lock off.
ROUTE_LOCK   ?= $(TMPDIR)/dmdn-route.lock
ROUTE_STAGES := route clock eco
# Sign-off runs also take ROUTE_LOCK.record in turn, since each rewrites
# runs/signoff.csv. A stage's run time counts from when it holds the lock.
LOCK_ROUTE   := $(if $(ROUTE_LOCK),exec 9>$(ROUTE_LOCK); flock -x 9;)
LOCK_SIGNOFF := $(if $(ROUTE_LOCK),flock -x $(ROUTE_LOCK).record flock -s $(ROUTE_LOCK))

# STAGES
define run_openroad
	@mkdir -p $(LOGS)
	@echo "$(1): $(LOGS)/$(1).log"
	@$(if $(filter $(1),$(ROUTE_STAGES)),$(LOCK_ROUTE)) start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt
endef

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sha $(KIT)/.complete
	@mkdir -p $(LOGS)
	@echo "synth: $(LOGS)/synth.log"
	@start=$$(date +%s); \
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/runtimes.txt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan.sha $(BUILD)/synth.v
	$(call run_openroad,floorplan)

pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn.sha $(BUILD)/floorplan.odb
	$(call run_openroad,pdn)

scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/stamps/scan.sha $(BUILD)/pdn.odb
	$(call run_openroad,scan)

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/stamps/place.sha $(BUILD)/scan.odb
	$(call run_openroad,place)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sha $(BUILD)/place.odb
	$(call run_openroad,cts)

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/stamps/route.sha $(BUILD)/cts.odb
	$(call run_openroad,route)

# Clock slews are judged on the routed database's own extraction, where a
# clock round adds the levels that the estimates missed, and timing on the
# clock round's extraction, where an ECO repairs what is left, if anything.
clock: $(BUILD)/clock.odb
eco: $(BUILD)/eco.odb
$(BUILD)/route.spef: $(BUILD)/stamps/extract.sha $(BUILD)/route.odb
	EXTRACT_DB=$(BUILD)/route.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(LOGS)/route_extract.log 2>&1 \
	  || { tail -40 $(LOGS)/route_extract.log; exit 1; }
$(BUILD)/clock.odb: $(BUILD)/stamps/clock.sha $(BUILD)/route.spef
	$(call run_openroad,clock)
$(BUILD)/clock.spef: $(BUILD)/stamps/extract.sha $(BUILD)/clock.odb
	EXTRACT_DB=$(BUILD)/clock.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl > $(LOGS)/clock_extract.log 2>&1 \
	  || { tail -40 $(LOGS)/clock_extract.log; exit 1; }
$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sha $(BUILD)/clock.spef
	$(call run_openroad,eco)

finish gds: $(BUILD)/final.gds
$(BUILD)/final.odb: $(BUILD)/stamps/finish.sha $(BUILD)/eco.odb
	$(call run_openroad,finish)

$(BUILD)/final.gds: $(BUILD)/final.odb
	klayout -zz -rd design=$(DESIGN) -rd def=$(BUILD)/final.def -rd kit=$(FLOW_KIT) \
	  -rd out=$@ -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -40 $(LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each Liberty corner is written in a session of its own, since a session
# with several corners gives the fast view the slow clock-to-output.
VIEWS := $(BUILD)/views
lef: $(VIEWS)/$(DESIGN).lef
netlist: $(VIEWS)/$(DESIGN).v
spef: $(VIEWS)/$(DESIGN).spef
sdc: $(VIEWS)/$(DESIGN).sdc
liberty: $(foreach c,ss tt ff,$(VIEWS)/$(DESIGN)_$(c).lib $(VIEWS)/$(DESIGN)_$(c)_min.lib)
views: lef netlist spef sdc liberty $(BUILD)/final.gds

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).sdc &: \
    $(BUILD)/stamps/views.sha $(BUILD)/final.odb
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=physical $(OPENROAD) flow/views.tcl > $(LOGS)/views_physical.log 2>&1 \
	  || { tail -40 $(LOGS)/views_physical.log; exit 1; }
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%_min.lib: $(BUILD)/stamps/liberty.sha $(BUILD)/final.odb $(VIEWS)/$(DESIGN).spef
	VIEW=liberty VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -40 $(LOGS)/views_$*.log; exit 1; }

# CI
# Through placement on the full design. Every stage stops on its own checks:
# an SDC object that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply.
ci-place: place
	@cat $(BUILD)/reports/place_summary.txt

early: place
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.odb --out build/signoff/$(CONFIG).early

# The 1.2 GHz grade's constraints on its synthesized netlist, which CI does
# not place.
early-synth: synth
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/synth.v --out build/signoff/$(CONFIG).early_synth

# OWN CHECKS
# What signoff does not measure: floorplan and scan rules, insertion delay and
# SLVT share, the scan shift and the four-state run.
check-floorplan: place
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) -threads 4 scripts/check_floorplan.tcl
# The same rules on the routed database, where utilization is the routed one.
check-floorplan-final: $(BUILD)/final.odb
	CHECK_DB=$(BUILD)/final.odb $(OPENROAD) -threads 4 scripts/check_floorplan.tcl
# The grid's DRC is judged at the grid stage, on the grid, taps and macros
# alone, before hours of routing.
GRID_CHECK := $(BUILD)/grid_check
check-grid-drc: $(BUILD)/pdn.odb
	@mkdir -p $(GRID_CHECK)
	GRID_DB=$< OUT=$(GRID_CHECK) $(OPENROAD) scripts/grid_layout.tcl > $(GRID_CHECK)/layout.log 2>&1 \
	  || { tail -20 $(GRID_CHECK)/layout.log; exit 1; }
	klayout -zz -rd design=$(DESIGN) -rd def=$(GRID_CHECK)/grid.def -rd kit=$(FLOW_KIT) \
	  -rd out=$(GRID_CHECK)/grid.gds -r flow/gds.py > $(GRID_CHECK)/gds.log 2>&1 \
	  || { tail -20 $(GRID_CHECK)/gds.log; exit 1; }
	sed -e 's|^odb = .*|odb = "$(GRID_CHECK)/grid.odb"|' -e 's|^gds = .*|gds = "$(GRID_CHECK)/grid.gds"|' \
	  signoff/$(CONFIG).toml > $(GRID_CHECK)/grid.toml
	signoff run $(GRID_CHECK)/grid.toml --only drc --out $(GRID_CHECK)/signoff
# check-clock loads one corner a session, as sign-off does: SS with every
# item, then TT for the clock slew alone. Both run even if the first fails.
CHECK_CLOCK = status=0; \
	$(1) $(OPENROAD) -threads 4 scripts/check_clock.tcl || status=1; \
	$(1) CHECK_CORNER=TT CHECK_ITEMS=slew $(OPENROAD) -threads 4 scripts/check_clock.tcl || status=1; \
	exit $$status
check-clock-cts: cts
	@$(call CHECK_CLOCK,CHECK_DB=$(BUILD)/cts.odb)
check-clock: $(VIEWS)/$(DESIGN).spef
	@$(call CHECK_CLOCK,CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef)
sim-four-state:
	SIM_OUT=$(CHECKS)/four_state scripts/sim_four_state.sh
sim-scan-shift-scan: scan
	python3 scripts/sim_scan_shift.py --netlist $(BUILD)/scan.v --out $(CHECKS)/scan_shift_scan
sim-scan-shift: $(BUILD)/final.odb
	python3 scripts/sim_scan_shift.py --netlist $(BUILD)/final.v --out $(CHECKS)/scan_shift_final
check-selftest:
	scripts/check_selftest.sh four_state

# LAYOUT PICTURE
# runs/layout.png (runs/layout_1g2.png for the 1.2 GHz grade) is generated by
# flow/layout_png.py from the grade's latest database.
PICTURE := runs/layout$(if $(filter 1g06,$(GRADE)),,_$(GRADE)).png
picture: $(BUILD)/final.odb
	ODB=$< DEF=$(BUILD)/picture.def $(OPENROAD) flow/write_def.tcl > $(LOGS)/picture.log 2>&1
	DEF=$(BUILD)/picture.def PNG=$(PICTURE) klayout -zz -r flow/layout_png.py >> $(LOGS)/picture.log 2>&1

# BENCH
# tb/dmdn_tb.sv stays as released, and the runs that ORDER, OUT_FRAME and the
# response valids in reset need are a patch applied to a copy, which both
# grades' design files name.
BENCH := build/bench/tb/dmdn_tb.sv
build/bench/stamp.sha: FORCE
	@$(STAMP) $@ tb/dmdn_tb.sv tb/dmdn_tb.patch
$(BENCH): build/bench/stamp.sha
	rm -rf build/bench/tb
	mkdir -p build/bench/tb
	cp tb/dmdn_tb.sv build/bench/tb/
	cd build/bench && patch -s -p1 < $(CURDIR)/tb/dmdn_tb.patch
bench: $(BENCH)

# CI AND SIGN-OFF
ci: $(BENCH)
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) sim-four-state
	$(MAKE) early-synth GRADE=1g2 BUILD=build/dmdn_1g2
	@echo "5 passed, 0 failed"

# Every check runs even when an earlier one fails, and the target fails if
# any did. By default the sign-off run writes its figures to runs/signoff.csv.
# A release run (SIGNOFF_FLAGS=--release) may leave nothing open and compares
# its figures with that record instead, so it cannot write it.
SIGNOFF_FLAGS ?= --record
signoff: views $(BENCH)
	@status=0; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) sim-scan-shift || status=1; \
	$(MAKE) sim-four-state || status=1; \
	$(MAKE) check-floorplan-final || status=1; \
	$(LOCK_SIGNOFF) signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# SHIFT MODE CONSTRAINTS
# The hand-off views carry the SDC of each mode.
sdc views: $(VIEWS)/$(DESIGN)_shift.sdc
$(VIEWS)/$(DESIGN)_shift.sdc: $(BUILD)/stamps/shift_view.sha $(BUILD)/final.odb
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW=shift $(OPENROAD) flow/views.tcl > $(LOGS)/views_shift.log 2>&1 \
	  || { tail -40 $(LOGS)/views_shift.log; exit 1; }

# HAND-OFF REPORTS
# Read-path slack of the delay-line banks, the Liberty abstract against the
# block's own timing, and the insertion delay per clock and corner, each
# corner in a session of its own.
# The abstract must agree with the block within 5 ps on every port arc, with
# every output at the SDC's 10 fF, at 20 fF and at 46.08 fF (a table point
# where the drafted slope was 6 ps off), each load in a session of its own.
ABSTRACT_TOLERANCE ?= 5
ABSTRACT_LOADS ?= 10 20 46.08
HANDOFF := CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(VIEWS)/$(DESIGN).spef
.PHONY: memory-map abstract-compare insertion-delay domain-window handoff check-floorplan-final

memory-map: $(VIEWS)/$(DESIGN).spef
	$(HANDOFF) CHECK_REPORT=$(BUILD)/reports/memory_map.txt \
	  $(OPENROAD) -threads 4 scripts/memory_map.tcl

abstract-compare: liberty
	@test -n "$(strip $(ABSTRACT_LOADS))" || { echo "abstract-compare: ABSTRACT_LOADS is empty"; exit 1; }
	@status=0; \
	for corner in ss ff; do for side in max min; do for load in $(ABSTRACT_LOADS); do \
	  lib=$(VIEWS)/$(DESIGN)_$$corner.lib; [ $$side = min ] && lib=$(VIEWS)/$(DESIGN)_$${corner}_min.lib; \
	  $(HANDOFF) CHECK_LIB=$$lib CHECK_CORNER=$$corner CHECK_SIDE=$$side CHECK_LOAD=$$load \
	    CHECK_TOLERANCE=$(ABSTRACT_TOLERANCE) CHECK_REPORT=$(BUILD)/reports/abstract_compare_$${corner}_$${side}_$${load}ff.txt \
	    $(OPENROAD) -threads 4 scripts/abstract_compare.tcl || status=1; \
	done; done; done; \
	exit $$status

insertion-delay: $(VIEWS)/$(DESIGN).spef
	for corner in ss tt ff; do \
	  $(HANDOFF) CHECK_CORNER=$$corner CHECK_REPORT=$(BUILD)/reports/insertion_delay_$$corner.txt \
	    $(OPENROAD) -threads 4 scripts/insertion_delay.tcl || exit 1; \
	done
	cat $(BUILD)/reports/insertion_delay_ss.txt $(BUILD)/reports/insertion_delay_tt.txt \
	  $(BUILD)/reports/insertion_delay_ff.txt > $(BUILD)/reports/insertion_delay.txt

# The window for cfg_clk's phase against core_clk at the pins.
domain-window: $(VIEWS)/$(DESIGN).spef
	$(HANDOFF) CHECK_REPORT=$(BUILD)/reports/domain_window.txt CHECK_WINDOW_FLOOR=0 \
	  $(OPENROAD) -threads 4 scripts/domain_window.tcl

# Every hand-off report; each runs even when another fails.
handoff:
	@status=0; \
	$(MAKE) memory-map || status=1; \
	$(MAKE) domain-window || status=1; \
	$(MAKE) insertion-delay || status=1; \
	$(MAKE) abstract-compare || status=1; \
	exit $$status

